Hold at the ports and the ECO stage (route-5)
==============================================

route-4 passed sign-off with fast-corner hold of +4.1 ps on ``chan_in_data[36]`` into
``u_chan_ingress.spill_word[36]``. The input delay counts from the mean clock arrival at the
registers, and its reference register was clocked at 149.5 ps (early, FF) while the capture register
behind ``u_spill_gate`` was clocked at 182.4 ps (late). Of those 33 ps, about 16 ps are the derate on
an uncommon clock path of 160 ps, which no tree removes, and 16 ps are skew: the channel ingress's
two clock gates and the register file's channel stage gate hung on a leaf whose registers arrived
20 to 25 ps after the mean at SS. The data path held two hold buffers and the input buffer (48 ps).
The input wire itself was short (0.9 ps at the D pin).

We looked for the skew in the clock-tree stage. Right after the tree was built, the registers behind
those gates arrived within 1 ps of the mean. They fell 22 ps late when the seven SRAM clock buffers
were hung on the trunk net ``clknet_3_3__f_clk`` one by one: their wires to the SRAMs along the south
edge loaded the trunk, and every register below it moved later while the rest of the tree stayed.
The clock gates themselves and their resizing by repair moved nothing.

Changes
-------

- The SRAM clock buffers of one clock now share a driver (``sram_clock_driver_0``) that stands beside
  the tree buffer of its source net, so that the long wire hangs on the driver. Every ungated net
  that arrives early enough is tried, and the trial costs the SRAMs' arrival off its target plus
  twice the delay that the hookup adds at any register. The chosen net, ``clknet_2_2_0_clk``, moves
  no register by more than 1.2 ps. The SRAMs arrive between 247 and 285 ps against a target of
  271 ps (slow corner, placement estimates).
- A new stage, ``make eco`` (``flow/eco.tcl``), runs on the routed database: it extracts the layout,
  repairs setup to 75 ps and hold to 13 ps at the slow and fast corners, legalizes only new and
  resized cells, routes their nets again incrementally, fills and saves the database. The router must
  leave no violation. The final stage takes its result. On route-5 it changed 2,948 cells, routed
  5,637 nets again and took 20 s with 8 threads.

Results
-------

.. list-table:: Sign-off figures, mode func (shift has the same hold)
   :header-rows: 1

   * - Figure
     - route-4
     - route-5 before the ECO
     - route-5
   * - setup, SS
     - +73.5 ps
     - +63.3 ps
     - +79.4 ps
   * - hold, SS / TT / FF
     - +10.8 / +9.6 / +4.1 ps
     - +19.6 / n.t. / +6.9 ps
     - +26.9 / +16.4 / +13.0 ps
   * - hold at ``chan_in_*``, FF
     - +4.1 ps
     - +6.6 ps
     - +19.2 ps
   * - skew, reference to ``spill_word``, FF
     - 32.9 ps
     - 21.9 ps
     - 21.9 ps
   * - placed cells
     - 41,031
     - 40,220
     - 42,247
   * - utilization
     - 59.6%
     - 59.4%
     - 59.8%
   * - router violations, DRC
     - 0, 0
     - 0
     - 0, 0

The middle column is the ECO stage's own timer on its extraction of the routed layout, in the
layout's constraints (scan enable free), and its TT hold was not timed. The other columns are the
sign-off's, whose whole run on route-5 ended in SIGNOFF PASS (30 passed, four not applicable).

The ECO's setup repair was needed: the new tree left ``u_scale_unit.square[1][22]`` at +63.2 ps
(+99.0 ps on route-4), because the scale unit's square registers now arrive 11 ps before its input
registers. Most of the 2,948 changed cells are hold buffers on scan paths (``QN`` to the next
flop's ``SI``), which the global-route repair had left at 10 to 13 ps and detailed routing took
below 10 ps. The worst hold is now such a path, ``scan_in[4]`` into
``u_word_pipe.g_stage[6].stage_side[2]`` at +13.0 ps (FF).

The stage was also run once with an edit, ``make eco
ECO_EDITS=tests/cases/eco/upsize_output_buffer.tcl``, which swaps the ``BUFx2`` on
``tone_out_valid`` (``output568``) for a ``BUFx4``. It took the swap as one more resized cell (2,949
in all, 5,639 nets routed again), routed with no violation and ended at the same slack in its own
timer (+75.0 ps setup at SS, +13.6 ps hold at FF). A second ``make eco`` without the edit gave
route-5's ECO database back byte for byte (its DEF's SHA-256 unchanged), so the release layout is
the one without the edit. That run was not signed off.

Not checked here: the ECO's extraction is the router's, which prices no via and reads about 13%
more wire capacitance than the sign-off's, so its figures are a few ps off the sign-off's. A
change of function through ``ECO_EDITS`` (new logic copied in from a new netlist) has not been
run.
