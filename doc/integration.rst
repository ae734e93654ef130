================================
Upwelling-SLIC integration notes
================================

Upwelling-SLIC is delivered to the modem as a hard macro, ``slic``, of 233.28 x 116.64 um. The
Makefile builds the hand-off views from a clean checkout (``make handoff``) and writes them under
``build/handoff/``. The block is signed off on the routed layout route-4, whose whole sign-off
ends in ``SIGNOFF PASS``, and the figures below come from that run unless they name another (see
*Upwelling-SLIC specification*, section Measured figures).


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``slic.gds``
     - layout of the routed block
   * - ``slic.lef``
     - abstract with the outline, the signal pins on M4 and M5, the ``VDD`` and ``VSS`` pins on
       M9, and an obstruction over the whole die on every layer from M1 to M9
   * - ``slic_slow.lib``, ``slic_typical.lib``, ``slic_fast.lib``
     - timing models at SS, TT and FF, in mode ``func``, each written in a session of its own
       from the routed block with its extracted parasitics
   * - ``slic.v``
     - final netlist of the routed block
   * - ``slic_slow.spef``, ``slic_typical.spef``, ``slic_fast.spef``
     - extracted parasitics of the routed block. ASAP7 has one set of extraction rules, so the
       three files carry the same parasitics.
   * - ``slic_func.sdc``, ``slic_shift.sdc``
     - the block's constraints in mode ``func`` and in mode ``shift``, as plain SDC
   * - ``slic_pin_order.txt``
     - the pin order of the north and west edges

The folder also holds ``views.sdc``, the copy of the constraints without ``set_driving_cell`` from
which the timing models were written, and the logs of the view writers and of the read-back. None
of these is a hand-off view.

Each SDC file holds one mode and reads on its own, with no variables and no other file. It is
written from the routed block with its SS parasitics, after the block's constraints have been read
as the sign-off reads them, so every value is a number. The port delays of each clock count from
its arrival at one register's clock pin (``-reference_pin``), the register nearest the mean arrival
at SS, which is named as in ``slic.v``. The reasons for the exceptions are kept, as ``-comment`` or as a
comment line above the case analysis. Before hand-off each file is read back on the routed block,
and it must give the same clocks, the same port delays and the same worst setup slack at SS,
within 1 ps, as the block's own constraints. Written out again by the timer, it must also give
exactly the lines that were written from the block's own constraints, comments aside, so that a
damaged line off the worst path is caught as well.


Placement and pins
==================

The macro is a 2:1 rectangle of 233.28 x 116.64 um (27,210 um2). Its north edge abuts the FFT,
the channel estimator and the demodulator. From west to east it carries ``tone_out_*``,
``chan_in_*`` and ``tone_in_*``, 286 pins on M5 spread evenly over the core's width at about
0.80 um pitch, each group in the port order of *Upwelling-SLIC interface* with buses in ascending
bit order. The west edge carries scan, APB, the clocks and the resets, 102 pins on M4 at about
1.10 um pitch. Each pin sits on a routing track of its layer. The pin-order file gives the exact
order on both edges, and once issued it does not change.

Signals inside the macro use M2 to M7, and M8 and M9 carry its power mesh. The abstract blocks
every layer over the whole die, so the chip cannot route over the macro.


Boundary timing
===============

The budgets below are the time outside the block, in both directions of each interface, against
the mean clock arrival at the block's port registers, with minimum delays of zero. The neighbor
must meet the same figure on its side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Outside budget
   * - ``tone_in_*``
     - ``clk``
     - 450 ps
   * - ``chan_in_*``
     - ``clk``
     - 500 ps
   * - ``tone_out_*``
     - ``clk``
     - 400 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4 ns in ``shift``, 400 ps in ``func``

The constraints assume ``BUFx2_ASAP7_75t_L`` driving each input and clock, and 4 fF on each
output. The block times ``clk`` at 1.0 ns and ``pclk`` at 10 ns in ``func``, and both at 10 ns in
``shift``. The two clocks are asynchronous, and the block synchronises the signals that cross
between them. ``rst_n`` and ``presetn`` are asynchronous at the pins and need no timing from the
chip. Inside the block their path to the synchroniser is bounded to 1 ns.

