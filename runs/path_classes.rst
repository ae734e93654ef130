Timing of route-5 by path class
===============================

Sign-off gives one worst setup and one worst hold slack per corner, which says little about where
the margin sits. We split every timed path of route-5, the layout that release 1.0 hands off, by
where it starts and where it ends, and looked at the worst slack of each class. The figures come
from ``make path-classes`` on copies of route-5: its final database and DEF, the hand-off SPEF of
each corner and its sign-off output as ``CHECK_SIGNOFF``. The router's timer reads one corner per
session in mode ``func`` with propagated clocks. The run took 20 s with 4 threads and passed. Each
of the 16,666 setup and 16,437 hold endpoints has its worst path in a class, and the classes
together give the block's worst slack at each corner. Section Releases 1.1 and 1.2 gives the same
split of eco-1 and eco-2, the layouts of the two later releases.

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

.. list-table:: Worst slack in ps, route-5, mode func, router's timer
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - register to register, ``clk``
     - 79.3
     - 343.5
     - 481.4
     - 35.8
     - 25.2
     - 16.0
   * - register to register, ``pclk``
     - 9,153.3
     - 9,401.1
     - 9,540.5
     - 50.7
     - 34.5
     - 21.0
   * - register to scan input (``SI``)
     - 695.1
     - 777.6
     - 823.9
     - 30.2
     - 21.7
     - 14.0
   * - tone input to registers
     - 154.1
     - 257.3
     - 315.4
     - 39.1
     - 32.4
     - 21.3
   * - channel input to registers
     - 142.7
     - 238.5
     - 292.8
     - 42.0
     - 28.6
     - 19.9
   * - ``tone_out_ready`` to registers
     - 263.1
     - 351.0
     - 399.8
     - 49.6
     - 30.9
     - 22.8
   * - APB input to registers
     - 5,318.1
     - 5,514.1
     - 5,625.4
     - 42.4
     - 27.1
     - 17.4
   * - scan input to registers
     - 382.0
     - 436.8
     - 468.5
     - 26.6
     - 16.5
     - 13.7
   * - input to output (APB)
     - 1,453.1
     - 1,603.6
     - 1,687.2
     - 76.1
     - 51.8
     - 38.6
   * - registers to tone output
     - 192.6
     - 302.6
     - 370.1
     - 65.5
     - 35.6
     - 24.0
   * - registers to ``tone_in_ready``
     - 182.4
     - 279.8
     - 342.6
     - 176.6
     - 127.2
     - 106.7
   * - registers to ``chan_in_ready``
     - 179.2
     - 259.2
     - 311.6
     - 159.9
     - 106.9
     - 81.4
   * - registers to APB output
     - 5,276.8
     - 5,481.7
     - 5,598.2
     - 77.6
     - 50.8
     - 34.5
   * - registers to scan output
     - 389.0
     - 445.1
     - 473.4
     - 58.3
     - 35.6
     - 29.5
   * - tone SRAM read
     - 445.9
     - 515.0
     - 552.5
     - 154.9
     - 166.2
     - 174.2
   * - channel store read
     - 710.6
     - 714.7
     - 716.0
     - 133.5
     - 150.1
     - 159.1
   * - tone SRAM write
     - 289.5
     - 484.1
     - 593.1
     - 79.8
     - 38.3
     - 14.7
   * - channel store write
     - 269.7
     - 466.4
     - 576.3
     - 91.4
     - 45.7
     - 18.9
   * - clock-gate enables
     - 169.6
     - 407.0
     - 536.9
     - 89.8
     - 64.1
     - 46.8
   * - crossing bound, ``clk`` to ``pclk``
     - 877.6
     - 917.6
     - 939.2
     - no check
     - no check
     - no check
   * - crossing bound, ``pclk`` to ``clk``
     - 852.9
     - 900.4
     - 925.8
     - no check
     - no check
     - no check
   * - crossing bound, reset pins
     - 936.5
     - 955.8
     - 966.1
     - no check
     - no check
     - no check

