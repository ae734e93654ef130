================================
Upwelling-SLIC integration notes
================================

Upwelling-SLIC is delivered to the modem as a flat hard macro, ``slic``, of 233.28 x 116.64 um.
It takes tones from the FFT and the interferer channel from the channel estimator on the north
edge, sends the cleaned tones to the demodulator on the same edge, and is configured over APB from
the west edge. Release 1.1 is eco-1, the routed layout of release 1.0 (route-5) with one
engineering change, which adds the CLIP status bit and a set of spare cells in free sites and leaves
every cell of release 1.0 where it was. ``make signoff`` of release 1.1 in a clean clone (the
release 1.1 run) ends in ``SIGNOFF PASS``, with 29 checks passed and five not applicable, and every
one of the project's own checks passes on the same layout (section Runs behind these notes). Every
figure below for release 1.1 comes from that run, either from its sign-off or from the project's own
reports, and says which. The figures given beside them for release 1.0 come from the same reports on
route-5. The Makefile builds the hand-off views from a clean checkout (``make handoff``) and writes
them under ``build/handoff/``. The design itself is described in *Upwelling-SLIC specification*, and
what is seen at the ports and registers in *Upwelling-SLIC interface*.


Changes from release 1.0
========================

Release 1.1 adds one status flag. The chip connects to the same macro as before. The sign-off's
frozen check compared the layout with release 1.0's and found no change to the ports, the placement
of release 1.0's cells, the pins, the pin order or the outline. The change adds 620 cells and moves,
removes or resizes none.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 1.1 against release 1.0
   * - register map
     - STATUS bit 2 is CLIP, set when the subtract's 12-bit clamp acts on a sample of a tone that
       leaves cancelled. It is sticky, only a core reset clears it, and it reaches STATUS in the
       same snapshot as PAIR_ERR and LEN_ERR (*Upwelling-SLIC interface*, sections Registers and
       Clipping). The bit read as 0 in release 1.0, so software that ignores it sees no change.
   * - logic
     - 211 cells, which make a clamp detector for each sample of both lanes, a sticky flag in each
       lane behind its stage 11 clock gate, bit 18 of the status hold register and of the status
       snapshot, and the read term on ``apb_rdata[2]``
   * - spare cells
     - 331 spare cells and 78 tie cells (47.9 um2) in 12 clusters over the logic region and the
       north strip, with every input tied and every output open. 29 of them are scan flip-flops,
       which are on no chain.
   * - views
     - Every view is written again from the new layout. The netlist, the SPEF and the GDS gain
       the CLIP logic and the spare and tie cells. The abstract has the outline, pins, supply
       straps and obstruction of release 1.0. The hand-off SDC counts the port delays from other
       reference registers (section Port delays against the clock pins).
   * - scan
     - Chains 2, 5 and 6 grow from 1,044 to 1,045 flip-flops and now invert, and chain 7 grows
       from 439 to 440 and no longer inverts (section Test).
   * - timing
     - The worst setup slack stays at +79.4 ps at SS, and the worst hold slack at FF rises from
       +13.0 to +13.4 ps. The port windows move by at most 2.4 ps (``clk`` at FF), and the slack at
       the ports by at most 4.9 ps (sections Port delays against the clock pins and Slack at the
       ports).
   * - power
     - 71.67 mW at SS on the sustained workload, 0.08 mW more than in release 1.0 (section Power)

The outline, the signal and supply pins and their order, the port budgets, the clocks, the resets
and their power-up sequence, and the scan ports and shift mode are the same as in release 1.0.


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
     - final netlist of the routed block, with the spare and tie cells and without the fill,
       decap and tap cells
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
at SS, which is named as in ``slic.v``. The reasons for the exceptions are kept, as ``-comment`` or
as a comment line above the case analysis. Before hand-off each file is read back on the routed
block, and it must give the same clocks, the same port delays and the same worst setup slack at SS,
within 1 ps, as the block's own constraints. Written out again by the timer, it must also give
exactly the lines that were written from the block's own constraints, comments aside, so that a
damaged line off the worst path is caught as well.

