Timing of route-4 by path class
===============================

Sign-off gives one worst setup and one worst hold slack per corner, which says little about where
the margin sits. We split every timed path of route-4 by where it starts and where it ends and
looked at the worst slack of each class. All figures here come from ``make path-classes`` on
route-4 in mode ``func``, with the router's timer in one session per corner, the hand-off SPEF of
that corner and propagated clocks. Each of the 16,666 setup and 16,437 hold endpoints has its worst
path in a class, and the classes together give the block's worst slack at each corner.

A class is defined by its start and end points:

- register to register, within ``clk`` or within ``pclk``, into data pins
- register to scan input, into the ``SI`` pins of the chains, which mode ``func`` still times
- each input interface to the registers, SRAM pins and clock gates behind it
- input to output, which only the APB slave has (``apb_rdata`` and ``apb_slverr`` are decoded from
  ``apb_addr`` and ``apb_write`` in the same cycle)
- registers to each output interface
- SRAM read, from the clock of a macro, and SRAM write, into the pins of a macro
- clock-gate enables, into the ``ENA`` pins of the ICG cells
- crossing bounds, the one-period maximum delays between ``clk`` and ``pclk`` and from the reset pins


Worst slack by class
--------------------

.. list-table:: Worst slack in ps, route-4, mode func
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - register to register, ``clk``
     - 65.6
     - 335.9
     - 475.6
     - 32.0
     - 17.6
     - 10.5
   * - register to register, ``pclk``
     - 9,138.5
     - 9,390.9
     - 9,532.7
     - 44.7
     - 30.5
     - 18.6
   * - register to scan input (``SI``)
     - 649.0
     - 737.3
     - 788.6
     - 9.5
     - 8.5
     - 6.2
   * - tone input to registers
     - 164.8
     - 263.5
     - 318.0
     - 54.9
     - 29.2
     - 15.7
   * - channel input to registers
     - 180.4
     - 264.4
     - 313.3
     - 20.3
     - 11.1
     - 3.9
   * - ``tone_out_ready`` to registers
     - 256.7
     - 347.3
     - 396.7
     - 55.6
     - 34.7
     - 25.2
   * - APB input to registers
     - 5,314.9
     - 5,511.7
     - 5,623.1
     - 35.3
     - 23.4
     - 14.1
   * - scan input to registers
     - 393.7
     - 444.2
     - 473.4
     - 26.0
     - 16.2
     - 11.1
   * - input to output (APB)
     - 1,459.8
     - 1,613.9
     - 1,699.0
     - 84.3
     - 57.3
     - 41.9
   * - registers to tone output
     - 130.6
     - 267.5
     - 339.5
     - 55.2
     - 34.4
     - 22.5
   * - registers to ``tone_in_ready``
     - 147.8
     - 264.3
     - 323.2
     - 224.8
     - 163.1
     - 123.7
   * - registers to ``chan_in_ready``
     - 159.7
     - 255.7
     - 306.9
     - 163.0
     - 114.3
     - 80.9
   * - registers to APB output
     - 5,272.3
     - 5,478.4
     - 5,597.8
     - 67.7
     - 44.9
     - 31.7
   * - registers to scan output
     - 387.6
     - 439.9
     - 470.7
     - 65.6
     - 46.2
     - 32.8
   * - tone SRAM read
     - 416.5
     - 492.4
     - 534.1
     - 167.6
     - 175.8
     - 181.8
   * - channel store read
     - 685.0
     - 698.9
     - 705.8
     - 173.3
     - 176.7
     - 178.3
   * - tone SRAM write
     - 257.5
     - 462.8
     - 577.5
     - 64.4
     - 29.7
     - 9.5
   * - channel store write
     - 307.4
     - 490.4
     - 593.5
     - 71.9
     - 36.9
     - 16.1
   * - clock-gate enables
     - 146.5
     - 395.8
     - 533.6
     - 80.9
     - 59.0
     - 43.1
   * - crossing bound, ``clk`` to ``pclk``
     - 873.7
     - 916.0
     - 937.3
     - no check
     - no check
     - no check
   * - crossing bound, ``pclk`` to ``clk``
     - 854.4
     - 901.4
     - 926.5
     - no check
     - no check
     - no check
   * - crossing bound, reset pins
     - 937.7
     - 956.7
     - 966.8
     - no check
     - no check
     - no check

The crossing bounds have no hold check because the constraints declare hold on them a false path.
Every other class has paths at every corner. The SRAM rows rest on the typical-only SRAM models,
so they are estimates.

Setup at SS is tight only in the datapath. The ports keep 130 ps or more, the SRAM reads more than
400 ps and the clock-gate enables 146 ps. The three output classes at 130 to 160 ps all start at
the second stage of the core reset synchroniser, ``u_core_reset_sync.second_stage``, which gates
``tone_out_valid``, ``tone_in_ready`` and ``chan_in_ready``. It drives the whole core's reset
through seven buffers and inverters before the port's AND gate, which take 265 ps of the 404 ps
from its clock to ``tone_out_valid``.

