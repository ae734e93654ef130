Layout runs of release 3.1
==========================

Release 3.1 is release 3.0's compact part (cp-c) with its hold buffers and clock tree recovered:
the same synthesis (release 1.3's netlist), outline, pins, SRAM row, channels, grid and spares,
and the same placement, since the flow up to the clock tree is release 3.0's with the tree's
don't-use list. ``placed.def`` of release 3.1 has the same sha256 as cp-c's (``f78ab436...``).
What differs comes after the tree, in ``recovery/flow/``:

- ``pclk_tree.tcl``: a ``pclk`` clock gate that reaches its leaf buffers through one buffer of
  its own loses that buffer and drives them itself from the buffer's place, with its drive
  chosen among ``ICGx5``, ``ICGx6p67DC`` and ``ICGx8DC`` by the spread of ``pclk``'s flip-flops.
- ``scan_order.tcl``: the chains stitched after global placement are read from the scan ports and
  reconnected, scan inputs only, leaf by leaf on the tree (below).
- ``cts_repair.tcl``: release 3.0's SRAM clock hookup and repair, with the SRAM clock driver's size
  chosen together with its source net, and the target moved 10.3 ps later for the estimate's bias.
- ``config.mk`` and ``recovery/recovery.mk``: from the clock tree on, repair may use the kit's
  delay cells ``HB1xp67`` to ``HB4xp67``, which the tree's ``*xp*`` pattern kept out; the ECO
  stage on the routed block repairs hold to 11 ps instead of 13.

Each idea was judged at the clock tree or the global route, with eight threads, ``make
recovery-global-route`` and the stage figures of the flow (placement estimates at the clock tree,
global-route parasitics after it, both corners loaded). Hold buffers are counted by
``scripts/hold_classes.py --by-master`` on the stage netlist. Scan wire is the sum of the
Manhattan distances between the centres of each hop's two flip-flops, and the north strip's share
the horizontal part of the hops with both ends above the SRAM row (86.18 um), as the chain-order
stage logs them (FLW 966). By that measure cp-c's stitched chains have 20.1 mm and 1.6 mm.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 12 12 12 12

   * - Run
     - Change
     - Hops one leaf / one gate / gates
     - Scan wire, north strip (mm)
     - Hold buffers (scan)
     - Cell area (um2)
     - Global route overflow
   * - cp-c
     - release 3.0, clock tree stage
     - 2,571 / 1,020 / 4,155
     - 20.1, 1.6
     - 3,070 (2,180)
     - 6,301.8
     -
   * - cp-c
     - release 3.0, global route
     -
     -
     - 4,764 (2,976)
     - 6,435.5
     - none
   * - rc-1
     - release 3.0's after-tree script, delay cells let in; the new scripts not yet hooked
     - as cp-c
     - as cp-c
     - 2,582 inserted at the tree
     - 6,221.8
     - not routed
   * - rc-2
     - ``pclk`` gate and chain order (a gate's leaves together, gates by centroid along the band),
       release 3.0's SRAM hookup
     - 7,152 / 357 / 237
     - 20.5, 4.5
     - 615 (119) at the tree, 2,017 (237) at global route
     - 6,100.0 / 6,184.9
     - 2 gcells
   * - rc-3
     - rc-2 with the SRAM driver's size in the choice
     - 7,152 / 357 / 237
     - 20.5, 4.5
     - 1,953 (237)
     - 6,181.7
     - 2 gcells
   * - rc-4
     - a gate's leaves split where they stand more than 30 um apart along the band
     - 7,152 / 269 / 325
     - 19.9, 4.6
     - 2,071 (338)
     - 6,183.7
     - 2 gcells
   * - rc-5
     - each leaf's flip-flops in the pass's direction instead of by nearest neighbour
     - 7,152 / 357 / 237
     - 28.5, 3.9
     - judged at the tree
     -
     - not routed
   * - rc-6
     - rc-4, with the chain going from its last flip-flop to the nearest leaf ahead of it in the
       pass, instead of gates in the order of their centroids
     - 7,152 / 270 / 324
     - 20.1, 4.7
     - 1,931 (336)
     - 6,201.0
     - none
   * - rc-7
     - rc-6 with every ``pclk`` gate sized by the spread (below); the release's layout
     - 7,152 / 270 / 324
     - 20.2, 4.7
     - 2,059 (337)
     - 6,236.7
     - 7 gcell edges, one track each

rc-1 was the flow before its after-tree hook took effect (the hook's folder was taken from the
included configuration): release 3.0's scripts alone, with the delay cells let in. Repair at the
tree then inserted 2,582 hold buffers on 2,467 endpoints, against 3,070 ``BUFx2`` and ``BUFx4`` in
cp-c: the delay cells alone take back about a sixth of the tree stage's buffers, and the scan hops
keep the rest.

rc-2 took the chains leaf by leaf: 7,152 of the 7,746 hops now stay on one leaf (2,571 in cp-c),
and the hops between gates fell from 4,155 to 237. The tree stage's repair inserted 615 hold
buffers on 543 endpoints instead of 2,582, and 119 of them on scan paths. The global route left
two gcell edges over their adjusted capacity by two tracks in the north strip (97.5 to 98.6 um,
97.5 to 99.8 um, horizontal), with free tracks on each; six of the 21 nets through the worst edge
were flip-flop outputs that also feed a scan input. The chains' horizontal wire across the north
strip had grown from 1.6 to 4.5 mm while the whole stayed at 20.5 mm: a gate's leaves in the strip
stand far apart along it, and taking them together runs the chain back and forth across it.

rc-3 added the SRAM clock driver's size to the hookup's choice (below) and did not change the
route. rc-4 split a gate's leaves where they stand more than 30 um apart, which took 88 hops from
one gate to between gates and 101 more scan hold buffers, and left the north strip's wire and the
overflow as they were. rc-5 took each leaf's flip-flops in the pass's direction: the north strip
fell to 3.9 mm but the whole rose to 28.5 mm, since a leaf's flip-flops then zigzag across the
band's height, so it was dropped at the tree. rc-6 let the chain go from its last flip-flop to the
nearest leaf ahead of it in the pass, with rc-4's split gates, and the global route left no
overflow, the tightest gcells at (161.9, 87.8) um at 102%, as cp-c's at 101%. Its north strip
wire is 4.7 mm, as in rc-2 to rc-4, so the overflow that rc-6 left out cannot be laid on that
figure alone; rc-6 went on to routing, with setup +25.9 ps at SS and hold +10.1 ps at FF after the
global route's repair.

Routing and the ECO stage
-------------------------

rc-6 routed with no violation. The ECO stage (``flow/eco.tcl``) found setup +43.9 ps at SS and
hold +7.2 ps at FF on the routed block, repaired setup on the paths under 75 ps as in release 3.0
(167 cells resized, against 3,248 in cp-c) and then hold:

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - Hold buffers inserted
     - Hold buffers in all (scan)
     - Cells
     - Cell area (um2)
     - Setup SS, hold FF after (ps)
   * - 13 ps (release 3.0's)
     - 1,340
     - 3,272 (856)
     - 39,708
     - 6,279.1
     - +74.6, +14.0
   * - 11 ps
     - 794
     - 2,726 (582)
     - 39,162
     - 6,247.2
     - +74.8, +13.1

Release 3.0's sign-off read its worst hold 0.2 ps below the ECO stage's figure at FF (+13.2
against +13.4 ps), so 11 ps leaves about a picosecond over the goal of +10 ps, and release 3.1
takes it. In cp-c the ECO stage's setup repair resized 3,248 cells and its hold repair then
inserted 2,219 buffers, 1,701 of them on scan paths; in rc-6 the setup repair had far less to do.

``pclk`` tree and SRAM clocks
-----------------------------

The tree builder gave the committed-configuration gate ``u_config_commit.u_committed_gate`` (an
``ICGx2``) a ``BUFx12`` of its own above its seven leaf buffers. ``pclk_tree.tcl`` took that
buffer out and chose the gate's drive by the spread of the 441 ``pclk`` flip-flops at SS on
placement estimates::

    pclk flip-flops arrive from 131.4 to 152.8 ps before the tree's gates are changed
    Took clkbuf_0__08703_ (BUFx12_ASAP7_75t_L) out between u_apb_config.u_config_commit.u_committed_gate.u_cell and 7 leaf buffers.
    ... as ICGx5: pclk flip-flops from 131.4 to 142.7 ps
    ... as ICGx6p67DC: pclk flip-flops from 131.4 to 142.1 ps
    ... as ICGx8DC: pclk flip-flops from 129.3 to 142.1 ps
    pclk flip-flops arrive from 131.4 to 142.1 ps

On cp-c's routed block the SRAM clock pins' mean arrived 47.3 ps ahead of the registers' mean at
SS, where the tree stage's estimate had put it 37.0 ps ahead: the estimate reads the SRAM trunk
10.3 ps later against the registers than the routed block. Release 3.1's hookup aims 10.3 ps later
on the estimate and tries six driver sizes on each candidate net. It took a ``BUFx16f`` on
``clknet_leaf_0_clk``, 1.2 ps from the target on the estimate (release 3.0: a ``BUFx12`` on the
root net, 7.3 ps off).

First sign-off and the ``pclk`` gates
-------------------------------------

``make signoff`` in a clean clone of ``e278262`` rebuilt rc-6 with the same final DEF
(``5223769d...``) and ended in ``SIGNOFF FAIL`` on two items, every other check passing: the
record, which had no row for release 3.1 yet, and the planted fault ``scan_definition_swapped``,
whose clean copy had no scan definition, since its make rule came after the list that ``make
handoff`` builds had been read (fixed in the hand-off rules). Its figures: 6,247.2 um2 of cells,
57.363 mW at SS, setup +81.9 ps at SS and hold +13.1 ps. The project's checks all passed but the
hand-off scan check, for the same missing file; the APB ports' timing model now lies at most
4.9 ps below the sign-off at SS.

The ``pclk`` flip-flops spread from 114.1 to 125.3 ps at SS on the hand-off parasitics (11.2 ps,
``make final-report``). By gate, on the same parasitics, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops
     - rc-6 (ps)
     - rc-7, flow's extraction (ps)
   * - ``g_staging[0]`` to ``[3]``, ``ICGx5``
     - 4 x 51
     - 122.3 to 125.3
     - 122.8 to 127.8
   * - ``u_committed_gate``
     - 204
     - 114.1 to 115.9 (``ICGx6p67DC``, SLVT)
     - 122.1 to 124.1 (``ICGx6p67DC``, LVT)
   * - ``u_snapshot_gate``
     - 20
     - 114.9 to 116.6
     - 118.6 to 120.2
   * - no gate
     - 13
     - 116.0 to 117.1
     - 118.8 to 119.5

Without its own buffer the committed gate's flip-flops had become the early end, and the staging
gates' the late end. rc-7 lets ``pclk_tree.tcl`` size every ``pclk`` gate in turn, twice over,
among ``ICGx2`` to ``ICGx8DC`` in LVT and SLVT, by the spread on placement estimates: 10.3 ps
there (131.4 to 141.6 ps, both corners loaded), and 9.2 ps at SS on the flow's own extraction of
the routed block. An intermediate run that sized only the committed gate, weaker sizes included,
kept the spread at 10.7 ps on the estimates. rc-7's final stage: 39,262 cells, 6,282.1 um2, 2,829
hold buffers (572 on scan paths, 512 at ports, 73 at SRAM inputs, 1,672 other), setup +75.7 ps at
SS and hold +13.1 ps at FF (flow's figures). The cell area moves by tens of um2 between runs that
differ only in the ``pclk`` gates (6,247.2, 6,287.6 and 6,282.1 um2), through the repairs that
follow.

rc-7's global route left 7 gcell edges over their adjusted capacity by one track each, all with
free tracks, where rc-6 had left none; the tightest area is the same north-strip gcell, (161.9,
88.9) um, at 103% against rc-6's 102%. Its chain order is rc-6's (the stage logs the same hop
counts and wire); what differs are the ``pclk`` gates' sizes and the repairs that follow them.
The flow went on to detailed routing in the same run, which left no violation (0 router
violations in the sign-off, and no DRC violation in its windows). rc-7 was not routed again from a
global route without overflow, and its overflow is listed as it stands.

On rc-7's final block, timed at FF in mode ``shift`` on the hand-off extraction (``make scan-hops
LAYOUT=build/recovery/layout SPEF=build/handoff/3.1/slic_fast.spef``), the hops carry 552 hold
buffers against cp-c's 4,652, and 20 more lie between the ``scan_in`` ports and the first flip-flops
(572 in the class scan): 4 on the 7,152 hops on one leaf, 131 on the 311 hops across one or two
unshared levels and 417 on the 283 across three to five. Taken between cell origins, as in the plan,
the chains' wire is 19.30 mm in all and 4.57 mm horizontally across the north strip (cp-c: 20.26 and
1.70 mm); pin to pin it is 21.16 and 5.11 mm (cp-c: 21.77 and 2.04 mm). Chains 4 to 6 carry the
north strip's wire, as in cp-c. The hold buffers by stage, class and master
(``scripts/hold_classes.py --by-master`` on each stage's netlist):

.. list-table::
   :header-rows: 1

   * - Stage
     - All
     - Scan
     - SRAM inputs
     - Ports
     - Other
     - ``HB1xp67`` / ``HB2xp67`` / ``HB3xp67`` / ``HB4xp67`` / ``BUFx2``
   * - clock tree
     - 673
     - 174
     - 17
     - 208
     - 274
     - 262 / 190 / 159 / 61 / 1
   * - global route and detailed route
     - 2,059
     - 337
     - 25
     - 499
     - 1,198
     - 1,524 / 313 / 160 / 61 / 1
   * - ECO stage and final
     - 2,829
     - 572
     - 73
     - 512
     - 1,672
     - 2,291 / 316 / 160 / 61 / 1
   * - cp-c, final
     - 6,985
     - 4,677
     - 70
     - 738
     - 1,500
     - ``BUFx2`` and ``BUFx4`` only

The one ``BUFx2`` is inserted by the clock-tree stage's repair, which had it before the delay cells
were let in and keeps it as the smallest buffer that fixes its path; the release's lists bar
nothing else.
