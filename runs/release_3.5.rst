Release 3.5
===========

Release 3.5 is commit ``73d612f`` (``73d612fcffeff76cab520a138e564757cf766f93``), release 3.4 with
its handling of sources that restart their numbering at a core reset mended, a drop-in replacement
for it.

The fault
---------

Release 3.4 keeps the tone bound's reference, the newest channel ``first`` taken, across core
resets, and judged every tone ``first`` after a reset against it as well as against the anchor. When
both sources restart their numbering at a core reset, that reference belongs to the old numbering.
With one carrier and symbols 0 to 9 before the reset, the restarted tone symbol 0 lies 28 steps past
channel symbol 9, inside the held range of 17 to 35 steps. The waiting allowance needs a channel
``first`` in the block, and an estimator that sends channel symbol ``n`` once tone symbol ``n+1`` is
taken sends none, so the tone port took the ``first`` of symbol 0 and the word behind it and both
streams stopped for good. The same happened after symbols 0 to 8 (32 steps), after 0 to 10 (tone
symbol 0 in, symbol 1 held at 28 steps), after 0 to 12 with the channel two symbols behind, and
after a tone-only start at symbol 9, where no channel ``first`` had freed the anchor to move.

The mend
--------

``restart/rtl/restart.patch`` changes the tone ingress only (specification, section Channel store
and pairing; interface, sections Flow between the streams, Pairing and Resets).

- The tone ingress keeps the tags of the newest tone ``first`` taken at the pins, across core
  resets, cleared with both resets at once.
- After a core reset at which the skid buffer keeps no tone ``first``, the first tone ``first``
  taken is compared with them. A source that goes on lowers the symbol number only at a wrap, and
  its next ``first`` then lies at most 12 steps on. A ``first`` with a lower symbol number that lies
  more than 12 steps on is a restart: the kept channel reference is dropped and the anchor set on
  that ``first``, as after power-up.
- The head's check counts the restart from the cycle after the restarting ``first`` is taken, so
  that ``first`` waits one cycle longer at the head and the tone pins stay out of the check.

The RTL went through two forms before this one, both of which took any ``first`` more than 12 steps
on, or older, for a restart:

- The first counted the restart in the check of the offered ``first`` as well. Synthesis then
  shared the lead subtractor behind ``tone_in_valid``, and the flow's final report gave the
  layout's worst setup path from ``tone_in_valid`` to ``head_lead_ok`` at +42.9 ps (+18.5 ps with
  the valid term taken out of the restart term), against +74.6 ps on rh-1.
- The second counted the restart a cycle later (+75.7 ps). Case R, added to the bench against it,
  is a source that goes on and has lost three symbols at the reset: tone symbol 11 after 7, 24 steps
  past channel symbol 5, read as a restart, the anchor let symbols 11 to 14 in ahead of channel
  symbol 6, and the symbols after the wrap read as older and left uncancelled with PAIR_ERR set,
  where release 3.4 pairs them. The symbol number now tells the two apart.

Synthesis of release 3.5 gave 33,673 cells against release 3.4's 33,615 (sign-off).

What the rule cannot tell: a restart whose ``first`` lies 0 to 12 steps after the last tone
``first`` (with one carrier, a restart at symbol 0 after symbol 13 or 0) is judged against the kept
reference, and pairs as long as the newest channel ``first`` before the reset is at most 8 steps
older than the newest tone ``first``; at 12 steps older the stream stops after tone symbol 0. A
source that goes on across a wrap and loses symbols at the reset, so that its next ``first`` lies
more than 12 steps on with a lower number, is taken for a restart. A ``first`` kept through the
reset belongs to the old numbering, and the stream after it is judged against the kept reference.
The interface gives these limits in its section Pairing.

Tests
-----

``restart/bench/restart_runs.patch`` adds cases I to S to the core_reset run (segments 13 to 23),
each after power-up, with every core reset 4 cycles of ``rst_n`` and ``presetn`` high. The vectors
are written by ``model/make_cases.py``.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and check
   * - I, J, K
     - 6-RB symbols 0 to 9 (0 to 8, 0 to 10) on both streams, all paired, both sources idle, a
       core reset, then restarted tone symbols 0 to 7 and an estimator that sends channel symbol
       ``n`` once tone symbol ``n+1`` is taken: restarts 28, 32 and 24 steps on
   * - L
     - the kept-numbering case: 25-RB symbols, ``tone_out_ready`` low, channel symbols 0 to 2, the
       port stops inside tone symbol 9 after 1,432 words, a core reset, and exactly 70 words
       after it (the rest of symbol 9 and two of symbol 10); channel symbol 3 comes only then and
       every symbol from 10 on must pair
   * - M
     - tone symbols 9 to 12 alone after power-up, then a restart at 0 that needs the anchor moved
   * - N
     - a restart at 0 after symbol 13 with channel symbol 11 newest, 12 steps on and not a
       restart, which must pair
   * - O
     - a restart at 0 after symbol 12 with channel symbol 10 newest (16 steps)
   * - P, S
     - a tone ``first`` kept through the reset after lost symbols; the next ``first``, 16 steps
       on (in S with a lower number), must be held (254 words)
   * - Q, R
     - a source that goes on with tone symbol 11 after 7 and channel symbols 6, 7 and 11 on, with
       the channel source at once or 1,000 cycles later; in R exactly 2 tone words must be taken
       before it starts, and every symbol from 11 on must pair

