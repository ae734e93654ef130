Layout runs of the low-power 1.0 GHz part
==========================================

Two layouts of release 1.3 were built from the same netlist (release 1.2's patched RTL with the
SRAM clock gates, synthesized at 1.0 ns, 33,120 cells) in release 1.2's outline, pins, SRAM row
and grid, each with eight threads. lp-1 took the 1.0 GHz part's flow with the gated SRAM clock
hookup and release 1.1's spare clusters. lp-2 adds the speed grade's port-register placement
after lp-1's hand-off check, and is the layout of release 1.3. Power is the sign-off's power
check on the workload at SS, and the power by item is ``make power-items`` on its tables.

lp-1
----

The first placement met the clock with placement estimates (+81.4 ps at SS, 38,873 cells, 57.4%
of the core), and its power by item (``make placed-power``, run record *Power by item*) read
55.2 mW with the clock tree and hold repair still to come. The SRAM clock pins took 4.900 mW
there, as the workload's enable counts predicted.

The clock tree took the seven gates' clock pins off ``clk`` and hung them afterwards on one
``BUFx12`` driver beside the tree's root buffer. The hookup tried 47 ungated tree nets and took
the root net ``clknet_0_clk``, which put the SRAMs' mean arrival 9.9 ps from its target, with no
register moved by more than 1.3 ps. The clock-tree log read::

    u_chan_store.u_ram clock from clknet_0_clk through sram_clock_driver_0 and gate
      u_chan_store.u_clock_gate.u_cell arrives at 213.7 ps for a target of 249.8 ps
    u_tone_buffer.u_tone_4.u_ram clock from clknet_0_clk through sram_clock_driver_0 and gate
      u_tone_buffer.u_tone_4.u_clock_gate.u_cell arrives at 251.1 ps for a target of 249.8 ps

Hold repair after the tree inserted 3,521 buffers (route-5: 3,278), and the ECO stage on the
routed block 1,948 more (route-5: 2,027). The flow's figures by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - Hold slow / fast (ps)
     - Note
   * - placed
     - 38,873
     - +81.4
     - not timed
     - estimates, ideal clocks
   * - clock tree
     - 39,857
     - +35.8
     - +16.8 / +10.0
     - estimates, propagated clocks
   * - global route
     - 41,203
     - +25.3
     - +22.4 / +10.0
     - no congested gcell
   * - routed and repaired
     - 43,154
     - +74.2
     - +29.1 / +14.0
     - no router violation

A whole sign-off (``make signoff``) passed every check but the record, which had no row for the
configuration yet: setup +82.0 ps at SS, hold +13.7 ps at FF, 57.86 mW on the workload at SS,
0.35% IR drop, 26 of 26 planted faults found. Of the project's checks one failed. The hand-off
model at FF read hold at ``tone_in_symbol[1]`` 10.2 ps above the sign-off, 0.2 ps outside the
check's allowance::

    FAIL FF tone_in_symbol[1] hold: +58.6 ps from the model, +48.4 ps at sign-off, +50.5 ps on the routed block

The port's first cell, an inverter that repair had put in, stood 94 um west of the pin, and a
Liberty pin carries such a wire as one lumped load. The tone ingress's other control inputs were
placed the same way (``tone_in_symbol``, ``tone_in_carrier``, ``tone_in_last``, ``tone_in_valid``
and ``tone_in_first``, 60 to 110 um from their first cells), where release 1.2 has them within
19 um. Timing-driven placement had pulled the ingress's control registers towards the logic that
they feed, as on the speed grade's first run.

lp-2
----

lp-2 holds the 472 registers of the three stream units that lie within four cells of a north pin
next to their pins through global placement, with the speed grade's scripts
(``grade/flow/port_registers.tcl`` and ``grade/flow/global_place.tcl``), and changes nothing else.
Placement met the clock with more room (+92.6 ps against +81.4 ps), and every stream input's
first cell now stands near its pin, as on the speed grade. The clock-tree hookup took
``clknet_1_0__f_clk``, one level below the root, for the SRAMs' driver (229.4 to 269.2 ps for a
target of 255.8 ps at SS, estimates). The gates' clock pins see 92 to 175 ps of transition at SS
on the routed block, where lp-1's root-level trunk gave 169 to 246 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - Hold slow / fast (ps)
     - Note
   * - placed
     - 38,964
     - +92.6
     - not timed
     - estimates, ideal clocks, 472 port registers held
   * - clock tree
     - 39,312
     - +47.1
     - +14.9 / +10.0
     - 3,243 hold buffers
   * - global route
     - 41,130
     - +44.3
     - +24.2 / +10.0
     - no congested gcell
   * - routed and repaired
     - 43,178
     - +75.1
     - +34.7 / +14.1
     - 2,047 hold buffers in the repair stage, no router violation

The sign-off's power, slack, clock, electrical and frozen checks (``--only``) gave 57.85 mW at SS,
+80.7 ps of setup at SS and +13.8 ps of hold at FF. The hand-off models now agree with the routed
block within 0.1 ps at ``tone_in_symbol[1]`` (+32.06 ps of hold at FF from the model, +32.05 ps on
the block), and the whole sign-off and the project's checks passed in the runs of the record
*Release 1.3*. lp-2 is the layout of release 1.3.

.. list-table:: lp-1 and lp-2 against release 1.2, sign-off
   :header-rows: 1

   * - Figure
     - eco-2 (release 1.2)
     - lp-1
     - lp-2
   * - power on the workload at SS
     - 71.67 mW
     - 57.86 mW
     - 57.85 mW
   * - setup slack at SS
     - +79.4 ps
     - +82.0 ps
     - +80.7 ps
   * - hold slack at FF
     - +12.3 ps
     - +13.7 ps
     - +13.8 ps
   * - cells
     - 42,867
     - 43,154
     - 43,178
