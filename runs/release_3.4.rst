Release 3.4
===========

Release 3.4 is commit ``5e03198`` (``5e03198feb83d7e1df5d8ac812bef2fb1f5ee84c``), release 3.3 with
its pairing's flow control mended, a drop-in replacement for it.

The faults
----------

Four faults of release 3.3, all in its two stream bounds.

Core resets with no channel symbol between them. Release 3.3 kept nothing across a core reset and
let two tone symbols in after each reset before it had seen the channel stream. Each such reset put
the tone source 12 steps further ahead, and after three the first channel symbol read as newer than
the tone symbols, so later tone symbols were cancelled with the channel of the symbol 16 before
them.

Resets that leave the tone source 28 steps ahead. The channel bound measured a channel ``first``
against the newest tone symbol opened and let in leads of 33 to 63 as older. Channel symbol 0, 28
steps older than the loader's tone symbol, read as 32 steps newer than the newest one opened, was
held, shown to the loader as a held head, and failed a tone symbol where the pairing table discards
an older channel symbol.

The tone bound lifted while a channel ``first`` waited, whatever its lead, and took a lead of 32 to 63
steps as older. After such resets the tone stream ran on to 32 steps ahead and was then not held
at all.

A lost channel symbol and an estimator that waits for tone symbol ``n+1``. The tone bound's 8 steps
let in tone symbol ``n+1`` only once channel symbol ``n-1`` had been taken, so with ``n-1`` lost
both streams stopped for good.

The mend
--------

``reach/rtl/positions.patch`` changes the tone ingress, the channel ingress and the top
(specification, section Channel store and pairing; interface, sections Flow between the streams,
Pairing and Resets).

- The tone bound's reference, the newest channel ``first`` at the head of the channel skid buffer,
  is kept across core resets. ``presetn`` gets a second synchroniser, in ``clk``, and
  ``power_reset`` (the core reset while ``presetn`` is low as well) clears it at power-up.
- A core reset keeps the tone ``first`` that waits at the head of the tone skid buffer, with the
  word behind it, so the tone source never gets past a ``first`` that the bound holds back. The
  source's rest of the cut symbol completes it, and it leaves uncancelled.
- Until the channel pins take a ``first``, the tone stream is also held to 12 steps past an
  anchor, the first tone symbol after power-up or after a core reset that followed a channel
  ``first``. A core reset with no channel ``first`` since the anchor keeps it. This replaces
  release 3.3's 4 steps from the first tone symbol after each reset.
- The tone bound admits 16 steps (24 across a wrap of symbols numbered 0 to 13, 28 while a channel
  ``first`` waits), holds leads up to 35 steps and takes up to 28 steps older as older.
- The channel bound counts from the newest tone ``first`` since the core reset, at the head of the
  tone skid buffer or opened, so a kept tone ``first`` lets the channel stream in, and holds leads of
  17 to 28 steps, taking up to 35 older as older. For the same two ``first`` words at most one bound
  holds, so the two never hold each other.

The RTL went through three forms before this one, each found wrong by the bench:

- The first kept both references and a ``first`` at either input across core resets, with no
  anchor. Core reset case E, whose sources restart their numbering at a core reset alone, then
  stopped both inputs for good, because the kept references belonged to the old numbering.
- The second added the anchor, re-armed at every core reset, and took 32 steps as the tone bound's
  older limit. Case E stopped again, with the tone bound and the channel bound holding each other at
  a distance of 32 steps, after the anchor had let the restarted tone stream run 4 symbols past
  each reset.
- The third re-armed the anchor only after a channel ``first`` and made the hold regions disjoint,
  still with a tone hold up to 31 steps. A tone source that lost six symbols while 100-RB channel
  symbols were given up, followed by 6-RB tone symbols, let a tone symbol in at the 28-step waiting
  allowance, took the next at 32 as older, and ran beyond the order's reach. The final form holds
  the tone bound up to 35 steps.

Synthesis of release 3.4 gave 33,615 cells against release 3.3's 33,334 (sign-off).

Tests
-----

``reach/bench/reach_runs.patch`` adds segments to the ``core_reset`` and ``late_channel`` runs (all
twelve runs that the sign-off allows are in use), each after power-up:

- ``core_reset`` cases F, G and H: the tone source runs ahead of a held channel source across three
  core resets, each once the port has stopped, one 10 words into tone symbol 0, and in case H after
  channel symbols 0 and 1. Every tone symbol after the last reset must pair with its own channel
  symbol, every tone word taken after it must leave within 20,000 cycles of the channel's start, a
  symbol whose ``first`` the stopped port held must leave whole, the port must stop at the 218 words
  that the kept reference lets in (case H), and PAIR_ERR must stay clear.
- ``late_channel`` segment 13: an estimator that sends channel symbol ``n`` once tone symbol ``n+1``
  is complete and has lost channel symbol 2. Segment 14: the same numbering 0 to 13, with channel
  symbol 12 lost just before the wrap.