The parasitics are extracted once from the routed layout, with the same rules and via resistances
as the sign-off uses. On release 1.1 the SPEF equals the sign-off's own extraction line for line,
apart from its date. A net with one terminal has no wire, so the SPEF leaves it out. These are the
ten inputs that nothing reads (``apb_addr[1:0]``, ``apb_wdata[15:12]`` and ``apb_wdata[31:28]``)
and 222 single-pin wires inside the block, the same as in release 1.0. The outputs of the spare
cells are open and have no net at all. The SPEF's name map also lists the 70,674 fill, decap and
tap cells of the layout (70,534 in release 1.0), which no D_NET refers to and the netlist leaves
out.

Checks of the views
-------------------

``make check-handoff`` reads the views as the chip will and compares them with the design's own
files, the routed layout and the sign-off. ``make signoff`` runs it after the views are written.
Every part runs, and any failure fails the target. On the views of release 1.1 every item passes,
as it did on release 1.0.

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

The checks leave some things out. The GDS is not read, so nothing compares it with the abstract or
the layout. The SPEF is checked by its names, and its values only through the slack of the routed
block and the models. The models are compared in mode ``func`` alone, and by the worst slack of each
port, not arc by arc, so their pin capacitances, transition and capacitance limits and clock-pin
latencies are not checked on their own. Where the sign-off lists no path that starts at an input,
the model is compared with the routed block only. At setup on release 1.1, as on release 1.0, that
holds for 35 APB inputs, because the sign-off reports the paths into the staging registers from
``apb_addr[4]``. Both count the port delays from the same clock arrivals, so an error in those
arrivals cannot show there. The arrival step therefore fails if a clock reaches its reference pin no
later than the block's clock pin.


Outline and pins
================

The macro is a 2:1 rectangle of 233.28 x 116.64 um (27,210 um2), with its origin at the south-west
corner. Its north edge abuts the FFT, the channel estimator and the demodulator. The west edge
carries scan, APB, the clocks and the resets. The east and south edges have no pins. The table
lists the groups from west to east on the north edge and from south to north on the west edge. Each
pin is a shape of 0.024 x 0.4 um on a routing track, reaching 0.4 um into the die, and the
pin-order file gives the exact order on both edges. Once issued that order does not change, because
the neighbors' own pins follow it.

.. list-table:: Signal pins of ``slic.lef`` on release 1.1, the same as on release 1.0
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Group
     - Edge
     - Layer
     - Pins
     - Span along the edge
   * - ``tone_out_*``
     - north
     - M5
     - 106
     - x = 2.544 to 86.592 um
   * - ``chan_in_*``
     - north
     - M5
     - 74
     - x = 87.408 to 145.824 um
   * - ``tone_in_*``
     - north
     - M5
     - 106
     - x = 146.640 to 230.688 um
   * - ``scan_out``, ``scan_in``, ``scan_en``
     - west
     - M4
     - 17
     - y = 2.688 to 20.304 um
   * - ``apb_slverr``, ``apb_ready``, ``apb_rdata``
     - west
     - M4
     - 34
     - y = 21.408 to 57.744 um
   * - ``rst_n``, ``clk``, ``presetn``, ``pclk``
     - west
     - M4
     - 4
     - y = 58.848 to 62.160 um
   * - ``apb_wdata``, ``apb_write``, ``apb_enable``, ``apb_sel``, ``apb_addr``
     - west
     - M4
     - 47
     - y = 63.216 to 113.904 um

The 286 north pins sit at a pitch of about 0.80 um and the 102 west pins at about 1.10 um. Within
each stream group the order is that of *Upwelling-SLIC interface*, section Ports, with buses in
ascending bit order. ``VDD`` and ``VSS`` are pins on M9 (section Power grid connection).

Signals inside the macro use M2 to M7, and M8 and M9 carry its power mesh. The abstract blocks
every layer from M1 to M9 over the whole die, so the chip cannot route over the macro on those
layers.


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
     - Outside budget in ``func``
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
     - 400 ps

The block times ``clk`` at 1.0 ns and ``pclk`` at 10 ns in ``func``, and both at 10 ns in
``shift``, where every stream and scan port on ``clk`` gets 4 ns. The constraints assume
``BUFx2_ASAP7_75t_L`` driving each input and clock, and 4 fF on each output. The two clocks are
asynchronous, and the block synchronises the signals that cross between them. ``rst_n`` and
``presetn`` are asynchronous at the pins and need no timing from the chip. Inside the block their
path to the synchroniser is bounded to 1 ns.

