Release 1.2
===========

Release 1.2 is commit ``2749d20`` (``2749d20e5b26ffd2a3b6fa174ca3c35d262d5160``). It hands off
eco-2, the routed block of release 1.1 (eco-1) with one late change of
function, STATUS bit 3 (STALL), made in metal alone from eco-1's spare cells. Every cell, fill and
tap of eco-1 stays where it was, with the same master and orientation, so the base layers of
release 1.1 serve unchanged and only routing and via masks are new. On the way the releases took a
new form. The tree holds release 1.0's design again, and each later release is a patch in
``eco/`` with its layout script and its own sign-off configuration.

How the releases are built
--------------------------

``rtl/``, the reference model, the testbench and its vectors, ``design.json``, the constraints and
``flow/`` are release 1.0's, so ``make final`` builds route-5 from the tree itself. Release 1.1's
changes outside the documents are ``eco/1.1/clip.patch``, and release 1.2's are
``eco/1.2/stall.patch`` on top of it. For each later release, make copies the project (without
``build/`` and ``.git``) to ``build/eco/RELEASE/source``, applies the patches in order and
synthesizes the copy's RTL there with the copy's own make. It writes the copy's ``design.json``
again with paths from the project's root (``scripts/relocate_design.py``), so that the sign-off
runs the bench, coverage, mutants and gate-level simulation on the patched RTL, and the bench
reads the copy's vectors through ``+cases=FOLDER``. The four-state checks run in the copy
(``make -C build/eco/1.2/source fourstate bench-fourstate``).

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Built by
     - Sign-off configuration
   * - 1.0
     - route-5
     - ``make final`` (synthesis to GDS)
     - ``signoff/slic.toml``
   * - 1.1
     - eco-1
     - ``make eco-1.1``: ``eco/functional.tcl`` with ``eco/1.1/clip_flag.tcl`` and
       ``eco/1.1/spares.tcl`` on route-5's routed database
     - ``signoff/slic_1_1.toml``, frozen start route-5
   * - 1.2
     - eco-2
     - ``make eco-1.2``: ``eco/metal.tcl`` with ``eco/1.2/stall_metal.tcl`` on eco-1's routed
       database
     - ``signoff/slic_1_2.toml``, frozen start eco-1

Each configuration includes ``signoff/slic.limits.toml``. ``make signoff`` signs off the release
that ``RELEASE`` names, the newest by default, and ``make signoff-all`` runs the three sign-offs
side by side, each in its own output folder with five cores, followed by the project's checks of
the newest release.

In a working tree, make built route-5 and eco-1 with final DEFs byte for byte those of the
release records (SHA-256 ``b4e9247b...`` and ``b6a1a26f...``), and so did ``make final eco-1.1``
in a tree exported with ``git archive`` of ``a692ee2`` (no ``.git``), in 3 minutes on 8 threads. The
patched copy of release 1.1 synthesizes to the same netlist as release 1.1 did (``028b4918...``).
Both older releases also stay buildable from their own commits. ``make final`` in clean clones
checked out at ``2ecbde8`` and ``b03fd75`` gave the same two DEFs again.

The change
----------

STALL is sticky. It is set at a rising ``clk`` edge outside core reset at which ``tone_out_valid``
is high and ``tone_out_ready`` is low, and only a core reset clears it. It travels in bit 19 of the
status hold register and snapshot, beside PAIR_ERR, LEN_ERR and CLIP, and reads as bit 3 of STATUS
(*Upwelling-SLIC interface*, section Output stalls). The RTL holds the flag in ``tone_egress``
on the free-running ``clk``.

The bench checks bit 3 of every STATUS read against its own record of the output port, the edges
at which a word waited with ready low outside core reset. A read checks the bit where the record
did not change in the snapshot age before it (120 ns), and every STATUS read of the twelve runs
fell there. The new run ``test=stall`` covers an always-ready workload (STALL stays 0), ready low
while no word is offered (stays 0), a single cycle of ready low with a word waiting (set), a core
reset with the output held back (cleared) and the first word after a core reset held back (set).