The crossing bounds have no hold check because the constraints declare hold on them a false path.
Every other class has paths at every corner. The SRAM rows rest on the typical-only SRAM models,
so they are estimates. The output classes, the input to output class, the tone SRAM write and the
clock-gate enables are lower here than in the sign-off, for the reasons given under the agreement
below. For those the sign-off's figure is the one of record.

Setup at SS is tight only in the datapath, at 79.3 ps. Of the ports, the channel input is the
thinnest at 142.7 ps, on ``chan_in_valid`` into the enable of ``u_chan_ingress.u_spill_gate``. The
three output classes start at 179 to 193 ps. Two of them still start at the second stage of the
core reset synchroniser, ``u_core_reset_sync.second_stage``, which drives the whole core's reset
through two buffers and an inverter of fanout 15 to 30 before the port's AND gate. On
``tone_out_valid`` those three take 184 ps of the 349 ps from its clock pin to the port. The SRAM
reads keep more than 440 ps and the clock-gate enables 169.6 ps.

Hold is thinnest at FF on the scan paths. ``scan_in[4]`` into the ``SI`` pin of
``u_word_pipe.g_stage[6].stage_side[2]`` keeps 13.7 ps (13.0 ps in the sign-off, the block's worst
hold), and ``u_lane_1.tone_2[26]`` into ``u_lane_1.tone_2[27]`` keeps 14.0 ps. Then come the tone
SRAM write data (14.7 ps, ``u_tone_ingress.write_data[42]`` into ``wd_in[42]`` of ``u_tone_0``,
against the typical SRAM model) and register to register at 16.0 ps (``u_lane_1.tone_8[34]`` into
``u_lane_1.tone_9[34]``).


Changes from route-4
--------------------

Route-5 hangs the SRAM clocks on a driver of their own and adds the ECO stage, which repaired
setup to 75 ps and hold to 13 ps on the router's own extraction (*Hold at the ports and the ECO
stage (route-5)*). The figures that moved most are these, both from the router's timer on each
layout's hand-off SPEF:

.. list-table:: Worst slack in ps, mode func
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - setup SS, register to register ``clk``
     - 65.6
     - 79.3
   * - setup SS, channel input to registers
     - 180.4
     - 142.7
   * - setup SS, the three output classes
     - 130.6 to 159.7
     - 179.2 to 192.6
   * - setup SS, tone SRAM read
     - 416.5
     - 445.9
   * - hold FF, channel input to registers
     - 3.9
     - 19.9
   * - hold FF, worst class
     - 3.9 (channel input)
     - 13.7 (scan input)

On route-4 the ten worst setup paths were all multiplies, six of them the first combine multiply of
lane 0, from 65.6 ps up. On route-5 the worst of those is 84.9 ps, and the worst paths are now in
the scale unit, whose square registers see their clock before its input registers under the new
tree.

The channel input lost 37.7 ps, from three changes on its worst path that we read in one session
on each layout. The spill gate's clock arrives 19.1 ps earlier (201.0 ps against 220.1 ps, early
at SS), because the tree net above it, ``clkbuf_3_3__f_clk``, no longer carries the wires to the
SRAM clock buffers (24.1 fF against 49.0 fF). The input inverter ``_36814_`` is now an ``INVx1`` of
the standard threshold in place of an ``INVx2`` of the super-low one and takes 63.3 ps in place of
35.9 ps, and the data path as a whole is 23.6 ps slower. The port delays' reference register
arrives 4.7 ps earlier, which gives a little back.

The tone SRAM reads gained 29.4 ps because the SRAM clock pins, now on their own driver, see
their clock earlier than on route-4.


Ten worst setup paths at SS
---------------------------

These are the ten endpoints with the least setup slack in ``make path-classes``, one path each. We
read each of them again in full, with the clock paths expanded, in a session of the router's timer
on the same SS inputs. Cells are those between the launch and capture registers, with the buffers
and inverters among them in brackets. Delay runs from the launch register's clock pin to the
capture pin. The wire share is the part of that delay spent across nets alone, since the load of a
net is charged in the delay of the cell that drives it. Clock-to-output is the launch register's own
delay. Skew is the capture register's early clock arrival less the launch register's late arrival,
and the credit is the reconvergence credit that the timer gives back for the shared part of the two
clock paths.