In the restart cases every restarted symbol must leave paired with its own channel, nothing may
wait 20,000 cycles, and STATUS must read the symbols since the reset with PAIR_ERR and LEN_ERR
clear. The comment at ``BOUND_RISE_CYCLES`` now says that the bench requires ``tone_in_ready`` high
from just after the second edge after the channel ``first``, and sees it at the third because it
reads the port before each edge's update; a probe showed the rise at the second edge, and the check
is unchanged.

Release 3.5 passes all twelve runs at ``RF_DEPTH`` 24 and 8 in both simulators. On release 3.4,
core_reset in four states at ``RF_DEPTH`` 24::

    ERROR: case I: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1 (cycle 64886)
    RUN test=core_reset: case K, restart 24 steps on from the newest tone first, 38 of 288 restarted tone words taken, ...

Cases I, J, K, M and O fail on release 3.4; L, N, P, Q, R and S pass on both. On release 3.5::

    RUN test=core_reset: case I, restart 28 steps on from the newest tone first, 288 of 288 restarted tone words taken, 48 RBs paired with their own channel, 0 uncancelled, 0 wrong, 0 of 24 restarted RBs due uncancelled, 0 tone words never left, STATUS 00080004, 920 cycles from the restart to the last tone word out
    RUN test=core_reset: case R, 2 tone words taken in the 1000 cycles before the channel source started, 324 of 324 tone words and 66 of 66 channel words taken after the core reset, 48 RBs paired with their own channel, 0 uncancelled, 0 wrong, 0 of 24 RBs due uncancelled, 0 tone words never left, STATUS 00090004, 1900 cycles from the reload to the last tone word out