- ``late_channel`` segments 15 and 16: a tone source that has lost six 100-RB symbols while the
  channel source sends them all, followed by 100-RB symbols and by 6-RB symbols.
- ``late_channel`` segment 17: the channel source has lost eight 100-RB symbols and sends a word
  every 12 cycles, so its next ``first`` comes 32 steps ahead of the loader's tone symbol with the
  tone buffer full and is held at the pins as a held head.
- ``late_channel`` segments 10 to 12 count the words that the new limits let in (290, 362 and 146)
  and require ``tone_in_ready`` to rise exactly at the third edge after the channel ``first`` that
  lets the held tone ``first`` in.

The older segments changed in one way: after a core reset the first output symbol may be the
kept tone symbol, which the bench takes as such when its tags match the last ``first`` taken
before it.

On release 3.3's RTL with this bench (four-state simulator)::

    ERROR: case F: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own (cycle 34377)
    RUN test=core_reset: case H, 434 tone words taken before the channel source started, 0 RBs paired with their own channel, 12 uncancelled, 60 wrong, 12 of 72 RBs due after realignment uncancelled, ...
    ERROR: segment 13: the tone input stopped at word 146 of 288, tone_in_ready 0, with channel symbol 3 waiting for tone symbol 4 (cycle 42180)
    ERROR: segment 14: the tone input stopped at word 506 of 648, tone_in_ready 0, with channel symbol 13 waiting for tone symbol 14 (cycle 42700)

Those lines come from the bench before segments 16 and 17 and the exact rise were added, which was
not run again on release 3.3. Case G fails like case F (72 RBs wrong). On release 3.4 every run
passes at ``RF_DEPTH`` 24 and 8 in both simulators::

    RUN test=core_reset: case F, 146 tone words taken before the channel source started, 72 RBs paired with their own channel, 0 uncancelled, 0 wrong, 0 of 72 RBs due after realignment uncancelled, 0 tone words never left, 36 of 36 words of the symbol held at the last reset left, 1 symbols kept through a reset, STATUS 00380004, 2077 cycles from the channel source's start to the last tone word out
    late_channel segment 17: 11558 cycles, tone_in_ready low with a tone word offered at 540 edges