Note that ``apb_rdata`` also depends on ``apb_addr`` and ``apb_write`` within the cycle, so a read
of the chip's APB master passes through the block from its input budget into its output budget.
The release 1.1 sign-off gives this path (``apb_addr[4]`` to ``apb_rdata[1]``) 1.47 ns of setup
slack at SS between the two 4 ns budgets (1.48 ns in release 1.0), and it sets the worst setup
slack of the APB outputs. The STATUS read term of CLIP sits on ``apb_rdata[2]``, whose worst path
at SS (from ``apb_addr[3]``) keeps 1.50 ns.

Port delays against the clock pins
----------------------------------

The hand-off SDC counts the port delays of each clock from the clock pin of one register inside the
block (``-reference_pin``). On release 1.1 these are ``u_lane_0.combine_ii_3[0][7]$_SDFF_PP0_/CLK``
for ``clk`` and ``u_apb_config.u_config_commit.committed_mask[28]$_DFF_P_/CLK`` for ``pclk``.
Release 1.0 had ``u_tone_ingress.length_q[1]`` and ``committed_mask[74]``, because the register
nearest the mean arrival is picked again on every layout. A chip timer that reads the block's
netlist and SPEF finds these pins, and the port delays keep their meaning. With the Liberty models
the pins do not exist, so the chip budgets against the clock at the block's own ``clk`` and ``pclk``
pins instead. That clock reaches the reference register later by the block's clock latency ``L``,
which we take from the pin (driven by ``BUFx2_ASAP7_75t_L``, as the constraints assume) to the
reference pin, with the block's 5% on-chip variation.

The block's sign-off takes the late arrival at the reference pin for setup checks and the early
arrival for hold checks, on inputs and outputs alike. The same port delays against the clock pin
are therefore:

* input, max: the budget plus ``L`` max
* input, min: zero plus ``L`` min
* output, max: the budget less ``L`` max
* output, min: zero less ``L`` min

.. list-table:: Clock latency from the block's clock pin to the reference pin, ps, min / max
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Clock
     - Release
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - 1.1
     - ``u_lane_0.combine_ii_3[0][7]``
     - 243.3 / 280.8
     - 181.2 / 208.5
     - 145.9 / 167.5
   * - ``clk``
     - 1.0
     - ``u_tone_ingress.length_q[1]``
     - 243.7 / 280.3
     - 180.4 / 206.8
     - 144.5 / 165.1
   * - ``pclk``
     - 1.1
     - ``u_apb_config.u_config_commit.committed_mask[28]``
     - 104.5 / 122.7
     - 77.9 / 91.1
     - 63.1 / 73.3
   * - ``pclk``
     - 1.0
     - ``u_apb_config.u_config_commit.committed_mask[74]``
     - 104.5 / 122.6
     - 77.8 / 90.8
     - 62.9 / 72.9

.. list-table:: Port delays against the block's clock pin in mode func on release 1.1, ps, max / min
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
     - 730.8 / 243.3
     - 658.5 / 181.2
     - 617.5 / 145.9
   * - Tone input
     - ``tone_in_ready``
     - ``clk``
     - 169.2 / -243.3
     - 241.5 / -181.2
     - 282.5 / -145.9
   * - Channel input
     - inputs ``chan_in_*``
     - ``clk``
     - 780.8 / 243.3
     - 708.5 / 181.2
     - 667.5 / 145.9
   * - Channel input
     - ``chan_in_ready``
     - ``clk``
     - 219.2 / -243.3
     - 291.5 / -181.2
     - 332.5 / -145.9
   * - Tone output
     - ``tone_out_ready``
     - ``clk``
     - 680.8 / 243.3
     - 608.5 / 181.2
     - 567.5 / 145.9
   * - Tone output
     - outputs ``tone_out_*``
     - ``clk``
     - 119.2 / -243.3
     - 191.5 / -181.2
     - 232.5 / -145.9
   * - APB
     - inputs ``apb_*``
     - ``pclk``
     - 4122.7 / 104.5
     - 4091.1 / 77.9
     - 4073.3 / 63.1
   * - APB
     - outputs ``apb_*``
     - ``pclk``
     - 3877.3 / -104.5
     - 3908.9 / -77.9
     - 3926.7 / -63.1

