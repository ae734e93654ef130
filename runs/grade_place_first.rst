First placement of the 1.2 GHz speed grade
==========================================

The speed grade's first placement (grade-1) took release 1.2's patched RTL, synthesized
at 833 ps with the grade's constraints, into release 1.2's outline, pins, SRAM row and grid with
the tree's placement settings and SLVT open to repair. It is what ``make grade-place`` built at
commit 401358c with eight threads. Synthesis gave 34,287 cells, 7,754 of them registers, and
estimated the clock missed by 60 ps on the port path from the core reset synchronizer to
``chan_in_ready`` and by 26 ps on the lanes' combine multiply. Placement then met the lanes and
left one tone input path 3.2 ps short. The timing below is from ``make path-classes worst-paths
regfile-report RELEASE=2.0`` on that placement (placement estimates, ideal clocks, mode func).

We had planned for about 88 ps to find in the register paths, taken from route-5's classes with
its delays unchanged. The netlist synthesized at the new clock came out 25 ps ahead at placement,
with 9.5% of its cells in SLVT, so no RTL change is called for and the layout goes on with the
RTL as it is.

.. list-table::
   :header-rows: 1

   * - Class (setup at SS, ps)
     - Plan's estimate
     - grade-1
   * - register to register, ``clk``
     - -87.7
     - +25.2
   * - channel input to registers
     - -24.3
     - +59.4
   * - tone input to registers
     - -12.9
     - -3.2
   * - clock-gate enables
     - +2.6
     - +239.1
   * - register-file read (worst port)
     - +10.1
     - +115.0
   * - registers to ``chan_in_ready`` / ``tone_in_ready``
     - +12.2 / +15.4
     - +36.2 / +69.1
   * - registers to tone output
     - +25.6
     - +134.0
   * - bypass read (worst port)
     - +84.8
     - +130.5
   * - tone SRAM read
     - +278.9
     - +269.2

The clock-gate enables and the register-file read, which the plan put at +2.6 and +10.1 ps,
are far from binding. At placement the clock is ideal, so the enables' estimate, which took
route-5's gate arrivals, does not apply until the tree is built.

The ten worst setup paths of ``clk`` at SS (cells counts the cells between the two registers or
the port and the register)::

      slack  cells  path
       -3.2    10   tone_in_valid -> u_tone_ingress.ready_q
       24.5     8   tone_in_valid -> u_tone_ingress.skid_count[1]
       25.2    22   u_lane_1.combine_qi_3[1][5] -> u_lane_1.combine_q_4[15]
       30.6    21   u_lane_1.combine_ii_3[1][4] -> u_lane_1.combine_i_4[15]
       36.2     5   u_core_reset_sync.second_stage -> chan_in_ready
       37.7    22   u_lane_0.combine_ii_3[0][2] -> u_lane_0.combine_i_4[15]
       39.4    19   u_lane_0.channel_8[22] -> u_lane_0.rebuild_qi_9[0][19]
       39.5    24   u_scale_unit.input_h1[13] -> u_scale_unit.square[3][22]
       39.9    18   u_scale_unit.g_divide[2].g_carry.divisor_copy[1] -> u_scale_unit.g_divide[3].g_carry.remainder[15]
       41.0    20   u_lane_1.soft_i_8[2] -> u_lane_1.rebuild_qi_9[1][18]

The two tone input paths run from ``tone_in_valid`` in the north-east corner through the
valid/ready logic into the tone ingress's ``ready_q`` and skid counts, which timing-driven
placement had put at x = 40 um, next to the logic that they feed and 232 um from their pins.
That is where the next runs moved them (`grade_layout.rst <grade_layout.rst>`__). Hold at
placement is only estimated; the scan input class reads -4.7 ps at FF with ideal clocks, which the
hold repair after the tree takes up.

Figures of grade-1 (build/grade/layout/placed_figures.txt)::

    cells 40511
    slvt_pct 9.5
    utilization_pct 58.0
    logic_utilization_pct 43.8
    north_strip_utilization_pct 42.9
    setup_wns_ps -3.2
    scan_enable_buffers 477
    congested_gcells 0

The starting utilization of the netlist in the fixed outline is 54.61% (``make check-floorplan
RELEASE=2.0``), against 54% for release 1.0's netlist. The floorplan check passed all its 38
items on this placement.