The metal-only patch
--------------------

``eco/1.2/stall_metal.tcl`` takes eleven spares off their tie cells and wires them. Every flop
drives only ``QN`` and holds its ``D``, so each new flop's ``D`` carries the register's true next
value.

.. list-table:: Spares taken by release 1.2 (``eco/spares_used.tsv``)
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
   * - ``spare_egress_flop_2``
     - egress
     - the stall flag, on ``clknet_leaf_43_clk``, spliced into chain 6 ahead of
       ``u_tone_egress.wait_write_sel[0]``
   * - ``spare_egress_aoi21_0``
     - egress
     - ``D = ~(core_reset | ~stall & head_load)``, with ``head_load = ~head_valid | tone_out_ready``
   * - ``spare_egress_inv_1``
     - egress
     - the flag in true polarity, for the hold register
   * - ``spare_apb_flop_0``
     - apb
     - ``status_hold[19]``, on the hold register's gated clock, in chain 2 ahead of bit 18
   * - ``spare_apb_inv_2``
     - apb
     - ``D`` of the snapshot bit
   * - ``spare_apb_flop_1``
     - apb
     - ``status_snapshot[19]``, on the snapshot's gated clock, in chain 7 ahead of bit 18
   * - ``spare_apb_nor3_0``
     - apb
     - STATUS word selected, from release 1.1's decode of ``apb_sel``, ``apb_enable`` and
       ``apb_addr[11:3]``
   * - ``spare_apb_nor3_1``
     - apb
     - outside APB reset, a read, ``apb_addr[2]`` low
   * - ``spare_apb_nand2_0``
     - apb
     - no STATUS read
   * - ``spare_apb_nor2_0``
     - apb
     - the read term, a STATUS read with the snapshot bit set
   * - ``spare_apb_or2_0``
     - apb
     - the read term ORed into ``apb_rdata[3]`` ahead of its output buffer

The flag's clock is ``clknet_leaf_43_clk``, the leaf of ``u_tone_egress.head_valid``. The script
traces it to the ``clk`` port through clock buffers alone (``clkbuf_leaf_43_clk`` to
``clkbuf_0_clk``), so no clock gate drives it and it ticks at every edge. Every edge at which a
stall can occur is one at which ``head_valid`` can be high, which comes from the same leaf. The
AOI21 takes ``head_load`` from the existing OR2 that pops the head register (``_36695_``), in place
of a spare OR2 of the same two nets, which keeps ``tone_out_ready`` at its one load and saves a
40 um branch. The core reset comes from its buffered copy with a load nearest the flag
(``net1765``). ``make check-identities`` compares the flag's next value and the read term with
their RTL expressions over every input.

The stage ``eco/metal.tcl`` reads eco-1's routed database, times it, records every cell and every
net's pins, sources the edits and stops if a cell was added, removed, resized, moved or turned. It
then clears the wires of the 37 nets whose pins changed, routes them incrementally and in detail,
fails on any router violation and lists the nets with their wire before and after
(``build/eco/1.2/layout/metal_nets.tsv``). Fill is not touched. The final DEF was the same with 4
and 8 threads. ``make picture-eco`` draws the eleven spares on their own (``slic_eco.png``), in
the APB cluster by the west pins and the egress cluster in the north-west corner.

.. list-table:: eco-2 against eco-1, from the sign-off's frozen check and the stage
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - base layers, ports, pins, pin order, outline
     - unchanged
   * - nets routed again
     - 37: the 11 new nets, 8 tie nets and 18 existing nets that gained or changed a pin
   * - wire added
     - 428.2 um (283,063 to 283,491 um)
   * - layers whose shapes changed
     - M1 (33 landing pads of new VIA12s), V1 to V6, M2 to M7
   * - layers unchanged
     - V7, M8, V8, M9, and every special net