For example, at SS the FFT's tone words must reach the ``tone_in_*`` pins no later than 730.8 ps
after the ``clk`` edge at the block's pin and must hold until 243.3 ps after it. The FFT
captures ``tone_in_ready`` with an output delay of 169.2 ps, so the block must drive it within
830.8 ps of the edge at its pin, and the min delay of -243.3 ps means that it must not change
before 243.3 ps after that edge. The scan ports follow the same rule with their own budgets.
In ``func`` the ``clk`` scan inputs and ``scan_en`` have the figures of ``tone_out_ready`` and the
``clk`` scan outputs those of ``tone_out_*``, and ``scan_in[7]`` and ``scan_out[7]`` have those of
APB. In ``shift`` the 4 ns budget takes the place of the ``func`` budget, with the same ``L``.

Against release 1.0 every figure moves with ``L`` alone, by at most 0.5 ps at SS, 1.7 ps at TT
and 2.4 ps at FF. The largest change is on ``clk`` at FF, where the inputs must hold 1.4 ps longer
and the outputs arrive up to 2.4 ps later than in release 1.0, so the chip should time its side
again against these figures.

The figures are renewed from the final layout by ``make handoff-budgets``, which times the routed
block at each corner with the hand-off SPEF. Those above come from its run on the release 1.1 views.
Each arrival at a reference pin is read from a path in that clock's own group, because the
register's worst path can be a crossing into the other clock. Such a path is bounded with
``set_max_delay -ignore_clock_latency`` and counts no clock latency at all.

Timers differ in which arrival they take at the reference pin. One that treats the reference pin
as the capturing clock of an output takes its early arrival for setup and its late arrival for
hold, and on release 1.1 it shows the block's outputs about 28 ps worse in both at SS than the
sign-off does (14 ps on the APB), from the project's path-class report of the release 1.1 run. The
figures above follow the sign-off. The clock-to-output arcs of the timing models carry no on-chip
variation, so the chip must derate them as it derates its own cells, or the models show the outputs
about 20 ps better than they are at SS (measured on route-5 and not again on release 1.1).

``make check-handoff`` times each corner's model as one cell under these figures and compares
the slack at every port with the sign-off. The routed block is timed the same way, with the
port delays counted from the clock's source, and stands in where the sign-off lists another
start point for an input. The SPEF is the sign-off's own extraction. On release 1.1 the routed
block agrees with the sign-off within 0.8 ps at SS and 2.8 ps at TT and FF, apart from a few ports
with the larger differences below. The spread at TT and FF comes from the sign-off, which picks the
reference registers again at each corner, while the hand-off SDC keeps those of SS. The larger
differences are understood:

* The router's timer, which writes the models, counts the inputs of a gate that carry one signal
  as switching together, and OpenROAD's timer, which the sign-off runs, does not. On route-5 the
  ``OA332x1`` gate on the path to ``apb_rdata[8]`` at SS took 71.7 ps in the router's timer and
  62.6 ps in OpenROAD's, with the same SPEF and constraints, and 8.7 ps of the difference before
  derating was that allowance. On release 1.1 the routed block is therefore up to 9.5 ps and its
  model up to 11.4 ps below the sign-off at such ports (``apb_rdata[8]`` at SS), in setup and in
  hold.
* The sign-off lists the worst path of each endpoint only. Where an input's own worst path ends at
  a register whose worst path starts elsewhere, the sign-off's row for that input is a later path,
  and the routed block and the model show less slack than that row (``chan_in_data[21]`` at TT by
  8.7 ps and ``apb_sel`` at FF by 9.6 ps, both at hold).
* A Liberty pin carries its net as one lumped load. On the longest input wires
  (``tone_in_carrier[1:0]``, ``scan_in[5]`` and ``chan_in_data[2]``) the driving cell charges
  that load more slowly than the real wire, whose resistance hides part of it, so the model sees
  the input up to 9.3 ps later than the routed block does (``tone_in_carrier[1]`` at SS). That
  makes the model's setup lower and its hold higher than the sign-off's.

On release 1.1 the models lie between 2.7 ps above and 11.4 ps below the sign-off's slack at setup
(``scan_out[2]`` at FF, ``apb_rdata[8]`` at SS), and between 9.8 ps above and 9.6 ps below it at
hold (``tone_in_carrier[1]`` and ``scan_in[5]`` at TT, ``apb_sel`` at FF). On route-5 they lay
between 0.5 ps above and 11.7 ps below at setup, and between 9.5 ps above and 9.2 ps below at hold.
The check allows setup to exceed the sign-off by 3 ps and fall short by 12 ps, and hold to differ by
10 ps either way, and every port of the three models passes. A model above the sign-off would
hide a miss from the chip, so the chip should keep 10 ps of hold margin at the ``tone_in_*``,
``chan_in_*`` and ``scan_in`` pins where it times the block with the models, or time it with the
netlist and SPEF.

