Power by item: release 1.2 and the first placement of release 1.3
=================================================================

Release 1.3 gates each SRAM clock with its enable to bring the block's power on the sustained
workload at SS under 60 mW. Before building its layout we split the power into the items of the
low-power plan twice. ``make power-items RELEASE=1.2`` reads release 1.2's sign-off tables (the
routed eco-2 block, extracted parasitics, the sign-off's own workload activity), and
``make placed-power`` runs the workload on release 1.3's first placement (38,873 cells) and prices
it at SS with wires estimated from placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Item (mW at SS)
     - Plan, release 1.2
     - Release 1.2, ``power-items``
     - Release 1.3 placed, ``placed-power``
   * - SRAMs, fixed power of the specification
     - 38.00
     - 38.000
     - 38.000
   * - SRAM clock pins
     - 18.84
     - 18.829
     - 4.900
   * - SRAM leakage and data pins
     - 0.94
     - 0.951
     - 0.956
   * - Standard cells: clock network
     - 2.65
     - 2.606
     - 0.569
   * - Standard cells: flip-flops
     - 5.72
     - 5.517
     - 5.569
   * - Standard cells: hold buffers
     - (in combinational)
     - 0.691
     - 0.000
   * - Standard cells: other combinational
     - 5.51
     - 4.526
     - 4.688
   * - Standard cells: leakage
     - 0.55
     - 0.550
     - 0.525
   * - Block
     - 71.67
     - 71.670
     - 55.206

Release 1.2
-----------

The items add up to the sign-off's 71.670 mW. They differ from the plan's table in two ways.

* The plan's standard-cell rows are the sign-off's clock, sequential and combinational groups,
  which hold each cell's leakage, and the plan lists the 0.55 mW of leakage once more, so its rows
  add up to 72.21 mW. Here leakage is taken out of every class (0.048 mW clock network, 0.204 mW
  flip-flops, 0.298 mW combinational and hold). Put back, the classes give the sign-off's 2.654,
  5.721 and 5.515 mW exactly. That also shows that the clock network traced in the netlist is the
  set of cells the sign-off counts as clock: 664 tree buffers, 121 clock gates, the SRAM clock
  driver and its seven buffers.
* The SRAM clock pins come to 7 x 1.345 pJ x 1.99991e9 transitions a second = 18.829 mW, and the
  rest of the macros' power to 0.951 mW (leakage 7 x 128.9 uW = 0.902 mW, the rest on data pins
  and read-data nets). The plan's 18.84 and 0.94 are the same 19.78 mW, split with rounding.

The hold buffers are the 6,629 ``hold<N>`` instances that hold repair inserted (0.691 mW, plus
0.041 mW of leakage). The plan had them in the combinational row.

Release 1.3, first placement
----------------------------

The workload run on the placed netlist passed (``BENCH PASS``, 2.0 tones a cycle, 12 cycles of
latency) and lasted 6,917.3 ns, against 6,919.3 ns in the sign-off's run of release 1.2. The
enabled edges at each SRAM clock pin, from the activity file:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``u_tone_0``
     - ``u_tone_1``
     - ``u_tone_2``
     - ``u_tone_3``
     - ``u_tone_4``
     - ``u_tone_5``
     - ``u_chan_store``
   * - Rising edges
     - 3,072
     - 2,608
     - 2,560
     - 2,560
     - 0
     - 0
     - 1,800

The 10,800 tone SRAM and 1,800 channel-store accesses of the plan are exactly there, and at
2.69 pJ each over 6,917.3 ns they give 4.90 mW at the SRAM clock pins, against 18.83 mW with the
clocks running free. The timer took the activity file's density at all seven pins (origin ``user``
in ``placed_power/power/session.tsv``), so the gated clocks' activity reaches the pins. On this
workload ``u_tone_4`` and ``u_tone_5`` see no edge at all, because the writer takes the
lowest-numbered free SRAM and four were always enough.

The placed figure leaves out what the layout has not yet built. With ideal clocks the net from the
``clk`` port has no driving cell, so neither its switching power nor a tree is counted, and the
clock gates drive their registers directly, so the power of those nets lands on the gates
(0.569 mW here, against 0.19 mW in release 1.2). There are no hold buffers or spare cells yet, and the wires are estimates. In
release 1.2 the tree buffers took 2.35 mW and the hold buffers 0.73 mW, leakage included. If the
tree and hold repair of release 1.3 cost about as much, the routed block comes to roughly 58 mW.
That is an estimate, and only the sign-off's power check on the routed block measures it.

Checks of the method
--------------------

On release 1.2's routed block the project's own session (``scripts/instance_power.tcl`` with the
hand-off SS SPEF and the sign-off's activity) gave 71.671 mW and the same items within 0.001 mW.
There the timer kept the clock's own density at the seven free-running SRAM clock pins (origin
``clock``), as it does at every pin that the clock reaches through buffers alone. Behind a clock
gate it takes the activity that was set. ``power-items`` fails when an SRAM's internal power in
the table is more than its clock pin's share plus its data pins' at their Liberty energy, so a
routed release 1.3 whose gated SRAM clocks kept the free-running density would fail there.

Not run: the routed block of release 1.3 does not exist yet, so ``power-items`` has not run on it,
and the planted fault ``instance_power_line_cut`` runs only at the release, after ``make signoff``.
