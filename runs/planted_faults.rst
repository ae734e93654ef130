Planted faults for our own checks
=================================

Each of our own checks was seen to fail once on a bad input made by hand (*Project checks beyond
sign-off*, section Failing on bad inputs). The sign-off's fault check now repeats that on every run
that includes it. Each ``[[fault]]`` entry of the sign-off configuration plants one mistake in a
copy of the project and its build, and the entry passes only if its command passes on a clean copy,
fails on the planted one and prints the expected text. The RTL, flow and constraint faults are
patches in ``tests/faults/``. The layout faults are edits of the copy's placed netlist or DEF by
``tests/faults/plant.py``, since the layout itself would take far too long to rebuild.

The layout commands name the placed DEF (or the routed database) with make's ``-o``. The stage
hashes hold absolute paths, so in the copy they would otherwise start the layout again from
synthesis. The hand-off SDC rule is forced with ``-B`` because its target is a file, and its router
session is held to four threads.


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
   * - ``sdc_comment_unmarked``
     - hand-off SDC, mode ``func``
     - the writer puts the case-analysis comments in without their ``#``
     - ``does not read back: ... invalid command name "Functional"``
   * - ``sdc_line_overwritten``
     - hand-off SDC, mode ``func``
     - the writer puts the comments in place of the line above ``set_case_analysis``, which
       drops the driving cell of ``tone_in_symbol[0]``
     - ``FAIL constraints: 1189 lines read back, 1190 written``

The ready bits fault is one that only four states show. With it, the sign-off's own bench, which
runs in two states and starts every register at 0, passed all 13 of its items.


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


Time
----

``signoff run signoff/slic.toml --only faults -j 1`` took 104 s for the thirteen faults, each
command between 1 and 12 s, the rest being the copies. No fault is marked ``release``, so a release
run plants the same thirteen and its fault check should take about as long. A release run can't be
limited to one check, so that was not timed. The copies hold the built files under 1 MB and the
files that the entries name in ``needs``: the placed netlist and DEF, the synthesized netlist, the
routed database and the slow SPEF.


Not covered
-----------

The layout faults are planted in the placed views of route-4 only. No fault was planted in the
routed views that ``make checks-final`` checks, nor in a database for the timer's reports, and
``final-report`` has no planted fault, since it needs a sign-off report of the same layout. The
fault copies take the working tree as it stands, uncommitted edits included.

The floorplan check has no rule that every macro lies inside the core. An SRAM moved off the
outline is caught only through the edge and gap rules (the channel store moved 98 um west gave
``FAIL macro gap: 98.080 um after u_chan_store.u_ram without a placement blockage``). The
register-file report has no slack bar, so a slower read path is reported but does not fail.