Slack at the ports
------------------

The block meets its budgets with the worst slack below, from the release 1.1 sign-off's timing in
mode ``func``, beside route-5's. An input counts here where the worst path into a register starts
at it, and an output where the worst path ends at it.

.. list-table:: Worst slack at the ports, sign-off, release 1.0 and 1.1, ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Paths
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at SS, 1.0
     - Hold at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - tone inputs to registers
     - 154.4
     - 152.9
     - 39.4
     - 38.8
     - 20.7
     - 21.1
   * - channel inputs to registers
     - 143.0
     - 142.0
     - 42.7
     - 42.1
     - 19.2
     - 19.6
   * - ``tone_out_ready`` to registers
     - 263.3
     - 262.7
     - 49.9
     - 49.1
     - 22.1
     - 22.5
   * - registers to ``tone_out_*``
     - 219.7
     - 220.5
     - 84.5
     - 85.3
     - 39.8
     - 39.4
   * - registers to ``tone_in_ready``
     - 209.3
     - 209.5
     - 203.7
     - 205.0
     - 117.4
     - 117.3
   * - registers to ``chan_in_ready``
     - 206.3
     - 202.8
     - 186.9
     - 191.7
     - 92.1
     - 93.8
   * - APB inputs to registers
     - 5,318.4
     - 5,316.4
     - 42.4
     - 42.3
     - 17.5
     - 17.3
   * - APB outputs
     - 1,476.7
     - 1,472.8
     - 91.3
     - 92.0
     - 41.8
     - 42.1
   * - scan inputs to registers
     - 382.2
     - 387.1
     - 26.9
     - 26.2
     - 13.0
     - 13.4
   * - registers to scan outputs
     - 416.0
     - 416.6
     - 85.2
     - 85.8
     - 40.3
     - 39.8

No cell of these paths moved. The sign-off counts the port delays from the register nearest the
mean clock arrival, which it picks again on each layout, and the differences were not traced path
by path. The largest are on the scan inputs, whose setup at SS grew by 4.9 ps, and on
``chan_in_ready``, whose hold at SS grew by 4.8 ps.

The reset pins have no hold check, and their paths to the synchronisers meet the 1 ns bound with
936.2 ps (``rst_n``) and 953.9 ps (``presetn``) to spare at SS in the release 1.1 sign-off (936.5 ps
and 953.9 ps in release 1.0).


Clocks
======

``clk`` and ``pclk`` enter on the west edge and each drives a tree of LVT buffers of its own.
The seven SRAM clock pins hang on one driver of their own, fed from the ``clk`` tree, and they are
clocked about 30 ps ahead of the registers on purpose, because their read data are the late side
of their paths. The timing models carry the block's clock latencies.

.. list-table:: Clock latency at the sinks on release 1.1, mode func, ps, min / mean / max
   :header-rows: 1
   :widths: 12 22 10 18 18 18

   * - Clock
     - Sinks
     - Count
     - SS
     - TT
     - FF
   * - ``clk``
     - flip-flops
     - 7,311
     - 257.8 / 267.8 / 276.2
     - 188.1 / 197.3 / 204.4
     - 148.4 / 157.3 / 164.9
   * - ``clk``
     - SRAM clock pins
     - 7
     - 215.2 / 234.1 / 241.7
     - 159.9 / 177.7 / 184.9
     - 128.8 / 145.7 / 152.5
   * - ``pclk``
     - flip-flops
     - 440
     - 115.3 / 118.2 / 121.3
     - 84.9 / 87.5 / 90.4
     - 67.0 / 70.0 / 72.9

