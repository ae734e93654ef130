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
     - final netlist of the routed block, without the fill, decap and tap cells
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

The parasitics are extracted once from the routed layout, with the same rules and via resistances
as the sign-off uses. On route-5 the SPEF equals the sign-off's own extraction line for line, apart
from its date. A net with one terminal has no wire, so the SPEF leaves it out. On route-5 these are
the ten inputs that nothing reads (``apb_addr[1:0]``, ``apb_wdata[15:12]`` and
``apb_wdata[31:28]``) and 222 single-pin wires inside the block. The SPEF's name map also lists the
70,534 fill, decap and tap cells of the layout, which no D_NET refers to and the netlist leaves out.

Checks of the views
-------------------

``make check-handoff`` reads the views as the chip will and compares them with the design's own
files, the routed layout and the sign-off. ``make signoff`` runs it after the views are written.
Every part runs, and any failure fails the target.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Views
     - What is checked
   * - ``slic.lef``, ``slic_pin_order.txt``
     - The outline and class of the macro. One pin for each port of ``slic.v``, with its
       direction. ``VDD`` and ``VSS`` on M9 only. Each pin on the edge and layer that the
       pin-order file gives, in its order. The obstruction over the die on M1 to M9. The
       pin-order file equals the design's own.
   * - ``slic.v`` and each SPEF
     - The design name. A D_NET for every net of the netlist that has a wire, and none for any
       other net. Every name of the name map is a net or instance of the netlist or a fill, decap
       or tap cell of the routed layout. Parasitics for every instance, with the netlist's cell.
       Every port, with its direction.
   * - ``slic_func.sdc``, ``slic_shift.sdc``
     - The read-back logged by ``make handoff``, as described above.
   * - ``slic_slow.lib``, ``slic_typical.lib``, ``slic_fast.lib``
     - Each model reads without a dropped group or attribute, has ``clk`` and ``pclk`` as clock
       inputs, and gives the worst setup and hold slack of every port within the tolerance of
       the sign-off's (section Port delays against the clock pins).

The checks leave some things out. The GDS is not read, so nothing compares it with the abstract
or the layout. The SPEF is checked by its names, and its values only through the slack of the
routed block and the models. The models are compared in mode ``func`` alone, and by the worst
slack of each port, not arc by arc, so their pin capacitances, transition and capacitance limits
and clock-pin latencies are not checked on their own. Where the sign-off lists no path that starts
at an input, the model is compared with the routed block only. At setup on route-5 that holds for
35 APB inputs, because the sign-off reports the paths into the staging registers from
``apb_addr[4]``. Both count the port delays from the same clock arrivals, so an error in those
arrivals cannot show there. The arrival step therefore fails if a clock reaches its reference pin
no later than the block's clock pin.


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
the block (``-reference_pin``). On route-5 these are ``u_tone_ingress.length_q[1]$_DFF_P_/CLK``
for ``clk`` and ``u_apb_config.u_config_commit.committed_mask[74]$_DFF_P_/CLK`` for ``pclk``. A
chip timer that reads the block's netlist and SPEF finds these pins, and the port delays keep their
meaning. With the Liberty models the pins do not exist, so the chip budgets against the clock at the block's own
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

.. list-table:: Clock latency from the block's clock pin to the reference pin on route-5, ps, min / max
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_tone_ingress.length_q[1]``
     - 243.7 / 280.3
     - 180.4 / 206.8
     - 144.5 / 165.1
   * - ``pclk``
     - ``u_apb_config.u_config_commit.committed_mask[74]``
     - 104.5 / 122.6
     - 77.8 / 90.8
     - 62.9 / 72.9