Hold is thinnest at FF on the channel input (3.9 ps, ``chan_in_data[36]`` into the skid buffer's
``spill_word[36]``, whose minimum input delay is zero), on the scan path from
``u_lane_1.entry_4[3]`` into ``u_work_regfile.ready[3]`` (6.2 ps), on the tone SRAM write data
(9.5 ps, against the typical SRAM model) and between registers (10.5 ps, ``cfg_length[5]`` into
``u_tone_ingress.length_q[5]``).


Ten worst setup paths at SS
---------------------------

Cells are those between the launch and capture registers, with the buffers and inverters among them
in brackets. Delay runs from the launch register's clock pin to the capture pin. The wire share is
the part of that delay spent across nets alone, since the load of a net is charged in the delay of
the cell that drives it. Clock-to-output is the launch register's own delay. Skew is the capture
register's early clock arrival less the launch register's late arrival, before the reconvergence
credit.

.. list-table:: Worst setup paths at SS, route-4, one per endpoint
   :header-rows: 1

   * - Slack (ps)
     - Launch
     - Capture
     - Cells
     - Delay (ps)
     - Wire share
     - Clock to output (ps)
     - Skew (ps)
   * - 65.6
     - ``u_lane_0.tone_2[39]``
     - ``u_lane_0.combine_iq_3[1][22]``
     - 22 (2)
     - 856.8
     - 0.7%
     - 86.0
     - -35.4
   * - 68.7
     - ``u_lane_0.tone_2[1]``
     - ``u_lane_0.combine_ii_3[0][22]``
     - 22 (3)
     - 848.1
     - 0.5%
     - 89.6
     - -39.1
   * - 69.2
     - ``u_lane_0.tone_2[1]``
     - ``u_lane_0.combine_ii_3[0][21]``
     - 22 (3)
     - 853.9
     - 0.5%
     - 89.6
     - -39.1
   * - 70.8
     - ``u_lane_0.tone_2[39]``
     - ``u_lane_0.combine_iq_3[1][19]``
     - 22 (3)
     - 850.6
     - 0.7%
     - 86.0
     - -35.7
   * - 71.8
     - ``u_lane_0.tone_2[39]``
     - ``u_lane_0.combine_iq_3[1][20]``
     - 22 (3)
     - 849.7
     - 0.8%
     - 86.0
     - -35.7
   * - 72.0
     - ``u_lane_1.scale_5[6]``
     - ``u_lane_1.llr_product_q_6[16]``
     - 21 (3)
     - 861.2
     - 0.6%
     - 81.6
     - -31.6
   * - 72.9
     - ``u_lane_0.soft_i_8[1]``
     - ``u_lane_0.rebuild_ii_9[1][18]``
     - 21 (2)
     - 859.2
     - 0.7%
     - 81.1
     - -36.6
   * - 73.2
     - ``u_lane_0.scale_5[2]``
     - ``u_lane_0.llr_product_q_6[16]``
     - 21 (2)
     - 840.0
     - 0.7%
     - 71.2
     - -43.4
   * - 73.6
     - ``u_lane_0.tone_2[1]``
     - ``u_lane_0.combine_ii_3[0][20]``
     - 21 (3)
     - 844.1
     - 0.5%
     - 89.6
     - -39.3
   * - 73.9
     - ``u_scale_unit.input_h1[2]``
     - ``u_scale_unit.square[2][21]``
     - 21 (2)
     - 857.1
     - 0.3%
     - 78.3
     - -40.7

All ten are multiplier stages: the first combine multiply of lane 0 (edge 2 to 3, six of the ten),
the LLR multiply of both lanes (edge 5 to 6), lane 0's first rebuild multiply (edge 8 to 9) and the
scale unit's channel-power square. What limits them is logic depth. Each has 21 or 22 cells and
840 to 861 ps from clock to capture pin. Only 2 or 3 of those cells are buffers or inverters, and
less than 1% of the delay is spent on the nets. The launch scan flops add 71 to 90 ps from clock to ``QN``.

Skew costs each of them 31 to 43 ps. Most of it is the derate of the constraints, 5% early on the
capture branch and 5% late on the launch branch of a tree of about 270 ps, and only about 10 ps of
that comes back as reconvergence credit. For the worst path the two branches part after the second
buffer level, because launch and capture registers sit behind different stage clock gates
(``u_lane_0.g_stage_gate[2]`` and ``[3]``). Without the derates the capture clock of that path
arrives only 9 ps before the launch clock.

For more margin we would change these, in the order of what they gain:

- Deepen the combine and LLR multiplies by one stage each. The latency plan uses 12 of the 16
  cycles the specification allows, so two stages fit, at one cycle of latency each.