On route-4 the port registers see the clock within 19.2 ps of its mean arrival. The mean
latency at SS was last recorded on route-3, at 288 ps. The timing models carry the block's clock
latencies.


Port delays against the clock pins
==================================

The hand-off SDC counts the port delays of each clock from the clock pin of one register inside
the block (``-reference_pin``). On route-4 these are ``u_lane_1.tone_6[19]$_SDFF_PP0_/CLK`` for
``clk`` and ``u_apb_config.g_staging[3].enable$_DFFE_PP_/CLK`` for ``pclk``. A chip timer that
reads the block's netlist and SPEF finds these pins, and the port delays keep their meaning. With
the Liberty models the pins do not exist, so the chip budgets against the clock at the block's own
``clk`` and ``pclk`` pins instead. That clock reaches the reference register later by the block's
clock latency ``L``, which we take from the pin (driven by ``BUFx2_ASAP7_75t_L``, as the
constraints assume) to the reference pin, with the block's 5% on-chip variation.

The block's sign-off takes the late arrival at the reference pin for setup checks and the early
arrival for hold checks, on inputs and outputs alike. The same port delays against the clock pin
are therefore:

* input, max: the budget plus ``L`` max
* input, min: zero plus ``L`` min
* output, max: the budget less ``L`` max
* output, min: zero less ``L`` min

.. list-table:: Clock latency from the block's clock pin to the reference pin, ps, min / max
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_lane_1.tone_6[19]``
     - 248.5 / 284.4
     - 184.8 / 211.0
     - 148.7 / 169.5
   * - ``pclk``
     - ``u_apb_config.g_staging[3].enable``
     - 106.1 / 123.7
     - 78.9 / 91.7
     - 63.4 / 73.3

.. list-table:: Port delays against the block's clock pin in mode func, ps, max / min
   :header-rows: 1
   :widths: 22 22 8 16 16 16

   * - Interface
     - Ports
     - Clock
     - SS
     - TT
     - FF
   * - Tone input
     - inputs ``tone_in_*``
     - ``clk``
     - 734.4 / 248.5
     - 661.0 / 184.8
     - 619.5 / 148.7
   * - Tone input
     - ``tone_in_ready``
     - ``clk``
     - 165.6 / -248.5
     - 239.0 / -184.8
     - 280.5 / -148.7
   * - Channel input
     - inputs ``chan_in_*``
     - ``clk``
     - 784.4 / 248.5
     - 711.0 / 184.8
     - 669.5 / 148.7
   * - Channel input
     - ``chan_in_ready``
     - ``clk``
     - 215.6 / -248.5
     - 289.0 / -184.8
     - 330.5 / -148.7
   * - Tone output
     - ``tone_out_ready``
     - ``clk``
     - 684.4 / 248.5
     - 611.0 / 184.8
     - 569.5 / 148.7
   * - Tone output
     - outputs ``tone_out_*``
     - ``clk``
     - 115.6 / -248.5
     - 189.0 / -184.8
     - 230.5 / -148.7
   * - APB
     - inputs ``apb_*``
     - ``pclk``
     - 4123.7 / 106.1
     - 4091.7 / 78.9
     - 4073.3 / 63.4
   * - APB
     - outputs ``apb_*``
     - ``pclk``
     - 3876.3 / -106.1
     - 3908.3 / -78.9
     - 3926.7 / -63.4

For example, at SS the FFT's tone words must reach the ``tone_in_*`` pins no later than 734.4 ps
after the ``clk`` edge at the block's pin and must hold until 248.5 ps after it. The FFT
captures ``tone_in_ready`` with an output delay of 165.6 ps, so the block must drive it within
834.4 ps of the edge at its pin, and the min delay of -248.5 ps means that it must not change
before 248.5 ps after that edge. The figures come from route-4 and are renewed from the final
layout by ``make handoff-budgets``, which times the routed block at each corner with that
corner's SPEF.

