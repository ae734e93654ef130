Project checks beyond sign-off
==============================

The sign-off command does not shift the scan chains, start the block from an unknown state,
count SLVT cells or look at the register file on its own, so we keep short checks of our own for
these. Each one runs from make, reads the layout named by the variables below, and fails on a
failure, on a missing input and on any line or section that it cannot read. ``make checks`` runs
all of them but the floorplan and chain checks and the hand-off figures one after the other. The
floorplan and chain checks belong to the layout scripts, and the hand-off figures need the sign-off
of the same layout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Target
     - Files
     - What it checks
   * - ``scan-sim``
     - ``scripts/scan_chains.py``, ``tests/scan/scan_shift_tb.sv``, ``scripts/cell_models.py``
     - Traces each chain in the gate netlist from ``scan_in[i]`` to ``scan_out[i]`` through
       buffers and inverters, and fails unless every scan flop is on a chain, no flop lacks
       scan, chains 0 to 6 run on ``clk`` and chain 7 on ``pclk``. The simulator then shifts
       96 random bits through every chain with ``scan_en`` high and 10 ns clocks, the ``clk``
       chains with ``pclk`` stopped and the ``pclk`` chain with ``clk`` stopped, and compares
       ``scan_out`` with the input delayed by the traced length and inverted where the chain
       inverts. Lengths and inversion come from the netlist only.
   * - ``fourstate``
     - ``tests/fourstate/fourstate_tb.sv``
     - Four-state simulation of the RTL from an all-X start with both resets low from time zero,
       once releasing ``rst_n`` first and once ``presetn`` first. ``tone_in_ready``,
       ``chan_in_ready`` and ``tone_out_valid`` must be 0 or 1 from the third ``clk`` edge after
       ``rst_n`` falls, ``tone_out_first`` and ``tone_out_last`` from the fourth, ``apb_ready``
       from the third ``pclk`` edge after ``presetn`` falls and ``apb_slverr`` from the fourth,
       and ``apb_rdata`` at the completing edge of every read. After the resets it reads five
       registers (one address that does not exist, STATUS after its first refresh), writes
       STATUS, and passes one 6-RB symbol with its channel. A watchdog stops it after 2,000 cycles.
   * - ``bench-fourstate``
     - ``tb/slic_tb.sv`` and its cases
     - Runs every run of the project's bench (the plusargs that the design file lists) in the
       four-state simulator, where the sign-off runs it in two states, and fails unless each
       run's last line is ``BENCH PASS``. A failing run's first error lines are printed.
   * - ``bench-run``
     - ``tb/slic_tb.sv`` and its cases
     - Runs one run of the bench (``BENCH_RUN``, such as ``stall``) in the same way on the
       patched sources of the release that ``RELEASE`` names, at that release's clock period,
       and prints the run's summary lines. The planted faults of the STALL window use it.
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - Counts SLVT cells among the placed standard cells of a DEF and fails above 35%. Cells of
       LEF class ``CORE``, tie cells included, are counted. Taps, fill and decap (``CORE
       SPACER``), antenna cells and the SRAM macros are left out and listed.
   * - ``regfile-report``
     - ``scripts/regfile_report.tcl``, ``scripts/regfile_report.py``
     - Worst setup and hold slack at SS, TT and FF of the read paths of ports 0 to 3 (the lane's
       entry register through the read multiplexer to the lane's capture registers) and of the
       bypass paths (the staged words, entries and pending bits to the same capture registers), in
       mode ``func`` with the router's timer, one session per corner. Also the placed area of the
       register file against each lane. It fails if a register group matches nothing, if a path is
       not timed for setup or hold, and if any of these paths has negative setup or hold slack at
       any corner, since a read, bypass included, must complete in one cycle.
   * - ``path-classes``
     - ``scripts/path_classes.tcl``, ``scripts/path_classes.py``
     - Worst setup and hold slack at SS, TT and FF of each path class (register to register, each
       interface in and out, SRAM reads and writes, clock-gate enables, crossing bounds), the ten
       worst setup paths at SS with what limits them, and, given the sign-off's output of the same
       layout (``CHECK_SIGNOFF``), a comparison with its timing tables. Each class is compared on
       the endpoints whose worst path the sign-off puts in it, and the endpoints whose worst path
       falls in another class here are listed. It fails on a class without a path that is not
       listed as empty with its reason, on a port in no interface, on an endpoint whose worst path
       falls in no class, when the classes miss the block's worst slack, when the two timers do
       not time the same endpoints, and when the sign-off's report names another DEF.
   * - ``final-report``
     - ``scripts/clock_latency.tcl``, ``scripts/corner_power.tcl``, ``scripts/final_report.py``
     - The figures of the layout being handed off, written to ``build/checks/final_report.txt``:
       clock latency at the registers of ``clk`` and ``pclk`` per corner, the power split between
       SRAMs and standard cells from the sign-off's report, the power at SS, TT and FF on the
       sign-off's workload activity, and the scan chain lengths traced in the netlist. It fails on
       a missing input or figure, when the sign-off's report names another DEF than the one handed
       off, when a connected pin has no activity, and when the power at SS is more than 0.1% off
       any of the sign-off's power figures.
   * - ``power-items``
     - ``scripts/power_items.py``
     - The routed block's power on the sustained workload split into the items of the low-power
       plan, from the sign-off's ``power/instances.tsv`` and ``activity/activity.tcl`` as
       ``make signoff`` copies them, and the release's routed netlist, written to
       ``build/checks/RELEASE/power_items.tsv``. The SRAMs' specified power comes from
       ``macro_mw`` of the release's limits. The SRAM clock pins are priced at the Liberty's
       clock-pin energy times the pin's density in the activity file, and the rest of each
       macro's power is its leakage and data pins. Standard cells fall into the clock network
       (buffers, inverters and clock gates found by tracing back from every register and SRAM
       clock pin), flip-flops, hold buffers (``hold<N>``, as hold repair names them) and other
       combinational cells, each without its leakage, which is an item of its own. It fails on an
       unread line, a missing file, an instance of the netlist missing from the table, a macro
       whose internal power lies outside its clock pin's share and that plus its data pins', items
       that do not add up to the table's total within 0.01 mW, and a total more than 0.01 mW off
       the sign-off's ``power_mw``.
   * - ``placed-power``
     - ``scripts/workload_activity.py``, ``scripts/instance_power.tcl``,
       ``scripts/apply_activity.tcl``, ``scripts/power_items.py``
     - The same items on the release's first placement, in ``build/checks/RELEASE/placed_power/``.
       The simulator runs the release's bench with ``+test=workload`` on the placed netlist with
       the kit's cell models and the SRAM models, and writes SAIF, from which
       ``workload_activity.py`` writes an activity file in the sign-off's form. A timer session at
       the limits' corner, with placement estimates and ideal clocks, applies it and writes an
       instance table in the sign-off's form, with each SRAM clock pin's density as the timer took
       it. The table says that the wires are estimated. It fails without ``BENCH PASS``, on a net
       of the netlist missing from the SAIF, on a connected pin without activity, and where the
       timer took another density at an SRAM clock pin than the file gives.
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - Utilization, outline, keep-outs, macros inside the core and their orientation, pin sides
       and order, chains and routing layers of the placed DEF, against the layout settings and the
       files that they include. Each net of a chain must reach exactly one scan input or its own
       ``scan_out``, without inversion. No chain may mix clocks or end on a synchronizer's first
       stage or a port register, the ``clk`` chains must be balanced within one flop, and each
       ``scan_out`` must be driven by a buffer of its own.
   * - ``check-chains``
     - ``scripts/check_floorplan.py --scan-only``
     - The chain and scan-enable rules of ``check-floorplan`` on the routed DEF of the release
       (``CHAIN_CHECK_DEF``). Release 3.1 orders its chains on the clock tree, after the
       placement that ``check-floorplan`` reads, so ``make signoff`` runs this check for it.
       Spare scan flops (``spare_*``) are left out of the chains and the scan enable tree.

Flat timing across a hierarchy, which the requirements ask of a hierarchical design, does not
apply here, since the block is one level.

The defaults are the placed views. ``make checks-final`` runs the same checks on
``build/layout/final.*`` with the hand-off SPEF of each corner and the sign-off's tables, which
``make signoff-tables`` copies from the sign-off's output into ``build/checks/signoff``.
``make signoff`` copies them after the sign-off command, then runs ``checks-final`` and
``make final-report``, so both read the run that has just ended. Any
other layout is checked by setting the variables, for example::

    make checks CHECK_NETLIST=build/layout/final.v CHECK_DEF=build/layout/final.def \
        CHECK_LAYOUT=build/layout/final.odb CHECK_SPEF=build/handoff/slic_slow.spef

``CHECK_LAYOUT`` takes a database or a DEF. Without ``CHECK_SPEF`` the timing checks use placement
estimates and ideal clocks, and with it the extracted parasitics and propagated clocks. ASAP7 has
one set of extraction rules, so one SPEF serves all three corners, but ``CHECK_SPEF_TT`` and
``CHECK_SPEF_FF`` (and ``CHECK_SPEF_SS``) take a file of their own where one exists. Each corner is
timed in a session of its own, because a session with several corners mixes their clock latencies.

``make final-report`` has its own variables, whose defaults are the layout being handed off:
``FINAL_LAYOUT``, ``FINAL_DEF`` and ``FINAL_NETLIST`` (``build/layout/final.*``), ``FINAL_SPEF_SS``,
``FINAL_SPEF_TT`` and ``FINAL_SPEF_FF`` (the hand-off SPEF of each corner), ``FINAL_SIGNOFF``
(``build/checks/signoff``, the copy of the sign-off's tables) and ``FINAL_REPORT``. The clock latency of a register is taken midway
between its early and late arrival, with the derates of the constraints, as the port budgets count
it. The power comes from the sign-off's ``report.json`` and its ``power/instances.tsv``, which
splits it by instance, and the SRAMs' specified power from the locked limits.

The sign-off computes power at SS only. For each corner ``scripts/corner_power.tcl`` opens a
timer session on the final database with that corner's libraries and SPEF and the constraints of
mode ``func``. It applies the activity file that the sign-off's power check used,
``activity/activity.tcl`` in the sign-off's output (``FINAL_ACTIVITY``), in the same way as that
check does. Each value goes to the pin or input port of the same name, with the escapes dropped
and ``/`` read as ``.``, and the density is given per second. The power of each instance is then
summed for the SRAMs and for the standard cells, and each SRAM's specified power from the locked
limits is added, as the sign-off adds it. ``final_report.py`` checks that the sign-off's
``power/power.tcl`` took its activity from that file, and that the figures at SS match the
sign-off's.

The scan netlist runs with the kit's RVT cell models, which ``scripts/cell_models.py`` copies at
run time into ``build/checks/cells/`` under the LVT and SLVT names as well, since the flavours
differ in timing only. The SRAMs take our own models from ``tests/models/``.


Area rule
---------

Only flip-flops and clock gates carry their unit in their name in the flat netlist, so the
report assigns the other cells by what they feed. A combinational cell belongs to the unit whose
register data inputs (not clock, scan enable or scan input) it reaches, and the cone in front of
a lane's capture registers counts as the register file's read ports and bypass. A cell that
reaches several units is listed as shared. Clock-tree, scan-enable and scan-path buffers and the
logic in front of output ports reach no data input, which is why that row grows after the clock
tree (hold buffers on the scan paths).


Results
-------

The checks were run on copies of ``build/layout/placed.*`` and ``build/layout/final.*``, taken
together while the layout was at ``RF_DEPTH`` = 24. The hand-off views did not exist yet, so the
routed report took the SPEF that the flow extracts at its last stage (``6_final.spef``). All
passed, in 10 seconds on the placed views and 15 on the routed ones.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - Placed
     - Routed
   * - ``scan-sim``
     - 7,747 scan flops, chains 0 to 6 of 1,044 flops on ``clk`` without inversion, chain 7 of
       439 on ``pclk`` inverting, 96 bits through each
     - same chains, through the clock tree and the hold buffers
   * - ``fourstate``
     - both release orders, 427 ``clk`` and 43 ``pclk`` edges, 36 words out, no unknown
       output
     - runs on the RTL only
   * - ``bench-fourstate``
     - all nine runs ``BENCH PASS`` on the RTL, 12 s in all
     - runs on the RTL only
   * - ``slvt-share``
     - 1,572 of 35,156 cells, 4.5%
     - 534 of 39,987 cells, 1.3%
   * - ``regfile-report``
     - worst 174.2 ps at SS (read, port 1)
     - worst 175.2 ps at SS (bypass, port 0)

Register-file slack in ps on the routed block, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port 0 read
     - Port 0 bypass
     - Port 1 read
     - Port 1 bypass
     - Port 2 read
     - Port 2 bypass
     - Port 3 read
     - Port 3 bypass
   * - SS
     - 184.0
     - 175.2
     - 184.0
     - 189.3
     - 191.5
     - 301.4
     - 231.1
     - 287.5
   * - TT
     - 411.6
     - 405.4
     - 419.5
     - 408.0
     - 430.3
     - 493.6
     - 439.4
     - 487.0
   * - FF
     - 536.8
     - 525.0
     - 550.1
     - 535.2
     - 557.2
     - 600.0
     - 555.3
     - 596.5

Placed area on the routed block:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um2)
   * - register file, storage and writes
     - 2,054
     - 642.7
   * - register file, read ports and bypass
     - 3,125
     - 424.3
   * - lane 0
     - 8,348
     - 1,276.3
   * - lane 1
     - 8,071
     - 1,250.5
   * - shared by several units
     - 185
     - 17.7
   * - reaching no data input
     - 4,523
     - 427.0

The register file takes 1,067 um2 against 2,527 um2 for both lanes, a ratio of 0.42, the same as
after placement (1,058 against 2,490 um2).


Register-file hold and the new reports on route-4
-------------------------------------------------

The register-file report with hold, the path classes and the hand-off figures were run on copies
of route-4's final database, DEF and netlist, its hand-off SPEF of each corner and its sign-off
output. Each target took 13 to 22 seconds on 4 threads. The register file's setup figures are the
same as those of the earlier report, which read the three corners in one session.

.. list-table:: Register-file slack in ps, route-4, mode func
   :header-rows: 1

   * - Corner
     - Port
     - Read setup
     - Bypass setup
     - Read hold
     - Bypass hold
   * - SS
     - 0, 1, 2, 3
     - 145.5, 187.2, 224.5, 219.3
     - 269.2, 238.6, 270.9, 207.4
     - 189.3, 188.8, 216.0, 187.6
     - 143.8, 132.0, 182.2, 143.5
   * - TT
     - 0, 1, 2, 3
     - 396.9, 401.4, 445.9, 441.6
     - 470.2, 441.6, 478.2, 437.9
     - 125.7, 126.1, 151.6, 125.2
     - 94.9, 86.6, 122.3, 93.9
   * - FF
     - 0, 1, 2, 3
     - 531.2, 522.6, 569.4, 560.8
     - 582.1, 558.3, 594.9, 562.7
     - 89.9, 88.4, 113.2, 89.6
     - 67.7, 58.8, 88.7, 65.4

Hold on these paths is no concern. The thinnest is 58.8 ps at FF, on the bypass into lane 1's
combine read (port 1), so the one-cycle bypassed read leaves hold margin at every corner. The
register file takes 1,066 um2 against 2,551 um2 for both lanes, a ratio of 0.42.

The path classes of route-5 are in the run record *Timing of route-5 by path class*. The hand-off
figures of route-4 are these:

.. list-table:: Clock latency at the registers in ps, route-4 (minimum, mean, maximum)
   :header-rows: 1

   * - Corner
     - ``clk``, 7,308 flip-flops
     - ``clk``, 7 SRAM clock pins
     - ``pclk``, 439 flip-flops
   * - SS
     - 258.5, 272.7, 294.3
     - 244.9, 252.5, 260.5
     - 116.5, 119.8, 123.0
   * - TT
     - 188.6, 200.3, 216.1
     - 184.2, 190.0, 194.1
     - 85.8, 88.6, 91.5
   * - FF
     - 148.6, 159.4, 172.6
     - 148.9, 154.7, 159.4
     - 67.6, 70.9, 73.7

The mean over the flip-flops lies within 1.3 ps of the mean clock arrival that the sign-off records
at every corner. The SRAM clocks arrive about 20 ps before the mean of the flip-flops at SS.

.. list-table:: Power in mW, route-4 sign-off, sustained workload at SS
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Specified
     - Total
   * - SRAMs (7)
     - 18.84
     - 0.04
     - 0.90
     - 38.00
     - 57.78
   * - Standard cells
     - 8.50
     - 4.80
     - 0.55
     - 0
     - 13.85
   * - Block
     - 27.34
     - 4.85
     - 1.45
     - 38.00
     - 71.63

The SRAMs' internal, switching and leakage power comes from their typical Liberty view, and the
sign-off adds the specification's 6 mW for each tone SRAM and 2 mW for the channel store on top, so
the SRAM figures are estimates. Scan chains 0 to 6 hold 1,044 flops each on ``clk`` and chain 7
holds 439 on ``pclk``, 7,747 in all.


Power per corner and two path-class fixes on route-5
-----------------------------------------------------

``final-report`` and ``path-classes`` were run with the changes below on copies of route-5: its
final database, DEF and netlist, its hand-off SPEF of each corner and its sign-off output. With 4
threads ``final-report`` took 44 seconds, of which about 10 for each corner's power, and
``path-classes`` 20 seconds. Both passed.

.. list-table:: Power in mW, route-5, sustained workload (``test=workload``)
   :header-rows: 1

   * - Corner
     - SRAMs
     - Standard cells
     - Internal
     - Switching
     - Leakage
     - Specified
     - Total
   * - SS
     - 57.78
     - 13.81
     - 27.28
     - 4.87
     - 1.45
     - 38.00
     - 71.59
   * - TT
     - 57.78
     - 16.20
     - 28.75
     - 6.27
     - 0.96
     - 38.00
     - 73.98
   * - FF
     - 57.78
     - 21.24
     - 31.98
     - 8.10
     - 0.94
     - 38.00
     - 79.02
   * - SS, sign-off
     - 57.78
     - 13.81
     - 27.28
     - 4.87
     - 1.45
     - 38.00
     - 71.59

The SRAMs and standard cells add up to the total, and so do the internal, switching, leakage
and specified power. At SS our figures agree with the sign-off's within 0.004%, the largest gap
being 0.001 mW of internal power (27.279 against 27.278 mW). Summed by instance, they match the
sign-off's ``power/instances.tsv`` everywhere but in the seven SRAMs and two clock gates, by at
most 0.12 uW each. Our session reads the clocks of the constraints, so those clock pins take the
clock's own two edges per nanosecond, where the sign-off, which defines no clock, applies the
workload's 1.99991.

The cells draw 17% more at TT and 54% more at FF than at SS. The ASAP7 corners raise the supply
from 0.63 V at SS to 0.70 V at TT and 0.77 V at FF, and the cells' internal and switching power
grow with it. Leakage is highest at SS, whose libraries are characterised at 100 C, against 25 C
at TT and 0 C at FF. The SRAM figure is the same at every corner. Their models have a single typical view,
and their specified power does not depend on the corner, so it is an estimate at every corner.

``path-classes`` printed negative delays, clock-to-output times and skews on a placed layout (for
example ``-2255.0 ... -3020.7 -1236.4`` on a copy of the placed views in ``build/layout``). On a
placed block the clocks are ideal, and the timed path
starts at a clock arrival of 0. The arrival properties of a pin, which the script took for the
launch and capture clock, still give the propagated arrival through the unbuffered clock nets,
3,104.7 ps late at the launch register of the worst path, with a slew of 1,278 ps. The script now
reads the clock arrivals from ``report_arrival``, as the timed path has them. On route-5 the ten
worst paths keep the same figures as before.

.. list-table:: Worst setup path at SS on the placed block (``u_lane_1.combine_qi_3[0][7]`` to
   ``u_lane_1.combine_q_4[15]``, 89.8 ps slack)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Delay (ps)
     - -2,255.0
     - 849.7
   * - Wire share
     - -0.1%
     - 0.4%
   * - Clock to output (ps)
     - -3,020.7
     - 83.9
   * - Skew (ps)
     - -1,236.4
     - 0.0

The stop of ``path-classes`` on route-5 came from the way the script compared the classes with the
sign-off's table, which the layout change brought out. The run record *Timing of route-5 by path
class*, section Agreement with the sign-off, gives the cause, the new comparison and the agreement
on route-5.

``make signoff`` now runs ``final-report`` after ``checks-final``, on the default views and the
copy of the sign-off's tables in ``build/checks/signoff``.

Failing on bad inputs
---------------------

Each check was run once on an input broken on purpose, made from the same copies under
``build/checks/bad/``, or for the last three checks from the route-4 copies. The endpoint check
of ``path-classes`` and the power per corner were broken on the route-5 copies. Every one exited
non-zero. The sign-off's fault check plants faults of the same kinds in a copy of the project in
every sign-off run, as *Planted faults for our own checks* describes. ``final-report`` has no
planted fault there yet.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Bad input
     - Result
   * - ``scan-sim``
     - placed netlist with the scan enable of ``u_work_regfile.g_entry[5].channel_word[7]``
       tied to 0, chains intact
     - the trace passed, the shift failed: ``chain 2: bit 2 of the pattern left as x,
       expected 1`` and ``SCAN SHIFT FAIL, 96 errors``
   * - ``scan-sim``
     - same flop with its scan input moved to ``scan_in[3]``
     - ``ERROR the chains could not be traced: chain 2:
       u_work_regfile.g_entry[1].channel_word[7]$_SDFF_PP0_ reaches nothing``
   * - ``fourstate``
     - ``rtl/tone_ingress.sv`` with the reset of the skid-buffer count removed
     - ``tone_in_ready is x after clk edge 50`` and on, then ``FOURSTATE FAIL, stopped after
       2000 cycles with 0 of 36 words out, 1950 unknown outputs``
   * - ``bench-fourstate``
     - a copy of the cases with one bit of the workload's fifth expected output word flipped
     - ``ERROR: output word 4`` with the one differing digit, ``BENCH FAIL test=workload``, and
       the rule stopped with ``no BENCH PASS``
   * - ``slvt-share``
     - placed DEF with the scan flops, full adders, ``AO32``, ``NOR2`` and ``OA332`` cells
       turned to SLVT
     - ``FAIL SLVT share 51.3% is over 35%``
   * - ``regfile-report``
     - placed DEF with ``u_lane_1`` renamed
     - ``ERROR regfile report: no register matches u_lane_1.channel_2* u_lane_1.scale_2*``
   * - ``regfile-report``
     - placed database with constraints that define ``pclk`` only
     - ``ERROR regfile report: no timed read or bypass path into port 0 at corner ss``
   * - ``regfile-report``
     - route-4 with constraints that add a hold false path to lane 0's combine-read capture
       registers
     - ``ERROR regfile report: no timed read or bypass path into port 0 at corner SS (hold)``
   * - ``path-classes``
     - route-4 with constraints that add a false path to every input pin of the channel store
     - ``ERROR path classes: class channel_store_write has no setup path``
   * - ``path-classes``
     - route-4's sign-off output against the placed DEF
     - ``ERROR path classes: build/ref/route4_signoff/report.json is of another layout: its DEF
       build/layout/final.def differs from build/layout/placed.def``
   * - ``path-classes``
     - route-5 with a copy of the sign-off's SS table that lacks the row of
       ``u_tone_buffer.tone_1[78]``
     - ``ERROR path classes: the two timers time different setup endpoints: 1 here only, the
       first u_tone_buffer.tone_1[78]$_SDFF_PP0_/D``
   * - ``final-report``
     - the same, with ``FINAL_DEF`` the placed DEF
     - the same message from ``final report``
   * - ``final-report``
     - a copy of route-4's sign-off report without its power check
     - ``ERROR final report: ... report.json has no passed power check``
   * - ``final-report``
     - route-4's netlist with the scan input of one chain-7 flop cut
     - ``ERROR final report: chain 7: u_apb_config.g_staging[3].mask[2][5]$_DFFE_PP_ reaches
       nothing``
   * - ``final-report``
     - a SPEF name that does not exist for TT
     - make stopped with ``No rule to make target``
   * - ``final-report``
     - route-5 with the router's own extraction as the SS SPEF, without via resistance
     - ``ERROR final report: the switching power at SS is 5.028 mW here and 4.867 mW in
       build/ref/route5_signoff/report.json, more than 0.1% apart``
   * - ``final-report``
     - a copy of route-5's sign-off output whose activity file lacks the line of
       ``u_tone_buffer.u_tone_3.u_ram.clk``
     - ``ERROR final report: connected pins without activity in ...activity.tcl: 1, the first
       u_tone_buffer.u_tone_3.u_ram/clk``

   * - ``power-items``
     - release 1.2's copied instance table with the last column cut from the line of
       ``spare_apb_flop_0``
     - ``ERROR power items: build/checks/1.2/signoff/power/instances.tsv:105061: unread line:
       spare_apb_flop_0 ...``
   * - ``power-items``
     - ``RELEASE=1.1``, whose tables were not copied
     - make stopped with ``No rule to make target 'build/checks/1.1/signoff/power/instances.tsv'``
   * - ``power-items``
     - a copy of release 1.2's report with ``power_mw`` 71.9
     - ``FAIL power items: the table gives 71.670 mW, the sign-off's report 71.900 mW``
   * - ``power-items``
     - release 1.3's placed instance table with ``u_tone_4``, whose clock never runs, given the
       free-running clock's 2.69 mW of internal power
     - ``ERROR power items: u_tone_buffer.u_tone_4.u_ram: internal power 2.6899 mW in the table,
       against 0.0000 mW at its clock pin and at most 0.5065 mW at its data pins ...``
   * - ``placed-power``
     - the placed run's SAIF without the net of ``u_tone_0``'s gated clock
     - ``ERROR workload activity: net _08682_ is not in ...``
   * - ``check-spares`` (release 3.0)
     - a copy of ``compact/flow/spares.tsv`` with three inverters in the lanes' cluster, not two
     - ``FAIL spare table /tmp/bad_spares.tsv: cluster lanes has counts ['2', '2', ...], not
       ['3', '2', ...]``; a missing table gave ``FAIL spare table: [Errno 2] No such file``
   * - ``check-abstract`` (release 3.0)
     - the compact abstract with ``tone_in_valid`` and ``tone_in_ready`` swapped (planted fault
       ``abstract_pins_swapped`` of the release 3.0 sign-off)
     - ``FAIL north order: 2 of 286 pins out of the reference's order, first tone_in_ready in
       place 277``
   * - ``check-floorplan`` (release 3.0)
     - the compact placement checked against release 1.3's die, and release 1.3's against the
       compact die
     - ``FAIL die size`` both ways
   * - ``check-floorplan`` (release 3.1)
     - a copy of release 3.1's settings including a copy of the compact part's with
       ``MAX_ROUTING_LAYER`` at M8, and one whose include names a variable other than its folder
     - ``FAIL routing layers: signals route up to M8, M7 expected``, and ``ERROR the check could
       not run: ... names a variable other than the config's folder`` (exit 2)
   * - ``check-chains`` (release 3.1)
     - a copy of release 3.1's clock-tree DEF in which chain 7's ``scan_out`` buffer and the scan
       input after ``u_config_ack_sync.first_stage`` trade places (planted fault
       ``scan_end_on_first_stage`` of the release 3.1 sign-off)
     - ``FAIL scan chain 7: 28 flops on pclk, ends on a synchronizer's first stage`` and ``FAIL
       chain membership: 413 scan flops on no chain or several``
   * - ``check-chains`` (release 3.1)
     - the same DEF with the ``scan_out`` buffers of chains 6 and 7 on each other's chain
     - ``FAIL scan chain 6: 1045 flops on clk, does not reach scan_out, ends at scan_out[7]``,
       and the same for chain 7
   * - ``check-chains`` (release 3.1)
     - the same DEF with chain 7's ``scan_out`` buffer moved onto the output of
       ``u_config_ack_sync.first_stage``, whose next flop stays on it. The walk before this change
       passed chain 7 with all 441 flops.
     - ``FAIL scan chain 7: 28 flops on pclk, does not reach scan_out, forks after
       u_apb_config.u_config_commit.u_config_ack_sync.first_stage$_DFF_P_, ends on a
       synchronizer's first stage``
   * - ``check-chains`` (release 3.1)
     - the same DEF cut short at 8 MB
     - ``ERROR the check could not run: ... no NETS section`` (exit 2)
   * - ``final-report`` (release 3.1)
     - release 3.1's clock-tree netlist as planted by ``scan_input_cut --release 3.1``, which tied
       the scan input of ``u_status_ack_sync.first_stage``, traced by ``scripts/scan_chains.py``
       as ``final-report`` traces it
     - ``ERROR the chains could not be traced: chain 7:
       u_apb_config.u_config_commit.u_config_ack_sync.first_stage$_DFF_P_ reaches nothing``
   * - ``scripts/hold_classes.py``
     - a file of text and a one-line module, neither of which it reads as a netlist
     - ``FAIL hold classes: /tmp/bad.v: no module`` (exit 2)
   * - ``scripts/signoff_space.py``
     - six runs of 2,000 cores each, and a copies folder that does not exist
     - ``FAIL space: 95.7 GB free on the disk of /var/tmp and /var/cache/slic/build, 10050.1 GB
       needed`` and ``FAIL space: copies folder ... is not a folder``

Two other bad inputs passed the four-state check. With the reset term taken off the egress
head's clock gate, the gate's enable is unknown in the first reset cycle, and the simulator takes
the unknown edge on the gated clock as a rising one, which loads the reset value. In silicon that
gate could start closed and leave the head word unreset, so the check is optimistic where an
unknown enable meets a clock gate. The gate-level runs of sign-off from random and all-ones
starts are the check for that case. With the reset taken off the head word itself, the gate is
open during reset and the word loads the output of the word pipe, which is reset, so the outputs
are known from the fourth edge as required.


The clock-tree DEF and netlist of release 3.1 above were copies taken while its layout was still
being iterated, after the chain-order stage and before any routed view existed. On the unchanged
copy ``check-chains`` passed all 14 items, with its chains in their order on the tree, and so it did
on release 3.0's routed DEF. ``check-floorplan`` gave the same items as before on the placed DEFs of
releases 1.0, 2.0, 1.3 and 3.0, with the ``scan_out`` buffer item added and passing. Release 3.1's
settings only include the compact part's and add to them, and before the check followed the include
they failed it on release 3.1's placement with ``FAIL routing layers: signals route up to an unset
layer``, ``FAIL flow hooks`` and three times ``FAIL SRAM channel: 10.000 um ... 12 um expected``.
Now ``make RELEASE=3.1 check-floorplan`` passes all 39 items.


Not covered
-----------

The scan shift runs without delays, so it shows connectivity and the shift order,
not shift timing, which sign-off times in mode ``shift``. Capture through the functional paths is
not exercised. The four-state check covers power-up only, and each reset alone in mid-traffic is
left to the testbench. It checks that outputs are known, not their values.
