Planted faults for our own checks
=================================

Each of our own checks was seen to fail once on a bad input made by hand (*Project checks beyond
sign-off*, section Failing on bad inputs). The sign-off's fault check now repeats that on every run
that includes it. Each ``[[fault]]`` entry of the sign-off configuration plants one mistake in a
copy of the project and its build, and the entry passes only if its command passes on a clean copy,
fails on the planted one and prints the expected text. The RTL, flow and constraint faults are
patches in ``tests/faults/``. The layout and hand-off faults are edits of the copy's placed
netlist or DEF, of its routed netlist or DEF, or of its hand-off views, by
``tests/faults/plant.py``, since the layout itself would take far too long to rebuild.

The layout commands name the placed DEF (or the routed database) with make's ``-o``. The stage
hashes hold absolute paths, so in the copy they would otherwise start the layout again from
synthesis. The hand-off SDC rule is forced with ``-B`` because its target is a file, and its router
session is held to four threads. The hand-off view checks have no prerequisites and read
``build/handoff`` as it stands. ``final-report`` also names the routed views and the hand-off SPEF
with ``-o``, because a planted DEF would otherwise start the extraction again.


Faults
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 36 28

   * - Fault
     - Target
     - Planted
     - Printed
   * - ``scan_gate_tied``
     - ``scan-sim``
     - the clock gate of egress wait slot 0 with its test enable tied low, so its 104 flops hold
       in shift whenever the functional enable is low
     - ``SCAN SHIFT FAIL, 192 errors``
   * - ``scan_flop_skipped``
     - ``scan-sim``
     - ``u_work_regfile.g_entry[0].channel_word[13]`` left off its chain by the stitching, its
       successor taking its scan input and its own scan input tied low
     - ``FAIL 1 scan flops on no chain``
   * - ``skid_count_unreset``
     - ``fourstate``
     - the tone ingress skid count without reset, behind ``tone_in_ready``
     - ``FOURSTATE FAIL, stopped after 2000 cycles with 0 of 36 words out``
   * - ``ready_bits_unreset``
     - ``bench-fourstate``
     - the register file's ready bits without reset
     - ``tone_out_valid is unknown`` in run ``late_channel``, then ``no BENCH PASS``
   * - ``stall_window_pair_error``
     - ``bench-run BENCH_RUN=stall``
     - PAIR_ERR inverted in the STATUS snapshot that first shows STALL set (releases 1.2 to 3.1)
     - ``read of STATUS: 0004000e, expected 00040007 with STALL either``, at reads in the STALL
       window of the stall run
   * - ``stall_rise_late``
     - ``bench-run BENCH_RUN=stall``
     - STALL's rise let into the STATUS snapshot only at every fourth capture (releases 1.2 to
       3.1)
     - ``STALL reads 0 138.8 ns after the record set it to 1`` (129.0 ns at 833 ps), at six
       reads after the STALL window
   * - ``slvt_library``
     - ``slvt-share``
     - every LVT cell with an SLVT twin placed as SLVT, as if synthesis had read the SLVT
       libraries
     - ``FAIL SLVT share 100.0% is over 35%``
   * - ``sram_turned``
     - ``check-floorplan``
     - ``u_tone_buffer.u_tone_3`` turned from MX to R0
     - ``FAIL SRAM orientation`` and a macro gap without a blockage
   * - ``pins_swapped``
     - ``check-floorplan``
     - ``tone_in_valid`` and ``tone_in_ready`` in each other's places
     - ``FAIL north pins: 286 pins, out of order``
   * - ``signal_layer_raised``
     - ``check-floorplan``
     - the layout settings with signals up to M8
     - ``FAIL routing layers: signals route up to M8, M7 expected``
   * - ``regfile_entry_cut``
     - ``regfile-report``
     - the outputs of the lane-0 entry copy (``u_tone_buffer.lane0_entry_1``) left off their
       nets, so read port 0 has no address path
     - ``no timed read or bypass path into port 0 at corner SS (setup)``
   * - ``hold_false_path_widened``
     - ``regfile-report``
     - the hold false path from ``pclk`` to ``clk`` without its ``-from``, so that it takes hold
       off every path into ``clk``
     - ``no timed read or bypass path into port 0 at corner SS (hold)``
   * - ``store_false_path``
     - ``path-classes``
     - a false path to the channel store's write data written with a wildcard that matches
       every input pin of the store
     - ``ERROR path classes: class channel_store_write has no setup path``
   * - ``sram_buffer_removed``
     - ``sram-clocks``
     - release 1.3's clock-tree DEF without the buffer at the clock pin of
       ``u_tone_buffer.u_tone_2.u_ram``, so that the SRAM's clock gate drives the pin
     - ``FAIL sram clocks: u_tone_buffer.u_tone_2.u_ram/clk rise transition 236.4 ps at SS, over
       the macro's 227.0 ps``, and at each corner ``... is not driven by a buffer from its clock
       gate``
   * - ``sdc_comment_unmarked``
     - hand-off SDC, mode ``func``
     - the writer puts the case-analysis comments in without their ``#``
     - ``does not read back: ... invalid command name "Functional"``
   * - ``sdc_line_overwritten``
     - hand-off SDC, mode ``func``
     - the writer puts the comments in place of the line above ``set_case_analysis``, which
       drops the driving cell of ``tone_in_symbol[0]``
     - ``FAIL constraints: 1189 lines read back, 1190 written``
   * - ``store_at_origin``
     - ``check-floorplan``
     - the channel store left by macro placement at the die's origin, fixed
     - ``FAIL macros in core: outside the core: u_chan_store.u_ram at 0.000 0.000 to 16.720
       21.600 um``, with the row edge and macro gap rules
   * - ``setup_uncertainty_typo``
     - ``regfile-report``
     - the setup uncertainty of ``clk`` written as 300 ps in place of 30
     - ``FAIL regfile slack: port 1 read setup -113.4 ps at SS`` and five more paths at SS
   * - ``lef_pins_swapped``
     - ``check-handoff-lef``
     - ``apb_ready`` and ``apb_slverr`` in each other's places in the hand-off LEF
     - ``FAIL west order: out of order: apb_slverr before apb_ready``
   * - ``pin_order_stale``
     - ``check-handoff-lef``
     - the hand-off pin-order file with ``tone_in_valid`` and ``tone_in_ready`` swapped
     - ``FAIL pin-order file: build/handoff/slic_pin_order.txt differs from flow/pin_order.txt``
   * - ``spef_net_lost``
     - ``check-handoff-netlist``
     - the ``D_NET`` of ``tone_in_valid`` taken out of the slow SPEF
     - ``FAIL slic_slow.spef nets: 45441 nets, 45442 with a wire in the netlist, missing
       tone_in_valid``
   * - ``scan_input_cut``
     - ``final-report``
     - the scan input of ``u_apb_config.g_staging[3].mask[2][5]`` on chain 7 tied low in the
       routed netlist
     - ``ERROR final report: chain 7: u_apb_config.g_staging[3].mask[0][5]$_DFFE_PP_ reaches
       nothing``
   * - ``filler_removed_after_signoff``
     - ``final-report``
     - the first decap taken out of the routed DEF after the sign-off
     - ``ERROR final report: build/checks/signoff/report.json is of another layout``
   * - ``liberty_fast_as_slow``
     - ``check-handoff-liberty-slow``
     - the slow timing model replaced by a copy of the fast one
     - 726 ``FAIL`` lines at SS, among them ``FAIL SS tone output setup: no port compared``
   * - ``instance_power_line_cut``
     - ``power-items``
     - the last column cut from the first flip-flop line of the sign-off's instance power table
       (release 1.3 only)
     - planted by hand on release 1.2's copied tables: ``ERROR power items:
       build/checks/1.2/signoff/power/instances.tsv:105061: unread line: spare_apb_flop_0 ...``

