Release 3.3
===========

Release 3.3 is commit ``d4e4a56`` (``d4e4a567cce3b857d2c89e2bf639402313b61af8``), release 3.2 with
three pairing faults mended, a drop-in replacement for it. The first sits in RTL that no release patch touched before,
so releases 1.0 to 3.2 all carry it. The other two came with release 3.2's channel bound.

The faults
----------

Tone source ahead at a core reset. Release 3.2 bounded the channel stream's lead, but the tone
stream's lead over a late channel stream was bounded only by the tone buffer, ten 36-word symbols
of one carrier or 40 sequence steps. A core reset drops those symbols while both sources go on, so
the first channel symbol after the reset read as newer than the tone symbols. Those tone symbols
passed unpaired until the tags repeated, and from then on each tone symbol was cancelled with the
channel of the symbol 16 before it. With four carriers and a slow channel source each reset added
up to ten steps.

Channel stream eight symbols late. The channel bound measures a channel ``first`` against the newest
tone symbol that the framing has opened. With nine tone symbols of one carrier buffered and no
channel, channel symbol 0 read as 32 steps ahead and was held. The store was empty, so it was
shown to the loader as a held head with equal tags, and the loader waited at RB 0 of tone symbol 0
for it, while the tone buffer waited for that same channel. Both streams stopped for good.

An older channel ``first`` that failed a tone symbol. Every ``first`` that reached an empty store
was marked held for the cycle of its registered check, whatever its lead. The loader does not
discard a held head with older tags, so when RB 0 of its tone symbol was already known it took the
entry branch and failed the symbol with a pairing error, where the interface's table discards the
older channel symbol.

The mend
--------

``pairing/rtl/stream_reach.patch`` bounds the tone stream against the channel stream
(specification, section Channel store and pairing). The channel ingress passes the tags of each
``first`` that its skid buffer takes to the tone ingress, which keeps the newest of them since the
core reset. A tone ``first`` opens its symbol only while its tags are at most 8 steps newer, or
older, or 16 steps newer when its symbol number is the lower one, which covers the wrap of a source
that numbers 0 to 13. Before the first channel ``first`` after a reset the first tone symbol after
it is the reference, with 4 steps. The bound is lifted while a channel ``first`` waits at the pins
or in the store where the loader cannot take it in the same cycle. The check is formed for both
skid slots and the pins and registered with the head's framing flags, so a ``first`` that is let
in loses no cycle. The same patch marks a channel ``first`` held only once its check has held it
back. Synthesis of release 3.3 gave 33,334 cells and 7,773 registers, against release 3.2's
33,166 and 7,764 (sign-off).

The limits follow from the estimator's rule of the interface: once channel symbol ``n-1`` has been
taken the tones of symbol ``n+1`` must be let in, which is 8 steps, or 16 across a wrap of a source
that numbers 0 to 13, and after a core reset the first two symbols of a carrier, 4 steps. Lifting
the bound while a channel ``first`` waits was needed for the bench's sources that number symbols 0
to 3 and wrap: with the channel stream ahead across such a wrap, the tags read the tone stream as
ahead, and a first version without it stopped the ``mixed``, ``core_reset`` and ``apb_reset`` runs
for good. A first version with a 16-step limit everywhere and none after a reset stalled the
``late_channel`` run, whose estimator sends channel symbol 0 only once tone symbol 1 is complete.

What was not mended, because it cannot be with the block's state: the block keeps nothing across a
core reset, and it must take the first tone symbols after a reset before it has seen the channel
source, since an estimator may wait for them. A core reset therefore leaves the tone source at most
12 steps ahead of the channel source with one carrier, or as far ahead as the previous reset left
it plus 12 steps less 4 for each channel symbol taken in between. A tone source 12 steps ahead can
be 36 steps ahead after two more core resets with no channel symbol taken between them, beyond the
order's reach (*Upwelling-SLIC interface*, section Pairing). No bench run takes the sources that
far.

Tests
-----

The sign-off allows twelve bench runs and all twelve are in use, so the tests are segments of
existing runs in ``pairing/bench/pairing_runs.patch``, with channel serial numbers in the data as
in release 3.2's segments.

- ``core_reset`` case E: the tone source sends carrier 0 symbols 0 to 47, numbered 0 to 15, while
  the channel source holds off for 4,000 cycles; once ``tone_in_ready`` has stayed low for 100
  cycles, ``rst_n`` is held low for 4 cycles, and both sources go on where they were.
