Release 3.2
===========

Release 3.2 is commit ``86d1e06`` (``86d1e067ff17c01381cadbccd99e89e035fb1798``), release 3.1 with
two faults mended, a drop-in replacement for it. Both faults sit in RTL that no release patch
touches, so releases 1.0 to 3.1 all carry them.

The faults
----------

Pairing across core resets. The channel ingress wrote channel words whenever the store had room
and the tag queue held fewer than eight symbols, however far ahead of the tone stream they were. A
core reset empties the store and the tone buffer, but both sources go on where they were, so the
store filled with the next eight channel symbols while the tone symbols whose channel symbols had
been dropped passed unpaired. Each reset could add up to eight symbols to the distance between the
sources. Past 32 sequence steps, eight symbols of one carrier, the loader's tag order took newer
channel symbols for older ones and discarded them, and then paired each tone symbol with the
channel symbol whose tags repeat 14 or 16 symbols later, for good. STATUS showed nothing beyond
the pairing and length errors of the symbols that the resets cut.

A second reload handshake. On the ``pclk`` side, ``send_wanted`` was set by the synchronised reload
flag with the handshake idle, and that set took priority over the clear by ``raise``. At the edge
that raises the reload's request the flag still reads 1 and the handshake is still idle, so a
second request followed the first. Every reload thus made two round trips, and PENDING read 1 up
to 15.15 ``pclk`` cycles after a one-cycle ``rst_n`` pulse, against the interface's 15.

The mend
--------

``realign/rtl/channel_bound.patch`` gives the channel ingress the tags of the newest tone symbol
that the framing has opened (from ``ld_open``), and writes a channel ``first`` only while it is at
most 16 steps newer than those, or older (specification, section Channel store and pairing). The
check is registered, so each ``first`` waits one cycle in the skid buffer's head. After a core
reset the ingress takes no channel word until the first tone symbol opens. While the store is
empty, a ``first`` that waits for its lead is loaded into the head registers, marked held, and the
loader may end a tone symbol against it as against a newer head, but waits at RB 0 while the tags
are equal and never pops or reads it. ``realign/rtl/reload_once.patch`` sets ``send_wanted`` from
the reload flag only while no send is wanted. Synthesis of release 3.2 gave 33,166 cells and 7,764
registers, against release 3.1's 33,120 and 7,754.

The bound keeps the channel source within one of its own symbols beyond 16 steps ahead of the tone
stream across any number of core resets, so after a reset the first channel symbol that the loader
sees is at most 20 steps newer than the first tone symbol (28 by the tags of a source that numbers
0 to 13 and wraps between them), within the order's 32 (*Upwelling-SLIC interface*, section
Pairing). The held head was added because without it a tone symbol whose channel symbol was lost
could wait for good: with 100-RB symbols the tone buffer fills with two symbols and part of a third
while the channel source's next ``first``, more than 16 steps ahead of the newest of them, waits at
the pins.

What was not mended: the block bounds only the channel stream. A channel source slower than the
tone source can fall further behind at each core reset, because a reset drops every tone symbol
buffered in the block while both sources go on. Once the tone source is 32 steps or more ahead,
eight symbols of one carrier, the order takes the tone symbols for older ones and pairs a tone
symbol with the channel symbol 16 symbols before it. The interface now states the limit on the tone
source's lead, and no bench run covers it.

Tests
-----

The sign-off allows twelve bench runs and all twelve are in use, so the new tests are segments of
existing runs in ``realign/bench/realign_runs.patch``. The ``core_reset`` run gains segments 5 to 9.
Each channel word carries its symbol's serial number in the noise field, and every output RB must
equal either its tones as sent or its tones cancelled with its own symbol's channel (the model
gives the second). After each reset, the tone symbol of the first channel symbol taken whole and
every later one must leave paired where the configuration cancels them. Case A is one carrier
numbered 0 to 15 with 6-RB symbols, the channel source offering a word every cycle and the tone
source one word in five, and two 4-cycle core resets. Case B numbers the symbols 0 to 13 and resets
once after tone symbol 11's first word with the channel source in symbol 18. Case C rotates four
carriers, with tones at one word in twenty cycles and eight 3-cycle resets 300 to 600 cycles apart.
Case D has 100-RB symbols and a channel source that never sends seven symbols, with no reset. The
``config`` run gains a first phase of 60 core reset pulses of 1, 2 and 3 ``clk`` cycles with the
block idle, placed in each ``clk`` cycle of a ``pclk`` period, with COMMIT read every two ``pclk``
cycles, and fails on any read of PENDING 1 that completes more than 15 ``pclk`` cycles after
``rst_n`` rose.

