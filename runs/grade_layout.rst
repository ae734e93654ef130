Layout runs of the 1.2 GHz speed grade
======================================

Four layouts of the grade were built from the same netlist (release 1.2's patched RTL
synthesized at 833 ps, 34,287 cells) in release 1.2's outline, pins, SRAM row and grid, each with
eight threads. grade-1 is the first placement of `grade_place_first.rst
<grade_place_first.rst>`__ taken on to GDS with the tree's settings. grade-2 to grade-4 follow
from what grade-1's sign-off timing showed. grade-4 is the layout of release 2.0.

grade-1
-------

The tree's flow as it stands, with the grade's constraints: clock tree bounded to 40 ps of skew,
hold repaired to 10 ps after the tree and to 13 ps on the routed block, setup on the routed block
repaired on paths under 15 ps. It routed with no violation, and the sign-off's timing (``signoff
run signoff/slic_1200mhz.toml --only timing``) passed at +26.0 ps of setup at SS and +13.4 ps of
hold at FF. The four worst setup paths ran from channel input pins into the channel ingress's
write registers::

    +26.0  chan_in_symbol[2]  -> u_chan_ingress.write_word[70]
    +26.9  chan_in_carrier[0] -> u_chan_ingress.write_word[66]
    +28.5  chan_in_data[12]   -> u_chan_ingress.write_word[12]
    +33.4  chan_in_data[57]   -> u_chan_ingress.write_word[57]
    +34.2  u_scale_unit.input_h0[13] -> u_scale_unit.square[1][22]

Timing-driven placement had pulled the stream interfaces' registers towards the logic that they
feed. The tone ingress's ``ready_q`` and skid counts sat at x = 40 um, 232 um from
``tone_in_valid`` and ``tone_in_ready`` in the north-east corner, and the channel ingress's
write and spill registers 80 to 98 um below their pins. A whole sign-off of grade-1 passed every
check but the planted faults (one ``says`` text named release 1.2's net) and the record (no row
yet), and showed two faults of our own checks, since mended: the path classes held the
sign-off's period to 1.0 ns, and the Liberty model of ``apb_addr[5]`` lay 12.4 ps below the
sign-off at TT, outside the 12 ps allowed.

grade-2 (stopped at global route)
---------------------------------

The registers of the three stream units within four cells of a north pin were moved next to their
pins after global placement. The logic between pin and register stayed where global placement
had put it, next to the old register places, so each port path now ran out to that logic and back.
Placement estimated -242.3 ps, and at global route (ideal clocks) the tone input class read
-10.1 ps at SS against +96.6 ps on grade-1, and the channel input class +18.3 against +75.3 ps.
The run was stopped there.

grade-3
-------

The same 470 registers are set next to their pins before global placement and held there
through it (``grade/flow/port_registers.tcl``), then released for legalization, so the placer
puts the handshake logic between pin and register. At global route (ideal clocks) the channel
input class went from +75.3 to +101.4 ps and ``chan_in_ready`` from +60.7 to +96.1 ps; the tone
output class fell from +107.8 to +86.5 ps and stayed the lowest port class. The sign-off's timing
passed at +26.4 ps of setup and +13.5 ps of hold. The port paths had left the worst list; the
worst paths were now register to register, in the scale unit's squares and the lanes' rebuild
multiply::

    +26.4  u_scale_unit.input_h1[13] -> u_scale_unit.square[3][22]
    +27.8  u_lane_1.soft_i_8[2]      -> u_lane_1.rebuild_qi_9[0][14]

Each lost 38 to 48 ps to skew. The launching registers sit behind a clock gate whose branch had
two buffer levels below it (``u_scale_unit.u_input_gate``, ``u_lane_1.g_stage_gate[8]``), and the
capturing ones behind a gate with one (``u_square_gate``, ``g_stage_gate[9]``): launch at 279.4 ps
and capture at 230.9 ps for the first path. The tree builder had stayed within its 40 ps bound.

grade-4 (release 2.0)
---------------------

The clock tree's skew bound for the grade is 20 ps (``GRADE_CTS_TREE_OPTIONS`` in tools/), and
nothing else changed. The tree's latency rose from 262 to 281 ps to 285 to 299 ps, and the spread
of the ``clk`` registers by the timer from 59.2 to 53.5 ps. The sign-off's timing passed at
+33.0 ps of setup at SS and +13.5 ps of hold at FF. The first path above now has +43.8 ps, with
the launch 39.6 ps after the capture, of which the common path's pessimism takes back 22.5 ps,
and the rest is the 5% derate on the two branches. The worst paths are now the squares' and the
LLR multiply's operand bits, which fan out to their partial products::

    +33.0  u_scale_unit.input_h1[1]  -> u_scale_unit.square[2][21]      (QN to 16 loads, then 11)
    +39.0  u_lane_1.scale_5[1]       -> u_lane_1.llr_product_i_6[5]     (an OR2 to 27 loads)
    +42.1  u_lane_0.soft_i_8[2]      -> u_lane_0.rebuild_ii_9[1][18]

These meet the clock with 33 ps or more at SS. The RTL froze at grade-1's routed sign-off run,
and no report since has called for duplicating those registers, so they stay as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-3
     - grade-4
   * - Setup at placement, ideal clocks (ps)
     - -3.2
     - +33.1
     - +33.1
   * - Setup / hold after the tree, router's timer, SS / FF (ps)
     - +22.7 / +9.8
     - +21.6 / +9.9
     - +9.3 / +10.0
   * - Setup / hold at global route (ps)
     - +19.0 / +10.0
     - +16.7 / +10.0
     - +14.8 / +10.0
   * - Overflow at global route (gcells)
     - 1
     - 0
     - 0
   * - Repair on the routed block: cells added or resized
     - 2,740
     - 3,232
     - 3,566
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off setup at SS / hold at FF (ps)
     - +26.0 / +13.4
     - +26.4 / +13.5
     - +33.0 / +13.5
   * - Cells / SLVT share
     - 43,885 / 4.9%
     - 45,194 / 3.3%
     - 44,887 / 6.4%

The figures up to the routed block are the router's (``build/grade/layout/*_figures.txt``), and
the sign-off's come from a run with ``--only timing`` on each routed layout, which the whole runs
of grade-1 and grade-4 repeated. grade-2 was not routed.