The ready bits fault is one that only four states show. With it, the sign-off's own bench, which
runs in two states and starts every register at 0, passed all 13 of its items.

The two STALL window faults change only what a STATUS read returns within 12 ``pclk`` cycles of
STALL being set, or just after that. The stall run as it stood before its window segments passed
on both, on release 1.2's sources at 1 ns and on release 2.0's at 833 ps, since its reads all come
30 ``pclk`` cycles or more after the edge that set STALL.

The last eight were planted on the views of route-5.


Macros inside the core and the register-file slack bar
------------------------------------------------------

When the first faults were planted, two rules were missing. The floorplan check had no rule that
every macro lies inside the core, so an SRAM moved off the outline was caught only through the
row edge and gap rules. The register-file report printed its slack and never failed on it,
although the specification requires a read, bypass included, to complete in one cycle.

The floorplan check now fails when any of the seven macros reaches outside the core, which it
takes as the bounding box of the rows. The register-file report now fails when any read or
bypass path has negative setup slack, or any of them negative hold slack, at SS, TT or FF. Both
pass on the placed views of route-5, whose worst register-file slack at SS is +156.6 ps (read,
port 1, placement estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bad input
     - Before
     - After
   * - channel store fixed at the origin (``store_at_origin``)
     - ``FAIL SRAM row edges`` and ``FAIL macro gap``
     - the same, and ``FAIL macros in core``
   * - channel store moved 98 um west, off the outline
     - ``FAIL macro gap: 98.080 um after u_chan_store.u_ram``
     - the same, and ``FAIL macros in core: ... at -20.000 2.160 to -3.280 23.760 um``
   * - ``clk`` setup uncertainty of 300 ps (``setup_uncertainty_typo``)
     - report printed with -113.4 ps on the port 1 read at SS, exit 0
     - six paths listed as ``FAIL regfile slack``, exit 1
   * - the placed timer table at FF with the port 3 bypass hold set to -2.5 ps by hand
     - report printed, exit 0
     - ``FAIL regfile slack: port 3 bypass hold -2.5 ps at FF``, exit 1


A gap in the SDC read-back
--------------------------

The read-back of the hand-off SDC compared three figures with the constraint session: the number of
clocks, the number of port delays and the worst setup slack at SS. A damaged line that moves none
of them read back as ok. We showed that on the routed block of route-4 by changing one line of
``slic_func.sdc`` at a time and running the read-back on it, and by the writer fault
``sdc_line_overwritten``.

The constraint session now keeps the constraints that it wrote next to its reference figures, and
the read-back writes the file out again and fails at the first line that differs, comments aside.
On the unchanged block both modes read back line for line, 1,190 lines each.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Damaged line
     - Before
     - After
   * - ``set_clock_uncertainty -hold`` of ``clk`` from 8 to 0 ps
     - ok
     - FAIL at line 4
   * - bound from ``clk`` to ``pclk`` from 1,000 to 10,000 ps
     - ok
     - FAIL at line 780
   * - ``-max`` input delay of ``tone_in_valid`` from 450 to 50 ps
     - ok
     - FAIL at line 477
   * - driving cell of ``tone_in_symbol[0]`` lost (``sdc_line_overwritten``)
     - ok
     - FAIL at line 1183
   * - comments without ``#`` (``sdc_comment_unmarked``)
     - does not read back
     - does not read back

A missing reference file ends the read-back with an error.


The sign-off's tables
---------------------

``final-report`` and the timing-model part of ``check-handoff`` read tables from the sign-off's
output folder, and the sign-off's fault copies keep only ``report.json`` of that folder, whatever
``needs`` names. These checks, and ``path-classes`` in ``make checks-final``, now read a copy of
the tables in ``build/checks/signoff``. ``make signoff-tables`` makes it from
``build/signoff/slic``, and ``make signoff`` runs it after the sign-off and before the project
checks. The rule empties the folder first and stops at the first missing file, so a failed copy
leaves the checks nothing to read. The copy holds exactly the files that the checks read:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Read by
   * - ``report.json``
     - ``final-report``, ``path-classes``
   * - ``power/power.tcl``, ``power/instances.tsv``, ``activity/activity.tcl``
     - ``final-report``
   * - ``timing/func/SS/sta.tsv``, ``TT``, ``FF``
     - ``path-classes``, ``check-handoff-liberty-slow``, ``-typical`` and ``-fast``

For the runs below the copy was made from the sign-off of route-5, whose ``report.json`` was the
same as the one in ``build/signoff/slic``. ``make signoff`` itself was not run with the copy step.
The rule was also run from ``build/signoff/slic`` into a scratch folder, which came out equal,
and from a folder that did not exist, where ``cp`` failed and make stopped.

``final-report`` and ``path-classes`` compare the DEF that the copied ``report.json`` names with
the DEF that they check, so a copy left from another layout fails. We showed that with a copy
made from the sign-off of route-4, checked against the route-5 views.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Check
     - route-5 copy
     - route-4 copy
   * - ``final-report``
     - pass
     - ``ERROR final report: connected pins without activity in .../activity/activity.tcl:
       5013, the first _36081_/A``
   * - ``path-classes`` on the routed block
     - pass
     - ``ERROR path classes: .../report.json is of another layout: its DEF
       build/layout/final.def differs from build/layout/final.def``
   * - ``check-handoff-liberty-slow``
     - pass
     - 9 of the 10 interface groups ``FAIL`` at SS, for example ``FAIL SS tone output setup: 103
       ports against the sign-off, ... 3 failed``

The route-4 activity stops ``final-report`` before its DEF comparison, because it has no activity
for 5,013 connected pins of route-5. ``filler_removed_after_signoff`` exercises that comparison on every
fault run.

The timing-model check has no such comparison. It reads only ``sta.tsv`` and failed on the
route-4 copy only because the slacks had moved beyond its tolerances. A copy from a layout that differs
in a way that moves no port's slack by more than those tolerances would pass it.


Time
----

``signoff run signoff/slic.toml --only faults -j 1`` took 308 and 286 s in two runs for the
twenty-one faults on route-5. The ``final-report`` commands took 38 to 57 s, clean or planted,
because they run six timer sessions on the routed block. ``check-handoff-netlist`` on the planted
SPEF took 51 and 64 s, ``check-handoff-liberty-slow`` 45 s clean and 7 s planted, and every other
command between 2 and 18 s. The rest is the copies. The eighteen faults without the routed ones took 160 and 167 s in two earlier runs.

The three faults that read the copied sign-off tables (``scan_input_cut``,
``filler_removed_after_signoff`` and ``liberty_fast_as_slow``) are marked ``release``. In a clean
checkout the tables exist only once ``make signoff`` has ended, and its own sign-off run is the one
that writes them: that run stopped on these three, each failing without its fault for the missing
tables. The release run, which follows ``make signoff``, plants all twenty-one, and ``make signoff``
plants the other eighteen.
The copies hold the built files under 1 MB and the files that the entries name in ``needs``: the
placed netlist and DEF, the synthesized netlist, the routed database, netlist and DEF, the
hand-off netlist, the slow and fast timing models, the SPEF of each corner, and the copied
sign-off tables.


Not covered
-----------

The layout faults of the fault check are planted in the placed views, and its hand-off faults
in the LEF, pin-order file, SPEF and slow timing model. The two routed faults are planted in the
routed netlist and DEF that ``final-report`` reads. None is planted in the routed views that
``path-classes`` and the other parts of ``make checks-final`` check, and only the slow corner's
model check has a fault. The fault copies take the working tree as it stands, uncommitted edits
included.

``check-handoff-sdc`` and ``handoff-budgets`` have no planted fault. The first only shows the
outcome that the hand-off SDC rule logged, which the two SDC writer faults exercise.