The existing nets routed again are the scan links that the three flops were spliced into
(``_06279_``, ``_06305_``, ``_06688_``), the two gated status clocks (``_08696_``, ``_08697_``),
the clock leaf ``clknet_leaf_43_clk``, the scan enables ``net1970``, ``net2877`` and ``net3477``,
the core reset copy ``net1765``, ``head_load`` (``_09345_``), the APB reset ``_07384_``, the
buffered ``apb_write`` and ``apb_addr[2]`` (``net248``, ``net214``), release 1.1's three decode
nets and the old ``apb_rdata[3]`` net ``net453``. The frozen table's ``layers`` holds V7 to M9 to
eco-1. A trial that held the rerouted nets to M5 still changed M6 and M7 and moved a neighbour's
wire, so it was dropped.

Spares
------

``eco/spares_used.tsv`` marks each spare with the release that took it, its function and the net
of every pin. ``make check-spares`` holds each spare marked at or before the release under check
to its marks pin by pin, checks the others as before (inputs tied, outputs open) and lists the
unused ones by cluster and kind. On eco-2 it reports 11 wired as marked and 320 unused, and on
eco-1 all 331 unused. It was seen to fail on a planted copy of each kind of fault: a used spare
with a pin on another net (``used_spare_pin_moved``), a marked spare left tied
(``used_spare_left_tied``), a mark of no spare (``spare_mark_unknown``), a spare's output used
(``spare_output_used``) and a missing spare (``spare_missing``), all of them faults of release
1.2's sign-off. The integration notes list the spares that remain.

Scan and equivalence
--------------------

The three flops joined chains on their own clocks. Chains 2 and 6 grew from 1,045 to 1,046 flops
and chain 7 from 440 to 441. Each new flop adds one inversion, so chains 5 and 7 now invert and
the other six do not. ``make scan-sim`` shifts
through all eight chains and passes, with 7,754 of 7,754 scan flops on the chains and 26 spares
off them.

The sign-off's equivalence check passed (files.synth is the patched copy's synthesis), and its
proof against the RTL leaves 755 of 24,311 compare points to random cycles, the multiplier
product and sum registers that release 1.1 left there too. No register of the change is among
them. The project's equivalence checker found no partner for the three spare-named flops in the
routed netlist and gave no answer in 13 minutes. ``make equivalence-final`` therefore proves a
copy of the netlist in which those three instances carry their registers' names
(``eco/1.2/registers.tsv``), EQUIVALENT in 26 s. A copy with the read term's OR2 on the wrong net
gave NOT-EQUIVALENT.

Timing
------

.. list-table:: Sign-off figures of eco-2 and eco-1
   :header-rows: 1

   * - Figure
     - eco-2
     - eco-1
   * - setup at SS, TT, FF, mode func
     - +79.4, +239.3, +292.6 ps
     - +79.4, +238.6, +292.4 ps
   * - hold at SS, TT, FF (both modes)
     - +25.6, +17.5, +12.3 ps
     - +26.2, +16.9, +13.4 ps
   * - setup at SS, mode shift
     - +839.4 ps
     - +841.0 ps
   * - power at SS on the workload
     - 71.67 mW
     - 71.67 mW
   * - static IR drop
     - 0.58% (3.7 mV)
     - 0.58% (3.7 mV)
   * - router violations, DRC
     - 0, 0
     - 0, 0

The worst hold is now the new path from ``tone_out_ready`` into the stall flag at FF, +12.3 ps
against the goal of +10 ps. The new endpoints keep +404 ps (stall flag), +787 ps (hold bit) and
+880 ps (snapshot bit) of setup at SS, and ``apb_rdata[3]`` +1.47 ns.

Runs
----