- ``late_channel`` segment 4: tone symbol 1 is lost, tone symbol 2 closes with no channel, and
  channel symbols 1 and 2 follow 20 cycles later. Segment 5 is the interface's realignment example
  after a core reset, with tone symbol 3 sent before channel symbols 1 to 3.
- ``late_channel`` segment 6: tone symbols 0 to 8 with no channel, then channel symbols 0 to 11 and
  tone symbols 9 to 11; the output must complete within 20,000 cycles.
- ``late_channel`` segments 7 to 9: an estimator that sends each channel symbol once the next tone
  symbol is complete, with symbols numbered 0 to 13 across two wraps, after both resets, after a
  core reset two symbols behind, and with a pause after every tone symbol.
- ``late_channel`` segments 10 to 12: a channel source that stops, where the tone port must take
  exactly the symbols that the 8, 16 and 4 step limits let in and two words more, and keep
  ``tone_in_ready`` low until the next channel ``first``.

On release 3.2's RTL with release 3.3's bench (four-state simulator) both runs fail::

    ERROR: case E: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own
    RUN test=core_reset: tone source ahead, 361 tone words taken before the reset, 0 RBs paired with their own channel, 0 uncancelled, 48 wrong, 0 of 48 RBs due after realignment uncancelled, 0 tone words never left, 70 channel words not taken
    late_channel segment 4: tone symbol 1 (carrier 0, symbol 2), cancelled with its own channel, 0 of 6 RBs as expected, 6 as sent, 0 changed otherwise
    ERROR: segment 6: 0 of 432 output words left in the 20000 cycles after the channel stream started, with 361 of 432 tone words and 2 of 72 channel words taken

and segments 8, 10, 11 and 12 fail as well when run alone, segment 8 with a tone symbol after the
wrap cancelled with another channel and 10 to 12 with ``tone_in_ready never stayed low``. On
release 3.3 every run passes at ``RF_DEPTH`` 24 and 8 in both simulators::

    RUN test=core_reset: tone source ahead, 74 tone words taken before the reset, 54 RBs paired with their own channel, 0 uncancelled, 0 wrong, 0 of 48 RBs due after realignment uncancelled, 0 tone words never left, 0 channel words not taken

Each limit moved by one symbol of one carrier either way in a scratch copy (``LEAD`` 4 and 12,
``WRAP_LEAD`` 8, 12 and 20, ``FIRST_LEAD`` 0 and 8) failed at least one of segments 7 to 12, for
example ``the tone port took 254 words with 4 channel symbols sent, expected 218`` for ``LEAD`` 12.
Five planted faults in ``signoff/slic_3_3.toml`` take the mend back or move it, each checked by
hand before it joined the configuration: ``tone_lead_unbounded`` fails case E, ``held_before_check``
fails segment 4 with a wrong output word, ``tone_waiting_ignored`` stops the ``mixed`` run at word
4,980 of 5,088, ``tone_wrap_unbounded`` stops segment 9 at word 506 of 1,152, and
``tone_first_lead_short`` stalls segment 0. Release 3.2's planted fault of the held head now patches
release 3.3's patch, which carries the held line.

Weaknesses of the tests: every new segment is one carrier, so the four-carrier step counts are not
run; no segment of the new ones sees the lifted bound, which only the older runs with symbols
numbered 0 to 3 catch; case E has one reset at one timing; a wrong pairing shows only on cancelled
symbols 0 to 3; the older ``first`` of segment 4 arrives with the store empty and the tone symbol
closed, not while it is open or behind other channel words; and the 20,000-cycle bound of segment
6, the 16-cycle rise of ``tone_in_ready`` and the 200-cycle stop window of segments 10 to 12 are the
bench's own figures. The sign-off's mutant draw on release 3.3's sources left survivors 23 and 95,
which are release 3.2's survivors 2 and 95 under new numbers. A draw on an earlier version of the
mend, with the first round's bench, had left two more in the new check (its hold removed, and its
wrap limit inverted); in the sign-off's draw none survives there.

Layout
------