.. list-table:: Worst setup paths at SS, route-5, one per endpoint
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Launch
     - Capture
     - Cells
     - Delay (ps)
     - Wire share
     - Clock to output (ps)
     - Skew (ps)
     - Credit (ps)
   * - 1
     - 79.3
     - ``u_scale_unit.input_h1[2]``
     - ``u_scale_unit.square[2][21]``
     - 21 (2)
     - 851.9
     - 0.3%
     - 77.7
     - -39.3
     - 25.6
   * - 2
     - 81.4
     - ``u_scale_unit.input_h1[13]``
     - ``u_scale_unit.square[3][21]``
     - 19 (1)
     - 852.3
     - 0.4%
     - 107.7
     - -37.0
     - 25.6
   * - 3
     - 84.7
     - ``u_scale_unit.input_h1[13]``
     - ``u_scale_unit.square[3][22]``
     - 20 (2)
     - 844.4
     - 0.4%
     - 107.7
     - -37.6
     - 25.6
   * - 4
     - 84.9
     - ``u_lane_0.tone_2[25]``
     - ``u_lane_0.combine_qi_3[1][22]``
     - 22 (3)
     - 837.8
     - 0.5%
     - 59.4
     - -35.0
     - 10.5
   * - 5
     - 85.1
     - ``u_scale_unit.input_h0[1]``
     - ``u_scale_unit.square[0][21]``
     - 24 (3)
     - 847.6
     - 0.3%
     - 99.1
     - -38.1
     - 25.6
   * - 6
     - 86.1
     - ``u_scale_unit.input_h0[1]``
     - ``u_scale_unit.square[0][22]``
     - 25 (4)
     - 843.2
     - 0.3%
     - 99.1
     - -38.1
     - 25.6
   * - 7
     - 87.1
     - ``u_lane_1.scale_5[2]``
     - ``u_lane_1.llr_product_q_6[11]``
     - 26 (5)
     - 851.4
     - 1.0%
     - 93.5
     - -32.1
     - 19.7
   * - 8
     - 88.7
     - ``u_scale_unit.g_divide[4].g_carry.divisor_copy[1]``
     - ``u_scale_unit.g_divide[5].g_carry.remainder[3]``
     - 20 (1)
     - 849.7
     - 0.7%
     - 93.0
     - -34.2
     - 19.5
   * - 9
     - 88.7
     - ``u_scale_unit.g_divide[4].g_carry.divisor_copy[1]``
     - ``u_scale_unit.g_divide[5].g_carry.remainder[6]``
     - 20 (1)
     - 849.4
     - 0.7%
     - 93.0
     - -34.4
     - 19.5
   * - 10
     - 88.7
     - ``u_scale_unit.g_divide[4].g_carry.divisor_copy[1]``
     - ``u_scale_unit.g_divide[5].g_carry.remainder[4]``
     - 20 (1)
     - 849.6
     - 0.7%
     - 93.0
     - -34.2
     - 19.5

The slack of path 1 adds up as 1,000 ps of period, less 30 ps of uncertainty, 25.2 ps of setup
time, 13.7 ps of skew net of the credit and the 851.9 ps of delay. Every path here is limited by
logic depth first. Each has 19 to 26 cells and 838 to 852 ps from clock to capture pin, of which at
most 1.0% is spent on the nets, so wire is no limit. None starts at an SRAM, so the SRAM's
clock-to-output limits none of them either. The derates of the constraints (5% on every cell and
net, early on one path and late on the other) cost each of them 48 to 58 ps. Timed without them,
the same ten paths keep 127.8 to 143.0 ps.