- Hang the stage clock gates of one lane on a common branch of the tree, so that more of the
  launch and capture path is shared and the reconvergence credit grows towards the 27 ps lost to
  the derate.
- Launch the combine and LLR stages from stronger flops (``SDFHx3`` or ``SDFHx4`` in place of
  ``x1`` and ``x2``), which would shorten the 80 to 90 ps clock-to-output.

For the ports, a copy of the core reset synchroniser's last stage next to the north pins, driving
only the three port AND gates, would take most of the buffer chain off those paths.


Agreement with sign-off
-----------------------

The sign-off's timing tables of route-4 list the worst path of every endpoint with its start point.
The script groups those rows into the same classes and compares them with the worst endpoint paths
of its own session. Both sides count exactly 16,666 setup and 16,437 hold endpoints at every corner.
Over all classes and corners setup agrees within 15 ps, the router's timer being lower in most
classes (7.9 ps on register to register at SS, 14.8 ps on the tone SRAM write), and hold within
4 ps.

The classes that end at output ports are the exception. There the router's timer is lower by 9 to
34 ps on setup and 8 to 31 ps on hold, most at SS. It takes the early clock arrival of the port
delays' reference register for setup and the late one for hold, 254 and 291 ps at SS, and the gap
to the sign-off follows that spread. For those classes the sign-off's figure is the one of record,
and ours is the more pessimistic.

Agreement on route-5
--------------------

On route-5, ``make path-classes`` with the sign-off's output first stopped with
``ERROR path classes: tone_sram_read setup at SS has paths on one side only``. The classification
was right. What failed was the way the script compared the classes. It grouped each side's worst
path of every endpoint by that side's own class, so a class that wins at a single endpoint by a
near tie could show on one side and be missing on the other.

Route-5 made that case real. It hangs the SRAM clocks on one driver beside a tree buffer, and the
SRAM clock pins now see their clock about 18 ps earlier than on route-4 (234.1 ps against 252.5 ps
at SS, on average). The reads therefore start earlier and their worst setup slack grew from 416.5
to 445.9 ps. In the sign-off's SS table, the worst path into 54 of the 96 data pins of
``u_tone_buffer.tone_1`` now comes from the read select (``u_read_control.read_select_0``) and
into 41 from the core reset synchroniser. A tone SRAM read is the worst path of one endpoint only,
``u_tone_buffer.tone_1[78]`` at 476.7 ps, where route-4 had 30. The run that failed used the
hand-off SPEF of the router's own extraction. On it our timer found a register path 462.4 ps from
the same pin, so the class had no endpoint on our side.

The script now compares each class on the endpoints whose worst path the sign-off puts in it, and
takes our own worst slack at those same endpoints, whatever class that path falls in. Endpoints
whose worst path falls in another class on our side are listed with both slacks. It also fails
unless both timers time exactly the same endpoints. With the router's own extraction the run
now passes and lists 31, 10 and 9 such endpoints at SS, TT and FF.

The hand-off SPEF now comes from OpenROAD's extraction with the via resistances, and it is the
sign-off's own extraction, with the same content, but for the date line. On route-5 with that SPEF
both timers time the same 16,666 setup and 16,437 hold endpoints at each corner, and the classes
agree as follows (ps, our timer less the sign-off, largest over SS, TT and FF):

.. list-table:: Agreement with the sign-off's tables, route-5, mode func
   :header-rows: 1

   * - Classes
     - Setup
     - Hold
   * - register to register, scan input, input interfaces, SRAM reads, channel store write,
       crossing bounds
     - within 0.7
     - within 0.7
   * - tone SRAM write
     - -9.7 at SS, -6.6 at TT, -5.2 at FF
     - within 0.3
   * - clock-gate enables
     - -10.2 at SS, -6.6 at TT, -5.2 at FF
     - within 0.1
   * - classes ending at output ports, input to output
     - -27.1 to -7.3
     - -27.1 to -7.3

The output-port classes differ for the reason given above. Our timer takes the reference
register's early clock arrival for setup and its late one for hold. The tone SRAM write and the
clock-gate enables end at an SRAM input or a clock gate's enable rather than at a flip-flop, and
our timer is up to 10 ps lower there. We did not look for the cause. For all these classes the
sign-off's figure is the one of record.
At SS, 11 endpoints have their worst path in another class on our side, at most 15.7 ps apart
(``u_tone_ingress.head_last``, a register path at 157.4 ps here, the tone input at 173.1 ps in the
sign-off's table), and 9 at TT and 10 at FF, within 8.3 ps.


Not covered
-----------

Mode ``shift`` was not split into classes. The wire share counts net delay only, so it does not
show how much of a cell's delay is its wire load. The SRAM classes rest on typical-only models. The
comparison with sign-off is by endpoint, so a class whose worst path ends at an endpoint that a
worse path of another class also reaches is compared on that endpoint's other paths only. The
figures above are those of route-4 and will be renewed from the final layout.