.. list-table:: Port delays against the block's clock pin in mode func on route-5, ps, max / min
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
     - 730.3 / 243.7
     - 656.8 / 180.4
     - 615.1 / 144.5
   * - Tone input
     - ``tone_in_ready``
     - ``clk``
     - 169.7 / -243.7
     - 243.2 / -180.4
     - 284.9 / -144.5
   * - Channel input
     - inputs ``chan_in_*``
     - ``clk``
     - 780.3 / 243.7
     - 706.8 / 180.4
     - 665.1 / 144.5
   * - Channel input
     - ``chan_in_ready``
     - ``clk``
     - 219.7 / -243.7
     - 293.2 / -180.4
     - 334.9 / -144.5
   * - Tone output
     - ``tone_out_ready``
     - ``clk``
     - 680.3 / 243.7
     - 606.8 / 180.4
     - 565.1 / 144.5
   * - Tone output
     - outputs ``tone_out_*``
     - ``clk``
     - 119.7 / -243.7
     - 193.2 / -180.4
     - 234.9 / -144.5
   * - APB
     - inputs ``apb_*``
     - ``pclk``
     - 4122.6 / 104.5
     - 4090.8 / 77.8
     - 4072.9 / 62.9
   * - APB
     - outputs ``apb_*``
     - ``pclk``
     - 3877.4 / -104.5
     - 3909.2 / -77.8
     - 3927.1 / -62.9

For example, at SS the FFT's tone words must reach the ``tone_in_*`` pins no later than 730.3 ps
after the ``clk`` edge at the block's pin and must hold until 243.7 ps after it. The FFT
captures ``tone_in_ready`` with an output delay of 169.7 ps, so the block must drive it within
830.3 ps of the edge at its pin, and the min delay of -243.7 ps means that it must not change
before 243.7 ps after that edge. The figures come from route-5 and are renewed from the final
layout by ``make handoff-budgets``, which times the routed block at each corner with the hand-off
SPEF. Each arrival at a reference pin is read from a path in that clock's own group, because the
register's worst path can be a crossing into the other clock. Such a path is bounded with
``set_max_delay -ignore_clock_latency`` and counts no clock latency at all.

Timers differ in which arrival they take at the reference pin. One that treats the reference pin
as the capturing clock of an output takes its early arrival for setup and its late arrival for
hold, and on route-5 it shows the block's outputs about 27 ps worse in both at SS than the
sign-off does (19 ps on the APB). The figures above follow the sign-off. The clock-to-output arcs
of the timing models carry no on-chip variation, so the chip must derate them as it derates its
own cells, or the models show the outputs about 20 ps better than they are at SS.

``make check-handoff`` times each corner's model as one cell under these figures and compares
the slack at every port with the sign-off. The routed block is timed the same way, with the
port delays counted from the clock's source, and stands in where the sign-off lists another
start point for an input. The SPEF is the sign-off's own extraction. On route-5, wherever the
sign-off reports a port's own path, the routed block agrees with it within 0.4 ps at SS and 1.5 ps
at TT and FF, but for two larger differences, which are both understood. The small spread at TT and
FF comes from the sign-off, which picks the reference registers again at each corner, while the
hand-off SDC keeps those of SS.

* The router's timer, which writes the models, counts the inputs of a gate that carry one signal
  as switching together, and OpenROAD's timer, which the sign-off runs, does not. On
  ``apb_rdata[8]`` at SS, with the same SPEF and constraints, the ``OA332x1`` gate on the path
  takes 71.7 ps in the router's timer and 62.6 ps in OpenROAD's, and 8.7 ps of the difference
  before derating is that allowance. The models are therefore up to 9.7 ps lower than the
  sign-off at such ports, in setup and in hold.
* A Liberty pin carries its net as one lumped load. On the longest input wires
  (``tone_in_carrier[1:0]``, ``scan_in[5]`` and ``chan_in_data[2]``) the driving cell charges
  that load more slowly than the real wire, whose resistance hides part of it, so the model sees
  the input up to 9.3 ps later than the routed block does. That makes the model's setup lower and
  its hold higher than the sign-off's.

On route-5 the models lay between 0.5 ps above and 11.7 ps below the sign-off's slack at setup,
and between 9.5 ps above and 9.2 ps below it at hold. The check allows setup to exceed the
sign-off by 3 ps and fall short by 12 ps, and hold to differ by 10 ps either way. A model above
the sign-off would hide a miss from the chip, so the chip should keep 10 ps of hold margin at the
``tone_in_*``, ``chan_in_*`` and ``scan_in`` pins where it times the block with the models, or
time it with the netlist and SPEF.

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