On release 3.1's RTL with release 3.2's bench (four-state simulator), both runs fail::

    ERROR: case A: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own
    RUN test=core_reset: channel ahead, 38 RBs paired with their own channel, 66 uncancelled, 168 wrong, 0 of 68 RBs due after realignment uncancelled, 722 tone words never left
    ERROR: PENDING reads 1 15.15 pclk cycles after a 1-cycle core reset pulse (clk cycle 7 of the pclk period, lead 2)
    RUN test=config: 60 core reset pulses of 1 to 3 cycles, latest read of PENDING 1 15.15 pclk cycles after rst_n rose (limit 15), 354 reads after the limit

On release 3.2 every run passes::

    RUN test=core_reset: channel ahead, 247 RBs paired with their own channel, 72 uncancelled, 0 wrong, 0 of 247 RBs due after realignment uncancelled, 0 tone words never left
    RUN test=core_reset: channel symbols lost, 106 RBs paired with their own channel, 12 RBs without their channel symbol left uncancelled, 0 wrong, 0 of 106 RBs due after realignment uncancelled, 0 tone words never left
    RUN test=config: 60 core reset pulses of 1 to 3 cycles, latest read of PENDING 1 9.15 pclk cycles after rst_n rose (limit 15), 354 reads after the limit

The other ten runs give byte-identical four-state logs with and without the bench patch on release
3.1's RTL. With the mend they are 50 to 140 cycles shorter, from the single reload round after the
resets at their start, and the workload still gives 2.0 tones per cycle and a latency of 12 cycles.
The ``core_reset`` run grew from 6,727 to 26,517 cycles and ``config`` from 5,587 to 26,527; the
sign-off bench's twelve runs take 2.4 s of simulation instead of 1.9 s.

The interface gives when ``chan_in_ready`` rises after a core reset. A scratch bench on release
3.2's RTL, not kept in the project, released the resets, offered a tone ``first`` 60 cycles later
and saw it taken at edge 90, ``ld_open`` high after edge 91 and ``chan_in_ready`` high after edge
93, the third edge after the transfer. No bench run of the project checks that edge.

Three planted faults in ``signoff/slic_3_2.toml`` take the mend back, each by a patch of the
release's patch: ``channel_lead_unbounded`` (every ``first`` let in once a tone symbol has opened)
fails case B with ``left cancelled with another channel than its own``, ``reload_sent_twice`` fails
the ``config`` run with ``PENDING reads 1 15.15 pclk cycles after a 1-cycle core reset pulse``, and
``held_head_missing`` (no held head) fails case D with ``tone words taken after the last core reset
never left``. With the held head removed every run but ``core_reset`` still passes, and removing
the wait at RB 0 on an equal held head fails ``late_channel``.

Weaknesses of the tests: a wrong pairing shows only on cancelled symbols, so only symbols 0 to 3 of
each carrier are seen; the realignment is judged from COMMIT polling to the nearest read (about
20 ns); a wrong pairing with a channel symbol of other tags is caught only because random channels
give a different result; a case ends after 500 quiet cycles; the short-pulse fault showed at 3 of
the 60 pulse placements; case D is one loss pattern (one carrier, mid-stream, full rate, no reset),
so a held head across a reset, with several carriers or with numbering 0 to 13 is not run; and no
run takes the tone source 32 steps ahead of the channel source.

Layout
------

``realign/realign.mk`` builds release 3.2's copy (release 3.1's patches, then the two RTL patches
and the bench patch) in ``build/realign/source`` and its layout, rl-1, in ``build/realign/layout``,
with release 3.1's stages, settings and scripts, whose inputs it takes from ``recovery/recovery.mk``.
Synthesis met the 1 ns estimate with 2 ps to spare, as for release 3.1. The run from synthesis to
GDS took 3 min 7 s with eight threads. Placement gave +66.4 ps of setup at SS by estimate and 2
congested gcells, the global route 3 congested gcells (rc-7: 7), and detailed routing left no
violation. The figures below are the flow's at the routed block, and the sign-off's for setup and
hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - rl-1 (release 3.2)
     - rc-7 (release 3.1)
   * - registers
     - 7,764
     - 7,754
   * - placed cells
     - 39,828
     - 39,262
   * - standard-cell area (goal 6,350 um2)
     - 6,280.5 um2
     - 6,282.1 um2
   * - hold buffers (scan, ports, SRAM inputs, other)
     - 3,421 (593, 253, 76, 2,499)
     - 2,829 (572, 512, 73, 1,672)
   * - setup at SS, sign-off
     - +83.7 ps
     - +82.0 ps
   * - hold at FF, sign-off (goal +10 ps)
     - +13.0 ps
     - +12.9 ps
   * - power at SS, sign-off
     - 57.50 mW
     - 57.36 mW
   * - SLVT share
     - 1.3%
     - 1.3%