Timers differ in which arrival they take at the reference pin. One that treats the reference pin
as the capturing clock of an output takes its early arrival for setup and its late arrival for
hold, and on route-4 it shows the block's outputs about 27 ps worse in both at SS than the
sign-off does (18 ps on the APB). The figures above follow the sign-off. The clock-to-output arcs
of the timing models carry no on-chip variation, so the chip must derate them as it derates its
own cells, or the models show the outputs about 20 ps better than they are at SS.

``make check-handoff`` times each corner's model as one cell under these figures and compares
the slack at every port with the sign-off. The models and SPEF files carry the router's
extraction, while the sign-off extracts the layout again. On route-4, wherever the sign-off's
report gives the port's path, the model's slack is at most 8.3 ps above the sign-off's and at most
18.2 ps below it, and the worst hold on ``chan_in_*`` at FF reads +6.5 ps in the model against
+4.1 ps at sign-off.

Clocks and resets
=================

Both clocks must run whenever a reset is applied and whenever configuration is committed,
because the resets are synchronised and the commit is a handshake between the domains.
``rst_n`` and ``presetn`` are active low and may be asserted and released at any time, in
mid-traffic too. Their minimum widths, the power-up sequence, the windows in edges and what each
reset alone does are given in *Upwelling-SLIC interface*, section Resets.


Streams and software
====================

The channel estimator sends one channel symbol for each tone symbol, in the same order and with
the same carrier and symbol tags, whether or not that symbol is to be cancelled. How far each
stream may run ahead of the other, and what blocks them, is given in *Upwelling-SLIC interface*,
section Flow between the streams. Software configures the block as given in the same document,
section Registers, and waits until COMMIT reads 0 after either reset before it writes the CARRIER
registers. PAIR_ERR and LEN_ERR in STATUS report streams that do not match or symbols of a wrong
length.


Power
=====

The macro has one supply pair, ``VDD`` and ``VSS``, whose pins are the vertical M9 straps, 1.6 um
wide every 10.8 um. On the sustained workload at SS the block draws 71.6 mW (route-4, whole
sign-off). The split was last recorded on route-3, which drew 71.5 mW, of which 57.8 mW in the
SRAM macros and 13.7 mW in the standard cells. The macro figure includes the 6 mW for each tone
SRAM and 2 mW for the channel store that the analysis assumes, and it rests on the SRAMs'
typical-only models, so it is an estimate.

The block holds its static IR drop within 12.6 mV, 2% of 0.63 V, on each rail at SS. On route-4
the worst drop was 3.7 mV (0.58%), with the supply fed at the M9 pin shapes. The chip's bumps and
its grid down to our pins are not modelled, and the drop there adds to ours, so the modem's own
budget for the rail must leave room for both.


Test
====

Full scan uses eight chains, with ``scan_in[i]`` and ``scan_out[i]`` as the ends of chain ``i``
and ``scan_en`` as the shift enable. Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0 to 6
     - ``clk``
     - 1,044 each
     - the input delayed by 1,044 shifts
   * - 7
     - ``pclk``
     - 439
     - the input delayed by 439 shifts, inverted

The stitch runs from each flip-flop's inverted output to the next scan input, so a chain of odd
length inverts. Each chain ends in a buffer of its own that drives its ``scan_out`` port. The
lengths are those recorded on route-3. The netlist of route-4 has the same 7,747 flip-flops, and
the scan shift check passed through all eight of its chains. The SRAMs are not scanned and lose
their contents during a shift, so both resets are applied before the block returns to functional
use.


SRAM models
===========

The SRAM macros come with typical-only timing and power models. Sign-off derates their timing by
10%. Every figure that depends on their timing or power is therefore an estimate. That covers the
slack of paths to and from the SRAMs, the arcs of the timing models that pass through them, the
macro power and with it the block's total power, and the IR drop.
