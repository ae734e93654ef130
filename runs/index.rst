Layout runs
===========

Runs place-1 to place-8 went from the synthesized netlist through floorplan,
scan swap, global placement with scan stitching, repair of slew and
capacitance, and detailed placement. Their slack is setup slack at the SS
corner with the SDC's derates and uncertainty and placement wire estimates,
and hold was not timed. Runs route-1 to route-5 took the ``RF_DEPTH`` = 24
netlist on through the clock tree, timing repair at the slow and fast corners,
global and detailed routing, fill and the GDS; route-5 added the ECO stage on
the routed block. Their figures are the
sign-off's where it ran (extracted parasitics, one corner at a time), else the
flow's. WNS and TNS are setup at the slow corner, and hold is the worst of the
corners. Overflow counts the gcells that the global router left over capacity,
and DRC the router's violations (the sign-off's KLayout deck found none on
route-3 and route-4 either). Utilization counts standard cells, taps and
macros over the core. The floorplan check was also shown failing on a planted
copy of place-8, in `check_floorplan_planted.rst
<check_floorplan_planted.rst>`__. The picture of eco-2, which at that size
looks as route-5's did, is `slic_layout.png <slic_layout.png>`__, and
`signoff.csv <signoff.csv>`__ holds the figures that the sign-offs of route-5,
eco-1 and eco-2 recorded, one configuration each. The timing of eco-2 by path
class is in `path_classes.rst <path_classes.rst>`__, and the planted faults of
the project's own checks in `planted_faults.rst <planted_faults.rst>`__.
Release 1.0 hands off route-5, and its clean-clone runs are in
`release_1.0.rst <release_1.0.rst>`__. Release 1.1 hands off eco-1, an ECO on
route-5's routed block that adds the CLIP status bit and the spare cells,
whose record is `release_1.1.rst <release_1.1.rst>`__ and whose new cells are
drawn in `slic_eco_1_1.png <slic_eco_1_1.png>`__. Release 1.2 hands off
eco-2, eco-1 with the STALL status bit wired from its spare cells in metal
alone, whose record is `release_1.2.rst <release_1.2.rst>`__ and whose used
spares are drawn on their own in `slic_eco.png <slic_eco.png>`__. The
overflow of eco-1 and eco-2 is not reported, because the ECOs' incremental
global route prints none, and the detailed router left no violation. Runs
grade-1 to grade-4 are the 1.2 GHz speed grade (release 2.0), a new layout of
release 1.2's RTL at 833 ps in eco-2's outline and pins; its first placement is
recorded in `grade_place_first.rst <grade_place_first.rst>`__ and the four runs
in `grade_layout.rst <grade_layout.rst>`__. Their WNS is the sign-off's where it
ran (whole runs for grade-1 and grade-4, ``--only timing`` for grade-3), and
the cells and utilization are those of the routed block. The power of release 1.2 and of
release 1.3's first placement, split into the items of the low-power plan, is in
`lowpower_power_items.rst <lowpower_power_items.rst>`__. Runs lp-1 and lp-2 are the low-power
1.0 GHz part (release 1.3), a new layout of release 1.2's RTL with the SRAM clock gates in eco-2's
outline and pins, recorded in `lowpower_layout.rst <lowpower_layout.rst>`__, with their power on
the workload at SS beside the timing; lp-2's picture is `slic_lowpower.png <slic_lowpower.png>`__,
and release 1.3's clean-clone runs are in `release_1.3.rst <release_1.3.rst>`__. Runs cp-a to cp-d
are floorplan candidates of the compact part (release 3.0), release 1.3's netlist in a 214.92 x
107.46 um die, taken to global route and recorded in `compact_floorplans.rst
<compact_floorplans.rst>`__; cp-c went on to GDS, sign-off and release, recorded in
`compact_layout.rst <compact_layout.rst>`__, with its timing by path class and power by item
and corner in `compact_classes_power.rst <compact_classes_power.rst>`__; its picture is
`slic_compact.png <slic_compact.png>`__, and release 3.0's clean-clone runs are in
`release_3.0.rst <release_3.0.rst>`__. Runs rc-1 to rc-7 are release 3.1, cp-c's placement with
the scan chains ordered on the clock tree, the ``pclk`` tree mended and the kit's delay cells let
into hold repair, recorded in `recovery_layout.rst <recovery_layout.rst>`__ (with the hold buffers
by class and master of each, and the scan wire) after the hop table of cp-c in
`compact_scan_hops.rst <compact_scan_hops.rst>`__; rc-7 went on to GDS, sign-off and release, with
its register file, timing by path class and power by item and corner in
`recovery_classes_power.rst <recovery_classes_power.rst>`__, its picture `slic_3_1.png
<slic_3_1.png>`__, the APB ports' model gap of release 3.0 traced in `handoff_model_gap.rst
<handoff_model_gap.rst>`__, and release 3.1's clean-clone runs in `release_3.1.rst
<release_3.1.rst>`__. Run rl-1 is release 3.2, release 3.1's flow from synthesis on with the
channel lead bound and the single reload round in the RTL; it went to GDS, sign-off and release,
recorded with the faults, the tests and the clean-clone runs in `release_3.2.rst
<release_3.2.rst>`__, and its picture is `slic_3_2.png <slic_3_2.png>`__. Run pr-1 is release
3.3, release 3.2's flow from synthesis on with the tone stream bound in the RTL; it went to GDS,
sign-off and release, recorded with the faults, the tests and the runs in `release_3.3.rst
<release_3.3.rst>`__, its hand-off model's short setup arc at ``tone_in_valid`` traced in
`handoff_model_paths.rst <handoff_model_paths.rst>`__, and its picture is `slic_3_3.png
<slic_3_3.png>`__. Run rh-1 is release 3.4, release 3.3's flow from synthesis on with the stream
bounds' flow control mended in the RTL; it went to GDS, sign-off and release, recorded with the
faults, the tests and the runs in `release_3.4.rst <release_3.4.rst>`__, and its picture is
`slic_3_4.png <slic_3_4.png>`__. Run rs-1 is release 3.5, release 3.4's flow from synthesis on
with restarted numbering recognised after a core reset in the RTL; it went to GDS, sign-off and
release, recorded with the fault, the tests and the runs in `release_3.5.rst <release_3.5.rst>`__,
and its picture is `slic_3_5.png <slic_3_5.png>`__. Figures that a run's record does not give stand
as not recorded. The global-route rows give the flow's figures after repair at that stage (overflow
as congested gcells left), and the routed rows of cp-c, rc-7, rl-1, pr-1, rh-1 and rs-1 the
sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist registers
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (gcells)
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - 7,010
     - detailed placement
     - -3,380
     - -21,916,172
     - not timed
     - 15
     - not routed
     - 38,365
     - 58.1%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-2
     - 7,010
     - detailed placement
     - +81.5
     - 0
     - not timed
     - 0
     - not routed
     - 36,122
     - 57.1%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-3
     - 7,010
     - detailed placement
     - +87.0
     - 0
     - not timed
     - 0
     - not routed
     - 36,308
     - 57.2%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-4
     - 7,010
     - detailed placement
     - +87.4
     - 0
     - not timed
     - 1
     - not routed
     - 36,308
     - 57.2%
     - `power_grid.rst <power_grid.rst>`__
   * - place-5
     - 7,080
     - detailed placement
     - -3,362
     - -22,030,249
     - not timed
     - 3
     - not routed
     - 37,618
     - 58.1%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-6
     - 7,194
     - detailed placement
     - -3,400
     - -22,500,543
     - not timed
     - 2
     - not routed
     - 37,549
     - 57.3%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-7
     - 7,194
     - detailed placement
     - +75.7
     - 0
     - not timed
     - 0
     - not routed
     - 36,594
     - 56.9%
     - `place_first_netlist.rst <place_first_netlist.rst>`__
   * - place-8
     - 7,194
     - detailed placement
     - -3,389
     - -22,521,629
     - not timed
     - 0
     - not routed
     - 38,061
     - 57.3%
     - `check_floorplan_planted.rst <check_floorplan_planted.rst>`__
   * - route-1
     - 7,747
     - clock tree
     - -9.2
     - -58.8
     - +9.3 (82 ends inside the 10 ps margin)
     - not routed
     - not routed
     - 43,454
     - 60.6%
     - `clock_tree_sram_clocks.rst <clock_tree_sram_clocks.rst>`__
   * - route-2
     - 7,747
     - GDS, sign-off on routing checks
     - +43.9
     - 0
     - +5.6
     - 0
     - 0
     - 40,362
     - 59.4%
     - `route_first_signoff.rst <route_first_signoff.rst>`__
   * - route-3
     - 7,747
     - GDS, whole sign-off
     - +61.8
     - 0
     - +5.7
     - 0
     - 0
     - 39,987
     - 59.2%
     - `route_first_signoff.rst <route_first_signoff.rst>`__
   * - route-4
     - 7,747
     - GDS, whole sign-off from a clean copy
     - +73.5
     - 0
     - +4.1
     - 0
     - 0
     - 41,031
     - 59.6%
     - `route_first_signoff.rst <route_first_signoff.rst>`__
   * - route-5
     - 7,747
     - GDS after the ECO stage, whole sign-off and release run from a clean copy
     - +79.4
     - 0
     - +13.0
     - 0
     - 0
     - 42,247
     - 59.8%
     - `eco_hold.rst <eco_hold.rst>`__
   * - eco-1
     - 7,751
     - ECO on route-5's routed block, GDS, whole sign-off and release run from a clean copy
     - +79.4
     - 0
     - +13.4
     - not reported
     - 0
     - 42,867
     - 60.0%
     - `release_1.1.rst <release_1.1.rst>`__
   * - eco-2
     - 7,754
     - metal-only ECO on eco-1's routed block from its spares, GDS, whole sign-off and release run from a clean copy
     - +79.4
     - 0
     - +12.3
     - not reported
     - 0
     - 42,867
     - 60.0%
     - `release_1.2.rst <release_1.2.rst>`__
   * - grade-1
     - 7,754
     - 1.2 GHz speed grade, new layout at 833 ps, GDS, whole sign-off
     - +26.0
     - 0
     - +13.4
     - 1
     - 0
     - 43,885
     - 60.4%
     - `grade_layout.rst <grade_layout.rst>`__
   * - grade-2
     - 7,754
     - global route (stopped)
     - +13.7 (router)
     - 0
     - +10.0 (router)
     - 0
     - not routed
     - 42,611
     - 60.3%
     - `grade_layout.rst <grade_layout.rst>`__
   * - grade-3
     - 7,754
     - GDS, sign-off timing
     - +26.4
     - 0
     - +13.5
     - 0
     - 0
     - 45,194
     - 60.8%
     - `grade_layout.rst <grade_layout.rst>`__
   * - grade-4
     - 7,754
     - GDS, whole sign-off and release run from a clean copy
     - +33.0
     - 0
     - +13.5
     - 0
     - 0
     - 44,887
     - 60.7%
     - `grade_layout.rst <grade_layout.rst>`__
   * - lp-1
     - 7,754
     - low-power 1.0 GHz part, new layout, GDS, whole sign-off, 57.86 mW
     - +82.0
     - 0
     - +13.7
     - 0
     - 0
     - 43,154
     - 60.1%
     - `lowpower_layout.rst <lowpower_layout.rst>`__
   * - lp-2
     - 7,754
     - lp-1 with the port registers held at their pins, GDS, whole sign-off and release run, 57.85 mW
     - +80.7
     - 0
     - +13.8
     - 0
     - 0
     - 43,178
     - 60.2%
     - `lowpower_layout.rst <lowpower_layout.rst>`__
   * - cp-a
     - 7,754
     - compact part, 12 um channels, store south; global route
     - +26.7
     - 0
     - +10.0
     - 6
     - not routed
     - 41,144
     - 70.6%
     - `compact_floorplans.rst <compact_floorplans.rst>`__
   * - cp-b
     - 7,754
     - compact part, 10 um channels, store south; global route
     - +36.9
     - 0
     - +10.0
     - 3
     - not routed
     - 40,733
     - 70.5%
     - `compact_floorplans.rst <compact_floorplans.rst>`__
   * - cp-d
     - 7,754
     - compact part, 9 um channels, store south; global route
     - +69.1
     - 0
     - +10.0
     - 2
     - not routed
     - 40,914
     - 70.7%
     - `compact_floorplans.rst <compact_floorplans.rst>`__
   * - cp-c
     - 7,754
     - compact part, 10 um channels, store at the row's top; GDS, whole sign-off, 57.86 mW
     - +75.4
     - 0
     - +13.2
     - 0
     - 0
     - 43,134
     - 71.0%
     - `compact_layout.rst <compact_layout.rst>`__
   * - rc-1
     - 7,754
     - release 3.0's after-tree script with the delay cells let in; clock tree
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-2
     - 7,754
     - chains ordered leaf by leaf, ``pclk`` gate mended; global route
     - not recorded
     - not recorded
     - not recorded
     - 2
     - not routed
     - not recorded
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-3
     - 7,754
     - rc-2 with the SRAM driver's size in the choice; global route
     - not recorded
     - not recorded
     - not recorded
     - 2
     - not routed
     - not recorded
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-4
     - 7,754
     - rc-3 with a gate's far leaves split; global route
     - not recorded
     - not recorded
     - not recorded
     - 2
     - not routed
     - not recorded
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-5
     - 7,754
     - each leaf in the pass's direction; judged at the clock tree
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-6
     - 7,754
     - rc-4 with the chain going to the nearest leaf ahead; GDS, whole sign-off
     - +81.9
     - 0
     - +13.1
     - 0
     - 0
     - 39,162
     - not recorded
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rc-7
     - 7,754
     - rc-6 with every ``pclk`` gate sized by the spread; GDS, whole sign-off, 57.36 mW
     - +82.0
     - 0
     - +12.9
     - 7
     - 0
     - 39,262
     - 69.8%
     - `recovery_layout.rst <recovery_layout.rst>`__
   * - rl-1
     - 7,764
     - release 3.1's flow on release 3.2's RTL; GDS, whole sign-off, 57.50 mW
     - +83.7
     - 0
     - +13.0
     - 3
     - 0
     - 39,828
     - 69.8%
     - `release_3.2.rst <release_3.2.rst>`__
   * - pr-1
     - 7,773
     - release 3.2's flow on release 3.3's RTL; GDS, whole sign-off, 57.39 mW
     - +78.7
     - 0
     - +13.3
     - 1
     - 0
     - 39,567
     - 69.6%
     - `release_3.3.rst <release_3.3.rst>`__
   * - rh-1
     - 7,782
     - release 3.3's flow on release 3.4's RTL; GDS, whole sign-off, 57.43 mW
     - +78.2
     - 0
     - +12.9
     - 1
     - 0
     - 39,293
     - 69.8%
     - `release_3.4.rst <release_3.4.rst>`__
   * - rs-1
     - 7,790
     - release 3.4's flow on release 3.5's RTL; GDS, whole sign-off, 57.43 mW
     - +83.9
     - 0
     - +13.3
     - 2
     - 0
     - 39,859
     - 70.1%
     - `release_3.5.rst <release_3.5.rst>`__