The latencies run from the block's clock pin to each sink, midway between the early and the late
arrival, as the project's final report of the release 1.1 run gives them with the hand-off SPEF.
Their means agree with the sign-off's clock arrivals within 0.1 ps at every corner. Against
route-5 no figure of the table moved by more than 0.1 ps, and the flip-flop counts grew by the
change's three ``clk`` and one ``pclk`` flip-flops. The skew among the ``clk`` flip-flops is
therefore 18.4 ps at SS, 16.3 ps at TT and 16.5 ps at FF, and among the ``pclk`` flip-flops 6.0 ps,
5.5 ps and 5.9 ps (18.5, 16.4 and 16.6 ps, and 5.9, 5.3 and 5.9 ps in release 1.0). The port
budgets count from the mean, so the port registers must lie within 30 ps of it. The release 1.1
sign-off measured them at most 9.5 ps (SS), 8.8 ps (TT) and 8.6 ps (FF) from the mean on ``clk``,
and at most 3.1 ps on ``pclk``. It gives the clock-pin slew at TT as at most 28.6 ps, against a
limit of 60 ps, at the new ``status_hold[18]`` flip-flop (23.0 ps in release 1.0).


Resets and power-up
===================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and
asynchronous at the pins. Each passes through a two-flop synchroniser and then resets its domain
synchronously, so a reset needs its clock running, and no transfer is accepted on a port while the
logic behind it is in reset. ``tone_in_ready``, ``chan_in_ready`` and ``tone_out_valid`` are low
from the edge at which the core enters reset, and ``apb_ready`` is low while the APB logic is in
reset. A reset may be asserted and released at any time, in mid-traffic too. To be sure of a
reset, its pin must be held low for at least three cycles of its own clock (3 ns for ``rst_n`` in
``func``, 30 ns for ``presetn``). What each reset alone does, and the windows in edges, are given
in *Upwelling-SLIC interface*, section Resets.

At power-up the chip must:

#. bring up the supply with both resets low, and start both clocks,
#. hold both resets low for at least three edges of each clock,
#. release them in either order, after which the first stream transfer completes three or four
   ``clk`` edges after ``rst_n`` rises, and the first APB access three or four ``pclk`` edges
   after ``presetn`` rises,
#. keep ``scan_en`` low for functional use,
#. wait until COMMIT reads 0, then write the CARRIER registers and commit them.

After a later reset of either domain, software again waits until COMMIT reads 0 before it writes
the CARRIER registers. Cancellation is off until the first configuration is committed and taken by
the core, so tones sent before that leave uncancelled. STATUS is valid within 12 ``pclk`` cycles
after both resets end. Both clocks must also run whenever configuration is committed, because the
commit is a handshake between the domains.


Streams and software
====================

The channel estimator sends one channel symbol for each tone symbol, in the same order and with
the same carrier and symbol tags, whether or not that symbol is to be cancelled. How far each
stream may run ahead of the other, and what blocks them, is given in *Upwelling-SLIC interface*,
section Flow between the streams. Software configures the block as given in the same document,
section Registers. PAIR_ERR and LEN_ERR in STATUS report streams that do not match or symbols of a
wrong length, and CLIP reports that the subtract clamped a sample of a cancelled tone, which points
at an interferer estimate or an input level out of range (same document, section Clipping).


Power
=====

The power below is that of the sustained workload (``test=workload`` of the testbench, 6,919 ns at
1.0 GHz), whose switching activity the sign-off's power check records from a run of the testbench on
the routed netlist and applies to its 172,270 pins, all of which it annotates. The run has no cell
delays, so glitch power is left out. The release 1.1 sign-off gives 71.67 mW at SS. The project's
final report of the release 1.1 run applies the same activity at each corner with the hand-off
SPEF, and at SS it agrees with the sign-off within 0.004%.

.. list-table:: Power on the sustained workload on release 1.1, final report, mW
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - SS
     - TT
     - FF
   * - SRAMs, internal (typical Liberty)
     - 18.84
     - 18.84
     - 18.84
   * - SRAMs, switching (typical Liberty)
     - 0.04
     - 0.04
     - 0.04
   * - SRAMs, leakage (typical Liberty)
     - 0.90
     - 0.90
     - 0.90
   * - SRAMs, fixed power of the specification
     - 38.00
     - 38.00
     - 38.00
   * - **SRAMs, all seven**
     - **57.78**
     - **57.78**
     - **57.78**
   * - standard cells, internal
     - 8.47
     - 9.94
     - 13.19
   * - standard cells, switching
     - 4.87
     - 6.29
     - 8.13
   * - standard cells, leakage
     - 0.55
     - 0.06
     - 0.03
   * - **standard cells**
     - **13.89**
     - **16.28**
     - **21.35**
   * - **block**
     - **71.67**
     - **74.07**
     - **79.14**
   * - block, release 1.0 (route-5)
     - 71.59
     - 73.98
     - 79.02