Planted faults of ``signoff/slic_3_4.toml`` take each part of the mend back, each patching the RTL
patch, and each was seen to fail the line that the configuration gives before it joined:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and line
   * - ``reach_tone_lead_unbounded``
     - core_reset, case E, a tone symbol cancelled with another channel
   * - ``reach_tone_lead_narrow`` (release 3.3's 8 steps)
     - late_channel, segment 10 takes 218 words instead of 290
   * - ``reach_tone_waiting_ignored``
     - late_channel, segment 15 stops at 1,800 of 8,400 output words
   * - ``reach_tone_wrap_ignored``
     - late_channel, segment 9 stops at tone word 2
   * - ``reach_tone_first_lead_short`` (4 steps)
     - late_channel, segment 12 takes 74 words instead of 146
   * - ``reach_tone_older_early`` (the third form's 32 steps)
     - late_channel, segment 16 stops at 1,800 of 2,760 output words
   * - ``reach_reference_reset``
     - core_reset, case H takes 362 words instead of 218
   * - ``reach_tone_first_dropped``
     - core_reset, case F, the held symbol never leaves
   * - ``reach_anchor_rearmed``, ``reach_anchor_ignored``
     - core_reset, cases F and E
   * - ``reach_channel_lead_unbounded``
     - core_reset, case A, tone words that never leave
   * - ``reach_channel_reference_opened`` (release 3.3's reference)
     - late_channel, segment 8 stops at tone word 2
   * - ``held_head_missing``
     - late_channel, segment 17 stops at 1,800 of 9,000 output words

Release 3.3's planted faults of its tone bound and release 3.2's of its channel lead patched lines
that release 3.4's patch replaces, so they gave way to these. The held head's fault now needs
segment 17: with the channel bound counted from the tone skid head, every older run passed with it.

Weaknesses of the tests: every new segment is one carrier; the four-carrier form of the probe's
case 2 (a channel word in 3% of the cycles and eight resets 600 to 900 cycles apart) is not in the
bench; no case has more than three core resets in a row without a channel symbol, though case F's
check of the held symbol fails without the kept ``first``; wrong pairing still shows only on
cancelled symbols 0 to 3; the 20,000-cycle budgets and the 100-cycle stop are the bench's own
figures; the planted faults ran in the four-state simulator at ``RF_DEPTH`` 24 only. Segment 17
needs a channel source slower than the tone source: at full rate its ninth lost symbol reaches
the pins 36 steps ahead, which the order reads as older, beyond the reach that the interface
gives. The sign-off's mutant draw on the final sources left survivor 28, the anchor lifted a cycle
late, which passed the bench's earlier 16-cycle bound on ``tone_in_ready``'s rise; the exact rise
now fails it (``segment 12: tone_in_ready rose 4 cycles after the next channel first was taken,
expected 3``). Survivors 2 and 95 are release 3.3's, which ``make mutant-proofs`` proves equal to
the design.

Hand-off views
--------------

Two changes to the hand-off flow came with this layout.

The model writer leaves out paths through an arc between two outputs of a cell, such as a full
adder's CON to SN (run record *Hand-off model paths*). On release 3.4's layout this made the setup
arcs of ``tone_in_carrier[0:1]`` and ``tone_in_symbol[0:2]``, whose paths now run through the new
lead checks, short by 2.0 to 3.2 ps at TT, 4.1 to 5.5 ps at SS and 2.6 to 4.0 ps at FF. From
release 3.4 on the session that writes each model raises such arcs to the timer's own margins
(``HANDOFF_RAISED_RELEASES``), 5 of 896 arcs at each corner here. Release 3.3's models stay as
handed off.

The hand-off constraints' read-back compared the file's worst setup slack with the helper's
constraints, whose port delays count from the register nearest the mean arrival at SS, while
releases 3.2 on write them from the register chosen over all three corners. Release 3.4's worst path
at SS starts at a tone input, so the two read 78.8 and 76.2 ps. The reference figures are now timed
with the port delays as written, and the read-back agrees with them exactly in both modes.

Layout
------

``reach/reach.mk`` builds release 3.4's copy in ``build/reach/source`` and its layout, rh-1, in
``build/reach/layout``, with release 3.3's stages, settings and scripts unchanged. Two earlier
layouts of the second and third RTL forms were made and dropped with them. The figures are the
sign-off's unless a project check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - rh-1 (release 3.4)
     - pr-1 (release 3.3)
   * - synthesised cells
     - 33,615
     - 33,334
   * - placed cells
     - 39,293
     - 39,567
   * - standard-cell area (goal 6,350 um2)
     - 6,265.4 um2
     - 6,238.6 um2
   * - setup at SS, TT, FF (shift at SS)
     - +78.2, +198.2, +261.9 ps (+864.0 ps)
     - +78.7, +209.2, +278.3 ps (+869.3 ps)
   * - hold at SS, TT, FF (goal +10 ps)
     - +35.3, +19.6, +12.9 ps
     - +32.6, +20.0, +13.3 ps
   * - power at SS
     - 57.43 mW
     - 57.39 mW
   * - static IR drop
     - 2.06 mV (0.33%)
     - 2.06 mV (0.33%)
   * - hold buffers (scan, ports, SRAM inputs, other), ``scripts/hold_classes.py``
     - 2,655 (518, 292, 46, 1,799)
     - 3,130 (421, 433, 54, 2,222)
   * - SLVT share, ``make slvt-share``
     - 1.3%
     - 2.3%
   * - register file, worst slack (bypass hold, FF), ``make regfile-report``
     - +29.8 ps
     - +27.3 ps
   * - power at TT and FF, ``make final-report``
     - 59.80, 64.72 mW
     - 59.69, 64.56 mW

Placement left 1 congested gcell and the global route 1 gcell edge one track over its adjusted
capacity, with free tracks, as in pr-1; detailed routing went on from there and the sign-off's DRC
found no violation. No run was made from an overflow-free global route.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS="--record -j 8"``
     - the working tree at ``d6d1566``, before the exact rise of ``tone_in_ready``, with the documents
       in progress
     - ``SIGNOFF PASS`` (30 checks passed; antenna, rebuilt, levels and record not applicable; 46
       of 46 planted faults); its figures became slic_3_4's rows of runs/signoff.csv. Every
       project check passed, ``make check-handoff`` at SS, TT and FF among them
     - 48 min 6 s, with synthesis and rh-1 rebuilt
   * - ``make signoff SIGNOFF_FLAGS="-j 8"``
     - clean clone of ``5e03198``, the release commit
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 46 of 46
       planted faults, record 18 of 18); rh-1's final DEF (sha256 ``b87fbea4f241``) and pr-1's
       (``59c4d53e0bcf``) came out as in the working tree; every project check passed (mutant
       proofs on all ten releases, equivalence, hand-off views and models, abstract against
       release 3.3's, chains, spares, read window, SRAM enables, identities); the target exited 0.
       The mutant draw left survivors 2 and 95, which the mutant proofs give as equal
     - 45 min 55 s, layouts and views built from scratch
   * - ``signoff run signoff/slic_3_4.toml --release -j 6``
     - the same clone, after the sign-off part of ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 50 of 50
       planted faults, ``liberty_fast_as_slow`` among them, record 18 of 18)
     - 22 min 28 s, beside the project checks
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``5e03198``
     - passed: lock, design, bench, coverage and mutants on release 3.4's sources, their
       four-state runs, the patches' identities, release 3.4's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 4 min 16 s, beside the clean-clone project checks