The first whole sign-off of eco-2, ``signoff run signoff/slic_1_2.toml`` in the working tree,
passed 29 checks and failed the gate-level simulation of the new stall run, besides the record,
which had no row for the new configuration yet::

    FAIL  gatesim      22 of 24 items passed, 921 s
            fail synth/test=stall,cases=cases: fails from seed2, seed3, ones: BENCH FAIL test=stall ...
            fail final/test=stall,cases=cases: fails from seed1, ones: BENCH FAIL test=stall ...

In the failing runs every STATUS read gave the STALL value that the bench expected. What failed was
the bench's count of edges with a word held back::

    ERROR: 1 edges held a word back while ready followed valid (cycle 5139)
    ERROR: the single dip held a word back at 2 edges, expected 1 (cycle 6479)

The extra edge was the very first clk edge. ``rst_n`` is low there, but the bench's reset window
opens only at the third edge, ``tone_out_ready`` still holds its initial 0, and
``tone_out_valid`` shows the random start state of the head register and the core reset
synchronizer, which has no asynchronous reset. From the starts where valid came up 1, the bench
counted that edge. The RTL with the same bench fails the same way from those random starts, and the
sign-off's RTL run passes only because it starts from zeros, so the netlists hold no word back that
the RTL does not. The bench now counts held-back edges, and sets its own flag, only once its output
check has started, as it already did for idle edges. With that change the twelve runs passed on
both netlists from seeds 1 to 3 and from all ones, each log the same as the RTL's, and the bench
still failed on two bugs planted in a scratch copy of the RTL (STALL set with ready high, and set
by ready low with no word).

``make signoff-all SIGNOFF_FLAGS=--record`` in a clean clone of ``27b8ea2`` then built route-5,
eco-1 and eco-2 (final DEFs ``b4e9247b...``, ``b6a1a26f...`` and ``9f641dd8...``, the last the same
as the working tree's), wrote the hand-off views of each release, ran the three sign-offs side by
side with five cores each and the project's checks of release 1.2, in 55 minutes in all. It
renewed ``runs/signoff.csv`` with one set of rows for each configuration::

    release 1.0: SIGNOFF PASS slic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    release 1.1: SIGNOFF PASS slic_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    release 1.2: SIGNOFF PASS slic_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Release 1.2's run passed, among the rest::

    PASS  frozen       9 of 9 items passed, 322 s
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       24 of 24 items passed, 102 s

and the project's checks all passed, among them ``PASS 331 spares at release 1.2, all placed at
their clusters: 11 wired as marked and 320 with outputs open and inputs tied``, the six identities
and ``Verdict: EQUIVALENT (exit 0)`` of ``make equivalence-final``.

The first clean clone for the release, of ``35dc9fa``, showed that ``make ci`` stopped at once
(``design: there is no file build/eco/1.2/design.json``). The bench target named the patched
copy's ``design.json`` through a variable that the Makefile defined only further down, so make
expanded it empty, and in a working tree the file had always been there already. The release
variables now stand together at the top (``2749d20``), and the ``make signoff`` that had started in
that clone was stopped.

In a clean clone of the release commit ``2749d20``, ``make signoff`` ended in ``SIGNOFF PASS`` in
1,743 s with every project check passing, and ``signoff run signoff/slic_1_2.toml --release`` then
ended in ``SIGNOFF PASS`` in 1,043 s::

    PASS  frozen       9 of 9 items passed, 502 s
    PASS  gatesim      24 of 24 items passed, 589 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       27 of 27 items passed, 89 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slic_1_2: 30 passed; not applicable: lock, antenna, rebuilt, levels

Its final DEF is ``9f641dd8...`` again, and the project's reports of that clone (register file,
final report, path classes, SLVT share, spares) equal those of the working tree line for line,
which the integration notes and the specification quote. ``make ci`` in a clean clone of the same
commit, with an empty ``HOME`` and a stripped environment, passed in 10 minutes 24 s while the
release's ``make signoff`` ran beside it.