Paths 8 to 10 stand 4.4 to 4.5 ps lower here than in the sign-off, which has them at 93.1 to 93.2
ps. Gates on the divider's path have two inputs on one net (the ``AO32x1`` cells ``_55682_`` and
``_59244_`` have ``A2`` and ``A3`` tied, for example), and the router's timer counts such inputs as
switching together where the sign-off's timer does not (*Upwelling-SLIC integration notes*, section
Port delays against the clock pins). Without that allowance the three keep 93.1 to 93.2 ps in our
timer too. The sign-off's own eighth to tenth paths are three more LLR multiplies of lane 1 from
``u_lane_1.scale_5[2]``, at 89.0, 89.2 and 89.9 ps.

.. list-table:: What limits each path and what we would change
   :header-rows: 1
   :widths: 10 45 45

   * - Path
     - Limit
     - Change for more margin
   * - 1
     - Logic depth of the 12x12 square, with nine full adders in series. The input and square
       registers hang on separate clock gates below one leaf buffer, and the square registers'
       clock comes 13.7 ps early net of the credit (5.8 ps without the derates).
     - Split the square over two stages. The scale unit's entry turnaround then grows from 29 to
       30 edges, which five register-file entries still cover. Balancing the two gated branches
       would give back about 6 ps.
   * - 2, 3
     - Logic depth, and the launch flop's clock-to-output. ``input_h1[13]`` is an ``SDFHx1``
       driving 14 inputs (8.3 fF), which takes 107.7 ps.
     - As for path 1, or a stronger flop on the input bits with a high fanout. An ``SDFHx4``
       drives three loads in 59.4 ps on path 4 and 33 loads in 93.5 ps on path 7.
   * - 4
     - Logic depth of the first combine multiply, and skew. The stage gates ``[2]`` and ``[3]`` of
       lane 0 part right below ``clkbuf_1_0__f_clk``, so the credit is only 10.5 ps and the skew
       costs 24.5 ps, of which 18.2 ps is the derate on the two separate branches.
     - Hang the stage gates of one lane on a common branch of the tree. Deepening the combine
       multiply also fits, because the latency plan uses 12 of the 16 cycles allowed.
   * - 5, 6
     - Logic depth (24 and 25 cells) and a launch ``SDFHx2`` driving 15 loads (9.2 fF) in 99.1 ps.
     - As for paths 2 and 3.
   * - 7
     - Logic depth and fanout. ``u_lane_1.scale_5[2]`` drives 33 loads (25.0 fF) in 93.5 ps, and
       the ``AO21x2`` behind it drives 33 more in 66.3 ps with a 121 ps slew. The scale bit fans out
       across the partial products of the LLR multiply.
     - Keep two copies of the high scale bits, one for each half of the multiply, or deepen the
       LLR multiply by a stage.
   * - 8 to 10
     - Logic depth of two restoring steps, and two nets of fanout 18, behind an ``XOR2x2`` and an
       ``AO32x2`` at 68 and 70 ps. By their fanout they carry the two steps' quotient-bit
       decisions to the 17 remainder bits.
     - Duplicate the quotient-bit decision for each half of the remainder, so that each net drives
       nine loads.

The RTL is frozen for release 1.0, so these are for a later release. None was tried here, and the
gains named above are estimates from the figures of these paths.


Agreement with the sign-off
---------------------------