At SS the standard cells split into 2.65 mW in the clock network, 5.72 mW in the flip-flops and
5.51 mW in combinational logic (2.65, 5.70 and 5.46 mW in release 1.0). Against release 1.0 the
block draws 0.08 mW more at SS, 0.09 mW at TT and 0.12 mW at FF, all in the standard cells. The
331 spare cells have every input tied, so they and the 78 tie cells do not switch.

The SRAM figure needs care. It is the SRAMs' typical Liberty power (19.8 mW) plus the
specification's fixed 6 mW for each 256x128 SRAM and 2 mW for the 128x64 SRAM, which the sign-off
adds on top. The SRAM row therefore reads 57.8 mW, where the specification's own figure for the
seven SRAMs is 38 mW. A chip budget that takes the specification's figure as the SRAMs' whole
power should use 51.9 mW for the block at SS. The SRAM models exist at the typical corner only,
so the SRAM rows are the same at every corner and are estimates (section SRAM models).


Power grid connection
=====================

The macro has one supply pair. Its pins are vertical straps on M9, 1.6 um wide, which run from
y = 2.151 um to y = 114.489 um, so they stop 2.151 um short of the south and north edges.

.. list-table:: Supply pins of ``slic.lef``
   :header-rows: 1
   :widths: 14 10 10 66

   * - Net
     - Layer
     - Straps
     - x of the strap's west edge
   * - ``VDD``
     - M9
     - 21
     - 8.34 um, then every 10.8 um up to 224.34 um
   * - ``VSS``
     - M9
     - 21
     - 5.74 um, then every 10.8 um up to 221.74 um

Each ``VSS`` strap lies 2.6 um west of a ``VDD`` strap, with 1.0 um between them. The
obstruction covers M9 over the whole die apart from the pin shapes, so the chip cannot reach the
straps in M9 from outside the block. Its grid must come down onto them from the layer above
(Pad in the ASAP7 technology LEF) through V9 vias, on every one of the 42 straps, with horizontal
straps that cross the block at a pitch that the chip's own analysis sets.

The supply pins are those of release 1.0. The release 1.1 sign-off analysed static IR drop at SS
(0.63 V) with the power of each instance on the sustained workload, the SRAMs' fixed power included
(71.67 mW), and with each net held ideally at its supply over all 21 of its M9 pin shapes.

.. list-table:: Static IR drop on release 1.1, sign-off, SS
   :header-rows: 1
   :widths: 14 22 22 42

   * - Net
     - Worst drop
     - Mean drop at the cells' pins
     - Where
   * - ``VDD``
     - 3.07 mV (0.49%)
     - 0.16 mV
     - ``u_chan_store.u_ram`` at (86.44, 12.96) um
   * - ``VSS``
     - 3.68 mV (0.58%)
     - 0.22 mV
     - ``u_chan_store.u_ram`` at (86.44, 12.58) um

The worst drops, their places and the largest segment currents below are the same as in
release 1.0.

The block's limit is 2% of 0.63 V, 12.6 mV on each rail, measured from its M9 pins. The drop in the
chip's grid up to those pins, and along our straps between the chip's vias, was not analysed, and
it adds to ours. If the modem holds the whole path from its bumps to our cells to the same 2%, its
share on the worst rail is 8.9 mV at this workload. The analysis also reports the largest current
in one grid segment (1.27 mA on ``VDD``, 0.83 mA on ``VSS``), which no check compares with a limit.
Dynamic drop was not analysed.


Test
====

Full scan uses eight chains, with ``scan_in[i]`` and ``scan_out[i]`` as the ends of chain ``i``
and ``scan_en`` as the shift enable. Shift runs at 100 MHz on both clocks, and ``scan_en`` opens
every clock gate.

.. list-table:: Scan chains of the release 1.1 netlist, traced from ``scan_in`` to ``scan_out``
   :header-rows: 1
   :widths: 16 14 18 52

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0, 1, 3, 4
     - ``clk``
     - 1,044 each
     - the input delayed by 1,044 shifts
   * - 2, 5, 6
     - ``clk``
     - 1,045 each
     - the input delayed by 1,045 shifts, inverted
   * - 7
     - ``pclk``
     - 440
     - the input delayed by 440 shifts