``pairing/pairing.mk`` builds release 3.3's copy (release 3.2's patches, then the RTL and bench
patches) in ``build/pairing/source`` and its layout, pr-1, in ``build/pairing/layout``, with
release 3.2's stages, settings and scripts, which are release 3.1's. The run from synthesis to GDS
took 2 min 41 s with eight threads. The figures below are the flow's at the routed block, and the
sign-off's for setup, hold and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - pr-1 (release 3.3)
     - rl-1 (release 3.2)
   * - registers
     - 7,773
     - 7,764
   * - placed cells
     - 39,567
     - 39,828
   * - standard-cell area (goal 6,350 um2)
     - 6,238.6 um2
     - 6,280.5 um2
   * - hold buffers (scan, ports, SRAM inputs, other)
     - 3,130 (421, 433, 54, 2,222)
     - 3,421 (593, 253, 76, 2,499)
   * - setup at SS, sign-off
     - +78.7 ps
     - +83.7 ps
   * - hold at FF, sign-off (goal +10 ps)
     - +13.3 ps
     - +13.0 ps
   * - power at SS, sign-off
     - 57.39 mW
     - 57.50 mW
   * - SLVT share
     - 2.3%
     - 1.3%

Placement and the global route each left 1 congested gcell, and the sign-off's DRC found no
violation.
The area fell by 41.9 um2 with 291 fewer hold buffers, mostly in the class of other paths, while the
ports took 180 more; the tone ingress's new check adds nine registers. Nothing was changed for
these figures.

The hand-off timing models' check failed on pr-1 at two ports, and nothing was changed for it::

    FAIL SS tone_in_valid setup: +157.1 ps from the model, +238.7 ps at sign-off, +153.1 ps on the routed block
    FAIL TT tone_in_valid setup: +270.3 ps from the model, +266.4 ps at sign-off, +267.2 ps on the routed block
    FAIL SS apb_addr[5] setup: +1450.5 ps from the model, +1467.6 ps at sign-off, +1453.4 ps on the routed block

The model of ``tone_in_valid`` is 4.0 and 3.1 ps more optimistic than the routed block under the
same constraints, against the 3 ps that the check allows. Timed by the router at TT, the block's
worst path from the port ends at ``u_tone_ingress.skid_count[0]`` through four hold buffers, 218.6 ps
of data path against 184.4 ps of clock latency from the clock port and a setup time of 10.1 ps, so
the setup arc that the model should carry at the session's slews (8.2 ps at the clock pin, 5.9 ps
at the data pin) is 44.3 ps. The model's table gives 41.2 ps there, and 41.5 ps even at zero slew on both pins, so the
arc that the model writer derived for this pin is short by about 3 ps;
launch and the clock pin's own delay agree between the two sessions within 0.05 ps. Why the
writer's arc is short was not found. At SS the sign-off's row for ``apb_addr[5]`` is a later path
than the block's worst (14.2 ps later), just under the 15 ps at which the check takes the block
instead, and the model agrees with the block within 2.9 ps. Both are open.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the working tree at ``cdde914`` with the documents in progress
     - ``SIGNOFF PASS`` (30 checks passed; antenna, rebuilt, levels and record not applicable; 39
       of 39 planted faults); its figures became slic_3_3's rows of runs/signoff.csv. Of the
       project checks only ``make check-handoff`` failed (section Layout)
     - 69 min 50 s, with the layouts and views already built
   * - ``make signoff``
     - clean clone of ``d4e4a56``, the release commit
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 39 of 39
       planted faults, record 18 of 18); pr-1's final DEF (sha256 ``59c4d53e0bcf``) and rl-1's
       (``4688bb146aef``) came out as in the working tree. Every project check passed but ``make
       check-handoff``, with the same three lines as above, so the target failed
     - 72 min 5 s, layouts and views built from scratch, beside the release run and CI
   * - ``signoff run signoff/slic_3_3.toml --release``
     - the same clone, after the sign-off part of ``make signoff``
     - ``SIGNOFF FAIL``: 30 checks passed and faults failed, 42 of 43 planted faults, because
       ``liberty_fast_as_slow``'s command ``make check-handoff-liberty-slow`` fails without the
       fault; record 18 of 18
     - 27 min 33 s, beside the project checks
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``d4e4a56``
     - passed: lock, design, bench, coverage and mutants on release 3.3's sources, their
       four-state runs, the patches' identities, release 3.3's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 6 min 25 s, beside the clean-clone sign-off