The hold buffers rose by 592, nearly all outside the scan and port classes, while the area fell by
1.6 um2; the hold-recovery targets of release 3.1 (1,170 on scan paths and 3,500 in all) still
hold, and nothing was changed for them.

Hand-off constraints
--------------------

The first ``make signoff`` on rl-1 failed the project's check of the hand-off timing models:
at FF the models of all 106 outputs lay 3.0 to 3.3 ps above the sign-off's setup slack, against
the check's allowance of 3 ps, and the routed block timed by the router agreed with the models::

    FAIL FF scan_out[5] setup: +390.4 ps from the model, +387.1 ps at sign-off, +390.3 ps on the routed block

The hand-off constraints count the port delays from one register of each clock, the one that the
sign-off's ``at_mean_arrival`` finds nearest the mean clock arrival in a session of SS alone
(``u_lane_0.combine_ii_3[0][23]``). The sign-off picks the nearest register at each corner in a
session of its own, at FF ``u_scale_unit.input_noise[3]``, and the SS register's arrival at FF lay
3.1 ps later. ``flow/handoff_reference.tcl`` now loads all three corners, so that
``at_mean_arrival`` takes the register nearest the mean at every corner
(``u_tone_buffer.u_context_fifo.g_entry[0].stored[29]`` for ``clk``, the same register as before for
``pclk``), and the SS session writes the port delays from it. The read-back of both modes'
constraints passed, and every port's model then passed at every corner in the clean-clone ``make
signoff``: at setup no port lay more than the allowed 3 ps above the sign-off, the largest
difference being 14.7 ps below it (``tone_in_last`` at TT), and at hold they lay between 4.6 ps
below (``chan_in_data[31]`` at SS) and 1.8 ps above (``scan_out[4]`` at SS), within the 10 ps
allowed. Release 3.1 and the earlier releases keep their constraints.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff``
     - the working tree at ``3d01d17``, with the bench patch still empty
     - ``SIGNOFF FAIL`` on the record (no row yet) and on one gate-level run (``core_reset`` at
       seed 3, a STATUS read that differed from the vectors): a ``make`` in the same tree during
       the run refreshed the release's copy, so that run read the new bench's vectors with the old
       bench; the old binary on the old vectors passed at seeds 1 to 30. Every other check passed.
       Of the project checks only ``make check-handoff`` failed (section Hand-off constraints)
     - 17 min for the sign-off
   * - ``signoff run signoff/slic_3_2.toml --record``
     - the same tree at ``387aa09``, with every bench segment and planted fault
     - ``SIGNOFF PASS`` (30 checks passed; antenna, rebuilt, levels and record not applicable; 34
       of 34 planted faults); its figures became slic_3_2's rows of runs/signoff.csv in ``86d1e06``
     - 24 min
   * - ``make signoff``
     - clean clone of ``86d1e06``, the release commit
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 34 of 34
       planted faults, record 18 of 18), then every project check passed: scan shift on all eight
       chains, the chains on the clock-tree and final layouts, SLVT share 1.3%, register-file
       slack, path classes, four-state starts and bench, final report, SRAM clocks, power items
       (57.504 mW), hand-off views with the scan definition and the timing models within the
       allowances at every corner, the abstract against release 3.1's, spares and spare table,
       identities, the mutant proofs of all eight releases, read window, SRAM enables and ``make
       equivalence-final`` (``EQUIVALENT``). rl-1's final DEF (sha256 ``4688bb146aef``) and rc-7's
       (``a6bbe9b8fc5b``) came out as in the working tree
     - 76 min 30 s, layouts and views built from scratch, beside the release run and another
       clone's layouts
   * - ``signoff run signoff/slic_3_2.toml --release``
     - the same clone, after the sign-off part of ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 38 of 38
       planted faults with the four of the release, record 18 of 18)
     - 28 min 37 s, beside the project checks
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``86d1e06``
     - passed: lock, design, bench, coverage and mutants on release 3.2's sources, their
       four-state runs, the patches' identities, release 3.2's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 8 min 6 s