The sign-off's timing tables list the worst path of every endpoint with its start point. The
script classifies each row and compares each class on the endpoints whose worst path the sign-off
puts in it, taking our own worst slack at those same endpoints, whatever class our path falls in.
Where two classes come within a few picoseconds at one endpoint, the two timers can pick
different ones, and a class can then win an endpoint on one side only. The comparison by
endpoint keeps such a class comparable, and the run fails unless both timers time exactly the same
endpoints. That near tie is what first stopped the comparison on route-5, at the tone SRAM read,
which since route-5's earlier SRAM clock is the worst path of a single endpoint
(``u_tone_buffer.tone_1[78]``, 476.7 ps in the sign-off's SS table).

Both timers time the same 16,666 setup and 16,437 hold endpoints at each corner, and the classes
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

The tone SRAM write and the clock-gate enables differ for the same reason as paths 8 to 10 above.
We ran the three corners once more without the router's allowance for inputs that share a net,
outside ``make path-classes``. Both classes then agree within 0.2 ps, every class but those ending
at output ports agrees within 0.7 ps, and the ten worst paths at SS are the sign-off's own ten. The
endpoints whose worst path falls in another class on our side drop from 11, 9 and 10 at SS, TT and
FF (at most 15.7 ps apart, ``u_tone_ingress.head_last``) to none, none and one (0.2 ps apart).

The output classes differ because our timer takes the port delays' reference register at its
early clock arrival for setup and at its late one for hold, less the credit. On ``tone_out_valid``
at SS that reference, ``u_tone_ingress.length_q[1]``, arrives at 248.9 ps early and 286.6 ps late,
with 10.5 ps of credit, which is the 27.1 ps between the two timers. The input to output class
carries both this and the allowance above.


Releases 1.1 and 1.2
--------------------

Release 1.1 hands off eco-1, which adds the CLIP logic and the spare cells to route-5 by an
engineering change and moves no cell of route-5. Release 1.2 hands off eco-2, which wires the STALL
bit from eleven of eco-1's spare cells in metal alone and adds, removes, resizes or moves no cell.
The release 1.2 run (``make signoff`` on eco-2) ran ``make path-classes`` on eco-2 with the hand-off
SPEF of each corner and that run's sign-off tables, and it passed, as the release 1.1 run did on
eco-1. It times 16,680 setup and 16,449 hold endpoints at each corner, six and five more than on
eco-1, which are the data and scan inputs of the three spare flip-flops taken into use (the new
crossing into ``status_snapshot[19]`` has no hold check), and both timers time the same endpoints.

.. list-table:: Worst slack in ps, eco-1 / eco-2, mode func, router's timer
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - register to register, ``clk``
     - 79.3 / 79.3
     - 343.5 / 343.5
     - 481.4 / 481.4
     - 36.1 / 36.1
     - 25.4 / 25.4
     - 15.9 / 15.9
   * - register to register, ``pclk``
     - 9,132.1 / 9,120.8
     - 9,386.3 / 9,378.4
     - 9,529.3 / 9,522.7
     - 50.7 / 50.7
     - 34.5 / 34.5
     - 21.0 / 21.0
   * - register to scan input (``SI``)
     - 695.1 / 695.1
     - 777.6 / 777.6
     - 823.9 / 823.9
     - 30.3 / 30.3
     - 21.7 / 21.7
     - 14.0 / 14.0
   * - tone input to registers
     - 152.9 / 153.8
     - 258.0 / 257.0
     - 314.8 / 315.0
     - 38.7 / 39.6
     - 33.7 / 32.6
     - 21.2 / 21.4
   * - channel input to registers
     - 142.0 / 142.9
     - 239.6 / 238.5
     - 292.5 / 292.7
     - 41.6 / 42.5
     - 29.9 / 28.8
     - 19.7 / 19.9
   * - ``tone_out_ready`` to registers
     - 262.7 / 251.2
     - 352.3 / 343.3
     - 399.7 / 394.1
     - 49.1 / 31.2
     - 32.0 / 18.9
     - 22.6 / 12.3
   * - APB input to registers
     - 5,316.0 / 5,314.5
     - 5,512.7 / 5,512.1
     - 5,624.3 / 5,623.8
     - 42.3 / 42.5
     - 27.0 / 27.5
     - 17.3 / 17.5
   * - scan input to registers
     - 387.1 / 388.2
     - 441.3 / 440.4
     - 470.4 / 470.8
     - 26.1 / 27.0
     - 17.7 / 16.7
     - 13.5 / 13.7
   * - input to output (APB)
     - 1,445.9 / 1,444.1
     - 1,597.8 / 1,596.4
     - 1,682.1 / 1,680.1
     - 82.2 / 85.2
     - 56.0 / 58.7
     - 41.3 / 43.2
   * - registers to tone output
     - 192.2 / 193.1
     - 304.0 / 309.4
     - 365.0 / 365.2
     - 57.3 / 58.1
     - 42.8 / 35.9
     - 28.4 / 28.6
   * - registers to ``tone_in_ready``
     - 181.3 / 182.2
     - 280.6 / 286.0
     - 337.0 / 337.2
     - 176.8 / 177.7
     - 128.9 / 134.3
     - 101.8 / 102.0
   * - registers to ``chan_in_ready``
     - 174.5 / 175.4
     - 257.5 / 263.0
     - 304.0 / 304.2
     - 163.5 / 164.4
     - 111.0 / 116.4
     - 78.3 / 78.5
   * - registers to APB output
     - 5,255.2 / 5,245.3
     - 5,466.7 / 5,459.7
     - 5,586.7 / 5,580.5
     - 78.2 / 79.5
     - 51.0 / 52.4
     - 34.5 / 35.5
   * - registers to scan output
     - 388.4 / 389.3
     - 443.4 / 442.3
     - 474.0 / 474.2
     - 57.8 / 58.6
     - 36.8 / 42.3
     - 24.3 / 24.5
   * - tone SRAM read
     - 445.9 / 445.9
     - 515.0 / 515.0
     - 552.5 / 552.5
     - 154.9 / 154.9
     - 166.2 / 166.2
     - 174.2 / 174.2
   * - channel store read
     - 710.6 / 710.6
     - 714.7 / 714.7
     - 716.0 / 716.0
     - 133.5 / 133.5
     - 150.0 / 150.0
     - 159.1 / 159.1
   * - tone SRAM write
     - 289.5 / 289.5
     - 484.1 / 484.1
     - 593.1 / 593.1
     - 79.8 / 79.8
     - 38.3 / 38.3
     - 14.7 / 14.7
   * - channel store write
     - 269.5 / 269.5
     - 466.3 / 466.3
     - 576.3 / 576.3
     - 91.4 / 91.4
     - 45.7 / 45.7
     - 19.1 / 19.1
   * - clock-gate enables
     - 169.6 / 169.6
     - 407.0 / 407.0
     - 536.9 / 536.9
     - 89.8 / 89.8
     - 64.1 / 64.1
     - 46.8 / 46.8
   * - crossing bound, ``clk`` to ``pclk``
     - 841.0 / 839.4
     - 893.6 / 892.2
     - 921.7 / 920.7
     - no check
     - no check
     - no check
   * - crossing bound, ``pclk`` to ``clk``
     - 852.9 / 852.6
     - 900.4 / 900.2
     - 925.8 / 925.7
     - no check
     - no check
     - no check
   * - crossing bound, reset pins
     - 936.2 / 936.1
     - 955.6 / 955.5
     - 965.9 / 965.9
     - no check
     - no check
     - no check

Against route-5, eco-1 moved twelve of the 22 classes by 1.3 ps or less. Its larger moves came from
the CLIP change. The crossing bound from ``clk`` to ``pclk`` came to end at
``status_snapshot[18]``, whose data come from the new ``status_hold[18]`` through one inverter, and
lost 36.6 ps at SS (the same path set the sign-off's setup slack in mode ``shift``, 841.0 ps at SS).
The CLIP read term loads the output of ``u_apb_reset_sync.second_stage``, where the worst setup
paths of register to register ``pclk`` and registers to APB output start. Both lost about 21 ps at
SS, which we put down to that load. The lanes' clip paths set none of the worst figures. In eco-1's
sign-off they met setup by 231.2 ps (lane 1) and 288.5 ps (lane 0) at SS, and hold by 42.2 and
43.2 ps at FF.

On eco-2, 14 of the 22 classes moved by 1.6 ps or less, seven of them not at all, among them
register to register ``clk``, the SRAM classes and the clock-gate enables. The worst setup stays at
79.3 ps at SS on the same path, and the ten worst setup paths at SS are still route-5's ten, within
0.1 ps of slack and delay. The worst hold is now 12.3 ps at FF on a new path, from
``tone_out_ready`` into the stall flag (``spare_egress_flop_2``), where eco-1 had 13.5 ps on
``scan_in[4]`` into ``u_word_pipe.g_stage[6].stage_side[2]`` (13.7 ps on eco-2). The larger moves
are these:

- ``tone_out_ready`` to registers lost up to 17.9 ps. Its hold now ends at the stall flag's data
  input, through the OR2 that forms ``head_load`` (``_36695_``) and the flag's AOI21, with 31.2,
  18.9 and 12.3 ps at SS, TT and FF (29.8, 19.8 and 12.3 ps in the sign-off). Its setup stays on
  ``u_tone_egress.wait_count[1]`` and lost 11.5 ps at SS. ``head_load`` lies in that path's input
  cone and gained the AOI21 as a load, and we take that to be the cause, but the path was not
  compared cell by cell with eco-1's. The stall flag itself meets setup by 403.8 ps at SS in the
  sign-off, from ``tone_out_ready``.
- Register to register ``pclk`` and registers to APB output lost 11.3 and 9.9 ps at SS, 7.9 and
  7.0 ps at TT and 6.6 and 6.2 ps at FF. Both worst paths start at
  ``u_apb_reset_sync.second_stage``, whose output net ``_07384_`` now also drives the STALL read
  term's NOR3 (``spare_apb_nor3_1``). As on eco-1, we take the new load to be the cause, and the
  paths were not compared one by one. Both classes keep more than 5 ns.
- Input to output now has its worst setup path on the STALL read, ``apb_addr[3]`` to
  ``apb_rdata[3]``, 1,444.1 ps at SS (1,472.3 ps in the sign-off). It runs through release 1.1's
  read mux of bit 3 and the spare OR2 ahead of the output buffer. Its hold rose by up to 3.0 ps.
- The other output classes moved by up to 6.9 ps (registers to tone output, hold at TT), by more
  than 0.9 ps only at TT, while the sign-off's slack at the same ports moved by at most 1.3 ps at
  SS and FF (*Upwelling-SLIC integration notes*, section Slack at the ports). Our timer takes the
  reference register's early arrival for setup and its late one for hold, and the reference
  register is picked again on each layout, so these classes mostly follow that pick. Their gap to
  the sign-off is -28.2 to -7.5 ps on eco-2, against -28.3 to -7.6 ps on eco-1.
- The three flip-flops joined the chains, so six scan links are new. In the sign-off's tables they
  keep at least 20.2 ps of hold at FF (``spare_apb_flop_0`` into ``status_hold[18]``), and register
  to scan input stays at 14.0 ps, on ``u_lane_1.tone_2[26]`` into ``u_lane_1.tone_2[27]``. The new
  crossing from ``status_hold[19]`` into ``status_snapshot[19]`` keeps 879.6 ps of setup at SS
  against the bound of 1 ns, and the class stays on ``status_hold[18]`` at 839.4 ps.

Against the sign-off's tables of the same run, the classes agree as on eco-1. Register to register,
scan input, the input interfaces, the SRAM reads, the channel store write and the crossing bounds
agree within 1.4 ps (1.0 ps on eco-1), and the tone SRAM write and the clock-gate enables differ by
-9.7 and -10.2 ps at setup at SS, as before. The endpoints whose worst path falls in another class
on our side are 12, 7 and 9 at SS, TT and FF, at most 13.6 ps apart (11, 8 and 9, at most 14.1 ps
apart, on eco-1).


Not covered
-----------

Mode ``shift`` was not split into classes. The wire share counts net delay only, so it does not
show how much of a cell's delay is its wire load. The SRAM classes rest on typical-only models. A
class whose worst path ends at an endpoint that a worse path of another class also reaches is
compared on that endpoint's other paths only. The full path reads, the session without the derates
and the session without the allowance for shared inputs were made by hand in the router's timer on
the same copies, not by a project script, and the causes of the channel input's loss rest on one
read of that path on each layout. The changes proposed for the ten worst paths were not tried. The
causes given for the moves of eco-1 and eco-2 rest on the loads of the nets named, not on paths
compared one by one.