Planted faults of ``signoff/slic_3_5.toml`` take each part of the mend back, each patching the RTL
patch, and each was seen to fail core_reset with the line that the configuration gives:

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
   * - ``restart_ignored`` (release 3.4's behaviour), ``restart_reference_kept``, ``restart_lead_reach`` (28 steps)
     - I stops at tone word 2
   * - ``restart_anchor_kept``, ``restart_lead_wide`` (16 steps)
     - M stops at tone word 2
   * - ``restart_symbol_ignored`` (the earlier forms' rule)
     - R takes 146 words before the channel source starts instead of 2
   * - ``restart_kept_first`` (a restart looked for after a reset that keeps a ``first``)
     - S takes 398 words instead of 254

Release 3.4's planted faults run on release 3.5 as well. Two print other first lines there,
because the ``first`` after the reset in late_channel segment 9 and in core_reset case E is now a
restart: ``reach_tone_wrap_ignored`` stops segment 11 at 290 words instead of 362, and
``reach_anchor_ignored`` mispairs tone symbol 16 in case E. Both old lines come back with
``restart_ignored`` planted as well.

Weaknesses of the tests: every new case is one carrier; pairing shows only on cancelled symbols 0
to 3, so the later symbols of a case rest on PAIR_ERR and the RB counts; a source that goes on
across a wrap and is taken for a restart is given by the interface but not tested; the form of case
N with the channel 12 steps older stops as the interface allows and is not in the bench; case L's
1,432 words are the RTL's figure, and the bench checks only that the port stops inside symbol 9;
the planted faults ran in the four-state simulator at ``RF_DEPTH`` 24 only.

Hand-off views
--------------

The hand-off flow is release 3.4's. The model writer's missing paths through a full adder's CON to
SN arc are made up for as in release 3.4 (``HANDOFF_RAISED_RELEASES``): 3 of 896 arcs at SS and 4 at
TT and FF, at ``tone_in_carrier[1:0]`` and ``tone_in_symbol[2:1]``, by 1.7 to 3.6 ps.

The project's model check (``make check-handoff``) failed at SS on rs-1 in the first working-tree
run. Every input's model read 3.0 to 3.1 ps above the sign-off, against the 3 ps allowed, while
the model and the routed block agreed within 0.1 ps::

    FAIL SS tone_in_data[0] setup: +273.7 ps from the model, +270.6 ps at sign-off, +273.6 ps on the routed block

The hand-off constraints count every port delay from one register for all three corners
(``u_tone_ingress.slot_mask[11]``), chosen nearest the mean clock arrival over the corners, and the
sign-off from its own register at each corner (``u_lane_1.out_tone[39]`` at SS). The two lay 3.1
ps apart at SS, 2.0 at TT and 1.4 at FF, so the check measured the registers and not the model.
From release 3.5 on the check times the model and the block from the sign-off's own register of
each corner (``HANDOFF_SIGNOFF_REFERENCE_RELEASES``, ``scripts/handoff_timing.py rereferenced``).
The model then lies within 0.4 ps of the sign-off at every input's setup at SS, TT and FF, and
within 5.2 ps at hold (``tone_in_carrier[1]`` at SS). The step fails on a sign-off file that gives
one clock two reference pins, and the planted fault ``liberty_fast_as_slow`` still fails the check
with its line. The hand-off constraints themselves, with their one register, are still held by
their read-back and by ``make handoff-budgets``, and releases 3.1 to 3.4 keep the check as they
were released with.

Layout
------

``restart/restart.mk`` builds release 3.5's copy in ``build/restart/source`` and its layout, rs-1,
in ``build/restart/layout``, with release 3.4's stages, settings and scripts unchanged; no ECO or
metal change was made. Three earlier layouts of the earlier RTL forms were made and dropped with
them (flow's final report: +42.9, +18.5 and +75.7 ps at SS). The figures are the sign-off's unless a
project check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - rs-1 (release 3.5)
     - rh-1 (release 3.4)
   * - synthesised cells
     - 33,673
     - 33,615
   * - flip-flops
     - 7,790
     - 7,782
   * - placed cells
     - 39,859
     - 39,293
   * - standard-cell area (goal 6,350 um2)
     - 6,331.2 um2
     - 6,265.4 um2
   * - setup at SS, TT, FF (shift at SS)
     - +83.9, +209.7, +274.1 ps (+844.4 ps)
     - +78.2, +198.2, +261.9 ps (+864.0 ps)
   * - hold at SS, TT, FF (goal +10 ps)
     - +35.9, +20.2, +13.3 ps
     - +35.3, +19.6, +12.9 ps
   * - power at SS
     - 57.43 mW
     - 57.43 mW
   * - static IR drop
     - 2.06 mV (0.33%)
     - 2.06 mV (0.33%)
   * - hold buffers (scan, ports, SRAM inputs, other), ``scripts/hold_classes.py``
     - 3,245 (496, 219, 26, 2,504)
     - 2,655 (518, 292, 46, 1,799)
   * - SLVT share, ``make slvt-share``
     - 1.5%
     - 1.3%
   * - register file, worst slack (bypass hold, FF), ``make regfile-report``
     - +35.3 ps
     - +29.8 ps
   * - power at TT and FF, ``make final-report``
     - 59.78, 64.73 mW
     - 59.80, 64.72 mW

The 66 um2 of area above rh-1 are hold buffers. Of the 590 more, most delay paths into the tone
skid buffer's words (462 against 177 on rh-1), the channel ingress's spill and write words (364
against 267) and the configuration copy behind its gated clock (246 against 364): registers whose
clocks are gated, so their count follows each new clock tree. No run was made to bring it back,
since every goal holds.

Placement left no congested gcell, and the global route 2 gcell edges one track over their adjusted
capacity, with free tracks (rh-1: 1); detailed routing went on from there and the sign-off's DRC
found no violation. No run was made from an overflow-free global route.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``signoff run signoff/slic_3_5.toml``
     - the working tree at ``42da017``, before the new bench cases
     - ``SIGNOFF FAIL``: every check but the faults (44 of 46: two of release 3.4's faults print
       other lines on release 3.5) and the record
     - 12 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the working tree at ``8617237``
     - ``SIGNOFF PASS`` (30 checks passed; antenna, rebuilt, levels and record not applicable; 53
       of 53 planted faults); its figures became slic_3_5's rows of runs/signoff.csv. The
       project's model check failed at SS as above, and passed at SS, TT and FF after the change
       of ``60f5d6e``; checks-final, final-report, check-chains, sram-clocks, power-items,
       check-abstract and check-spares passed, and the run was stopped in the mutant proofs (releases
       1.0 to 2.0 passed) once the release commit was made
     - 21 min to the verdict
   * - ``make signoff SIGNOFF_FLAGS="-j 8"``
     - clean clone of ``73d612f``, the release commit
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 53 of 53
       planted faults, record 18 of 18); rs-1's final DEF (sha256 ``93839935e58a``) and rh-1's
       (``b87fbea4f241``) came out as in the working tree; every project check passed (mutant
       proofs on all eleven releases, equivalence, hand-off views and models at SS, TT and FF,
       abstract against release 3.4's, chains, spares, read window, SRAM enables, identities); the
       target exited 0. The mutant draw left survivors 2 and 95, which the mutant proofs give as
       equal
     - 60 min 12 s, layouts and views built from scratch
   * - ``signoff run signoff/slic_3_5.toml --release -j 6``
     - the same clone, after the sign-off part of ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 57 of 57
       planted faults, record 18 of 18)
     - 24 min 27 s, beside the project checks
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``73d612f``
     - passed: lock, design, bench, coverage and mutants on release 3.5's sources, their
       four-state runs, the patches' identities, release 3.5's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 5 min 25 s, beside the clean-clone sign-off
