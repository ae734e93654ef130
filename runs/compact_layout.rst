Layout of the compact part
==========================

cp-c is the layout of release 3.0, the compact part: release 1.3's netlist (33,120 cells, 7,754
registers, the same synthesis as release 1.3's) in the 214.92 x 107.46 um outline with 10 um
SRAM pair channels and the channel store at the top of the row's west end, built with eight
threads by ``make compact-final`` with the settings of ``compact/flow/``. Its floorplan was chosen
among four candidates (run record *Floorplan candidates of the compact part*). Figures marked
sign-off come from the sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` on the final
layout, the others from the flow's stage reports.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - Hold slow / fast (ps)
     - Note
   * - placed
     - 38,722
     - +10.6
     - not timed
     - estimates, ideal clocks; logic region 56.4%, north strip 57.3%, channels 3.1, 3.2, 2.9%
   * - clock tree
     - 39,208
     - +34.5
     - +22.6 / +10.0
     - estimates, propagated clocks; 3,070 hold buffers, 409 spare and tie cells
   * - global route
     - 40,902
     - +22.0
     - +25.7 / +10.0
     - no overflow left after repair; tightest gcells (161.9, 88.9) um at 101%
   * - routed
     - 40,902
     - +26.7
     - +15.3 / -2.3
     - no router violation; extracted in the ECO stage before its edits
   * - ECO stage
     - 43,134
     - +60.8
     - +33.3 / +13.4
     - seven scan-input buffers, 2,221 hold buffers, no router violation
   * - sign-off
     - 43,134
     - +75.4
     - +33.1 / +13.2
     - SS, TT, FF; TT setup +242.5 ps, FF +307.3 ps, shift +857.4 ps, TT hold +20.7 ps

SRAM clocks
-----------

The hookup took the seven gates' clock pins off ``clk`` before the tree and hung them afterwards
on one ``BUFx12`` driver. It tried 49 ungated tree nets and took the root net ``clknet_0_clk``,
which put the SRAMs' mean arrival 7.3 ps from its target with no register moved by more than
1.3 ps. The clock-tree log read, at SS with placement estimates::

    u_chan_store.u_ram clock from clknet_0_clk through sram_clock_driver_0 and gate
      u_chan_store.u_clock_gate.u_cell arrives at 192.4 ps for a target of 235.4 ps
    u_tone_buffer.u_tone_0.u_ram ... arrives at 226.1 ps for a target of 235.4 ps
    u_tone_buffer.u_tone_5.u_ram ... arrives at 240.2 ps for a target of 235.4 ps

On the routed block the SRAM clock pins arrive at 188.7 ps on average at SS against the ``clk``
flip-flops' 236.0 ps (``make final-report``), and ``make sram-clocks`` holds their transition to
the macros' limit at SS, TT and FF.

Hand-off check and the ECO edit
-------------------------------

The first sign-off of cp-c (without the ECO edit) passed every check but the record, which had no
row yet, and two planted faults of the hand-off checks, whose check named release 1.3's outline
(fixed in the check). The project's hand-off check failed at two points:

- ``FAIL TT scan_in[5] hold: +50.7 ps from the model, +40.3 ps at sign-off, +40.9 ps on the
  routed block``. The scan inputs' first cells were hold buffers beside their chains' first
  flops, 25 to 90 um from the west pins (scan_in[5]: pin at 15.8 um, first cell at 99.4 um), and
  the timing model carries the pin's wire as one lumped load, so it read the input later than
  the block does. Fix: the compact part's ECO stage buffers every input other than the clocks
  whose nearest load lies more than 20 um from its pin (``compact/flow/eco_edits.tcl``): seven
  ``BUFx2`` beside ``scan_in[1]`` to ``scan_in[7]``. The farthest first cell of any input is then
  15.6 um from its pin (``pclk``), and 6.4 um for a stream input (``tone_in_data[62]``).
- ``FAIL SS APB setup``: ten APB ports' models read 15.3 to 19.8 ps below the sign-off, where the
  routed block read 10.4 to 15.1 ps below it, on paths with about 1.5 ns of slack. The router's
  timer counts a gate's inputs that carry one signal as switching together and the sign-off's
  does not (route-5's record of the same effect, up to 9.7 ps). A model below the sign-off hides
  no miss, so the compact part's model may lie up to 20 ps below it at setup, against 15 ps for
  the earlier releases.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cp-c (release 3.0)
     - lp-2 (release 1.3)
   * - die
     - 214.92 x 107.46 um, 23,095 um2
     - 233.28 x 116.64 um, 27,210 um2
   * - starting utilization, routed
     - 64.0%, 71.0%
     - 54.08%, 60.2%
   * - placed cells (sign-off)
     - 43,134
     - 43,178
   * - power at SS on the workload (sign-off)
     - 57.86 mW
     - 57.85 mW
   * - setup at SS, TT, FF (sign-off)
     - +75.4, +242.5, +307.3 ps
     - +80.7, +249.3, +295.2 ps
   * - hold at SS, TT, FF (sign-off)
     - +33.1, +20.7, +13.2 ps
     - +33.3, +21.4, +13.8 ps
   * - static IR drop, worst rail (sign-off)
     - 2.05 mV (0.32%)
     - 2.18 mV (0.35%)
   * - SLVT share (``make slvt-share``)
     - 3.6%
     - 1.8%
   * - hold buffers: scan, SRAM inputs, ports, other
     - 4,677, 70, 738, 1,500
     - 4,828, 80, 771, 1,430
   * - wire length (sign-off)
     - 275,810 um
     - 287,993 um

The compact layout has 124 fewer hold buffers than lp-2. Only the class "other" grew, by 70
buffers (5%), with the scan, SRAM-input and port classes smaller. Counted by the unit of the
registers that they feed, the other class's buffers went from 22 to 155 in ``u_apb_config``, from
179 to 241 in lane 0 and from 314 to 227 in lane 1. The cause of the APB slave's growth is in the
``pclk`` tree: its 441 flip-flops arrive from 117.1 to 139.4 ps at SS (mean 131.2 ps), a spread of
22 ps, where lp-2's arrived from 97.5 to 102.3 ps (``make final-report``), so the register paths
of the APB slave carry more skew to cover at hold. Hold is met on them (+53.9 ps at SS and +21.1 ps
at FF on ``pclk`` register paths, ``make path-classes``), no cell was padded, and the tree was left
as it is. The stream inputs' first cells stand within 6.4 um of their pins.