The stitch runs from each flip-flop's inverted output to the next scan input, so a chain of odd
length inverts. Each chain ends in a buffer of its own that drives its ``scan_out`` port. Every
one of the 7,751 functional flip-flops is on a chain. The change put its four new flip-flops
(each lane's clip flag and bit 18 of the status hold and snapshot registers) into the chains next
to a flip-flop on the same clock net. The 29 spare scan flip-flops are on no chain. Their clock,
data, scan and enable inputs are tied low, so they neither shift nor capture.

The SRAMs are not on the chains, and their enables are not gated by ``scan_en``. Each tone SRAM's
chip and write enables come from the tone ingress's write-select register and, through a little
logic, from the read control's registers. The channel store's come from the channel ingress's
skid-buffer and fill state and from the channel loader's read request. All of these registers are
on the chains. While the chains shift, those registers hold scan data, so any SRAM can be enabled
and written at any address in any shift cycle. The SRAM contents must therefore be taken as lost
after a shift, and both resets must be applied before the block returns to ``func``. The read data
reach only the data inputs of flip-flops and the enables of clock gates, which shift overrides, so
they cannot disturb the chains. The power drawn in shift was not measured.

``make scan-sim`` traces the chains in the final netlist and simulates it with the kit's cell
models, without delays, and the SRAM models. It shifts each clock's chains on their own clock, with
the other clock stopped and both resets inactive, and checks that 96 random bits leave every chain
after exactly its length, inverted where the chain inverts. On release 1.1 it passes on all eight
chains, as it did on release 1.0. The release 1.1 sign-off times mode ``shift`` with extracted
parasitics at +841.0 ps of setup slack at SS (+852.9 ps in release 1.0), now on the new crossing
from ``status_hold[18]`` to ``status_snapshot[18]``, and at +13.4 ps of hold at FF (+13.0 ps).
Nothing here checks capture, a pattern set or fault coverage, the SRAMs' behaviour during shift, or
shift with both clocks running together.


SRAM models
===========

The SRAM macros come with typical-only timing and power models. The sign-off derates their
timing by 10%. Every figure that depends on their timing or power is therefore an estimate:

* the slack of paths to and from the SRAMs, and the timing models' arcs that pass through them,
* the SRAMs' clock pins, whose load sets their latency,
* the SRAM power, and with it the block's power at every corner,
* the static IR drop, whose worst point lies at the channel store.

The SRAMs are black boxes in the sign-off's DRC and LVS, which take them as their LEF pins.


Runs behind these notes
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run on release 1.1, by ``make signoff`` in a clean clone
     - Result
   * - whole sign-off
     - ``SIGNOFF PASS``, 29 checks passed. Lock, antenna, rebuilt, levels and record do not apply
       here (no locked limits stood beside the clone, the kit has no antenna rules, no rebuilt
       view is listed, no sub-block is hardened, and the run wrote its figures rather than
       compare them). The frozen check and the change's goals pass (no cell removed or moved,
       setup at least +68.5 ps, hold at least +10 ps).
   * - ``make checks-final`` on the final netlist and layout
     - scan shift, four-state start in both release orders, the testbench's eleven runs in four
       states, SLVT share (1.2%), register-file slack and path classes pass
   * - ``make final-report``
     - clock latency and power at each corner and the chain lengths, as quoted above
   * - ``make check-handoff``, ``make handoff-budgets`` on the hand-off views
     - every item passes: the abstract, the netlist and SPEF, the SDC read-back and the models at
       SS, TT and FF. The port delays are as quoted above.
   * - ``make check-spares``, ``make equivalence-final``
     - every spare in its cluster with its inputs tied and its outputs open, and the final
       netlist proved equivalent to the RTL

Release 1.0 (route-5) also passed its whole sign-off and every project check. The run record
*Release 1.1* gives the runs of the release in full.

Some checks are narrower than their names suggest. The sign-off's KLayout DRC deck ran on 58 of the
die's 288 windows, and on release 1.1 it leaves unjudged 79,759 markers in the 12 rules that stock
ASAP7 blocks break too. ASAP7 has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins and extracted no devices. Not run at all: a read of the GDS against the abstract,
the timing models in mode ``shift``, electromigration against a limit, dynamic IR drop and power in
``shift``.
