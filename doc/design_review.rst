============================
Upwelling-SLIC design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and read only
the requirements and the plan. They went through it in three passes: ordinary operation, limits
with errors and mode changes, and budgets. A second review later worked five more cases through
the plan. Both reviews were done by reading, and nothing was run in either. Each finding below was
shown with a failing case, and the specification carries each fix as built. The last column names
what covers it in this repository. Bench runs are named by their ``test=`` setting, and layout
runs by their name in the run records (place-1 to place-8, route-1 to route-4). The floorplan
check runs in CI on every placement. The block is signed off on route-4, whose whole sign-off
ends in ``SIGNOFF PASS``.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With two fixed banks of three SRAMs, symbols of 100, 6 and 50 RBs made the 50-RB symbol
       wait for a bank to drain. The reader idled 264 cycles and the run gave 1.56 tones a
       cycle, and alternating 100 and 50 RBs gave 1.5.
     - The six SRAMs form a pool and are taken one at a time, the lowest-numbered free one
       first. An SRAM is free again from the cycle after the read of its last filled word is
       issued. (SR-2 extends this.)
     - ``test=workload`` with back-to-back 100-RB symbols and ``test=mixed`` with 100, 6, 50 and
       with 100 and 50 alternating, each segment at exactly 2.0 tones a cycle. The route-4
       sign-off reads 2.0 from ``test=workload``. The specification names the traffic for which
       2.0 holds.
   * - DR-2
     - serious
     - The register-file ready flag was set by the scale write and never cleared. With the
       channel a symbol late, RB 100 found entry 4 still ready from RB 84 and was cancelled
       with RB 84's channel.
     - One ready bit per entry beside the array, set by the scale write and cleared when the
       entry is freed.
     - ``test=late_channel``, bit-exact, with the channel a symbol late and with the channel
       trickling at one RB every 8 and every 40 cycles. The 40-cycle segment makes the reader
       wait at every entry and catches a ready bit that is never cleared (run record Mutants).
   * - DR-3
     - serious
     - With ``tone_out_ready`` registered at the pin, a one-cycle dip in ready lost word ``k``
       and sent word ``k+1`` twice.
     - The egress head pops on the pin's ready directly. The advance signals are registers,
       decided from the egress occupancy with no pop counted, and the egress holds the head and
       three waiting words, so an entering word always finds room and no copy of ready is
       needed.
     - ``test=backpressure``, with single-cycle dips at every phase and then random ready,
       checked bit-exact with word counts.
   * - DR-4
     - serious
     - Stage registers behind clock gates enabled by advance and valid, with synchronous reset.
       The gates stayed shut or unknown through reset, the valid bits stayed unknown or stale,
       and ``tone_out_valid`` was unknown after reset.
     - The synchronised reset enables all gates, and the valid bits are clocked by advance
       alone.
     - The four-state reset simulation (``make fourstate``, both release orders), in which no
       control output may be unknown after reset, the sign-off's gate-level runs from random and
       all-ones starts, and ``test=core_reset`` with ready high only every third cycle.
   * - DR-5
     - serious
     - A tone symbol with a partial last RB (50 words, say) did not free that RB's entry, and
       ``RF_DEPTH`` RBs later both inputs stalled for good.
     - The loader writes one entry for each tone RB, partial ones too, and an entry is freed
       after its RB's last word, the sixth or the symbol's last.
     - ``test=errors``, with symbols of 1, 50 and 650 words, one of 72 words cut by the next
       ``first`` and stray words in mid-traffic, each followed by normal symbols that must come
       out bit-exact.
   * - DR-6
     - serious
     - The commit was a toggle. ``presetn`` after an even number of commits sent nothing and the
       core kept cancelling, and ``rst_n`` alone made the core reload staged words that had not
       been committed.
     - A committed copy in the ``pclk`` domain and a four-phase request and acknowledge, which
       each reset returns to idle. A new request follows ``presetn`` and a core reset, and
       PENDING holds until the acknowledge.
     - ``test=core_reset`` (resets after one and after two commits, with staged words not
       committed, which must not be applied) and ``test=apb_reset`` (one reset after a commit and
       one with a commit pending), each in mid-traffic and each followed by symbols checked
       against the configuration that must then apply.
   * - DR-7
     - serious
     - The latency was counted from a tone SRAM read, which the bench cannot see, so the latency
       limit could not be measured.
     - The specification fixes the ingress delay from a symbol's last accepted word to its
       first read, and the bench derives the read-to-output latency from port events.
     - ``test=workload`` prints ``FIGURE tone_latency_cycles``, and ``test=ingress_delay``
       checks the delay exactly.
   * - DR-8
     - serious
     - ``tone_in_ready`` stayed high for two or three edges after ``rst_n`` fell, and the skid
       buffer was cleared at the edge that took a transfer.
     - The ready and valid outputs are their registers ANDed with the synchronised reset, and
       the interface gives the reset window in edges.
     - ``test=core_reset`` and ``test=apb_reset`` check at every edge of each reset window
       that the ready and valid outputs are low and no transfer completes. Stream words are
       offered through the reset, so the first transfer falls in the first cycle after it ends,
       and an APB read held through ``presetn`` must complete at the third edge after the
       release.
   * - DR-9
     - serious
     - 20 um SRAM channels left a logic region 62 um wide that started at about 67% and placed
       near 79%, while the channels sat near 6%.
     - 12 um channels under soft blockages, with a tap in each channel row segment and a
       1.0 um row halo around each macro. The region west of the SRAM row is 92.64 um wide in
       the built outline.
     - The placement runs place-3 and place-7 (logic region 41.3%, north strip 40.2% on
       place-7) and the global routes of route-2 to route-4 (no gcell over capacity), the
       layout picture of route-4, and the floorplan check in CI, which holds utilization,
       keep-outs, channel width and fill, macro orientation, pins, chains and layers. It was
       shown failing on a planted layout.
   * - DR-10
     - serious
     - M5 straps lay only over the SRAMs, and M6 and M8 were both horizontal with only via stacks
       on M7. Seven of eight rails in the logic region got no via.
     - Vertical M5 straps over the whole core, then M6, M7, M8 and M9 straps alternating in
       direction, at pitches denser than first planned, and M5 straps of each SRAM's own.
     - The supply connectivity check that the CI flow runs on both nets once the grid is built,
       the IR estimates of place-3 and place-4 in the power-grid sizing record, and the grid
       and IR (3.7 mV) checks of the route-4 sign-off.

The reviewers also made six lesser remarks, which the plan took in:

- The output sideband and the cancel bits of each tone travel with each word from the read,
  because a symbol's context can be reused before its last word leaves.
- The throughput figure counts the cycles from the first to the last output word, both included,
  so that a run with a single gap cannot read 2.0.
- Both lanes always read the same entry, so synthesis would merge their read ports. Each lane
  carries its own entry number, and synthesis keeps equal registers apart.
- The channel stream carries carrier and symbol tags with ``first``, so that pairing survives a
  reset of this block alone.
- The die, not the core, is fixed at 2:1.
- The cancel decisions that depend on the tone symbol (carrier enable, control region, RE mask)
  come from the tone symbol's context, not from the loader's prefetch of the channel.


Second review
=============

All five cases held for the plan as it then stood. Each is handled in the design as the fourth
column says.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 30 23

   * - ID
     - Severity
     - Failing case
     - How it is handled
     - Covered by
   * - SR-1
     - serious
     - Tone symbols 5 and 6 were buffered and channel symbol 5 was not yet sent when a core reset
       dropped the tones. The tone stream resumed at symbol 7 and the channel stream at 5. Equal
       tags only detected the mismatch. The loader realigned on the next channel ``first``, so
       each tone symbol used up one channel symbol, the offset of two stayed, and nothing
       was cancelled again.
     - Tags are ordered by ``4 * symbol + carrier`` modulo 64. Older channel symbols are
       discarded before a tone symbol is given up, and a newer channel symbol is held while tone
       symbols pass uncancelled.
     - ``test=core_reset`` with the channel two symbols behind the tones at the reset, and
       ``test=errors`` with tag mismatches in both directions.
   * - SR-2
     - serious
     - With four carriers repeating symbols of 100, 6, 6 and 6 RBs, each short symbol held an
       SRAM of its own. The next 100-RB symbol waited 148 cycles for a free SRAM, and the run
       gave 1.65 tones a cycle.
     - A new symbol continues in the unused words of the current SRAM, which closes to writes
       when the reader claims it, a cycle before its first read. The context FIFO keeps each
       symbol's start SRAM and address.
     - ``test=mixed`` with 100, 6, 6, 6 repeated, at exactly 2.0 tones a cycle.
   * - SR-3
     - serious
     - A 6 ns ``rst_n`` pulse between two ``pclk`` edges reset the core and its active
       configuration, but the core-reset-done level was too short for ``pclk`` to sample. No
       reload was requested, the registers still read as enabled, and all symbols left
       uncancelled.
     - A core reset sets a reload flag in ``clk`` that stays set until the committed words have
       been copied. The ``pclk`` side raises a request from the synchronised level of the flag,
       and PENDING reads 1 meanwhile.
     - ``test=core_reset`` with a 6 ns pulse placed between ``pclk`` edges, followed by symbols
       that must be cancelled once PENDING reads 0.
   * - SR-4
     - serious
     - ``presetn`` fell while a commit was pending and the core waited for a symbol boundary.
       The committed copy returned to the defaults at the edge at which the request fell, and
       the core, which sees that fall two or three cycles later, could copy about 200 bits while
       they changed. Zero-delay simulation shows only whole words, and the crossing looks like a
       correct handshake to a CDC check.
     - The request falls at the first reset edge, the committed copy returns to the defaults at
       least one ``pclk`` cycle later, and a new request sends the defaults after the reset.
     - ``test=apb_reset`` with ``presetn`` during a pending commit, followed by symbols that
       must use the defaults. A torn copy cannot show in zero-delay simulation, and no assertion
       checks the order. It rests on the RTL, where the clear comes from a register one ``pclk``
       cycle behind the reset, and on the crossing constraints, which bound the committed words
       to 1 ns and which sign-off times.
   * - SR-5
     - serious
     - After power-up with no tones flowing, the release of ``presetn`` left a commit pending.
       Read as "the first word of a symbol", the symbol boundary did not come while the stream
       was idle, so all staging and commit writes failed and a driver that configures the
       block before starting the receiver waited forever.
     - An ingress with no open symbol is at a symbol boundary, so an idle core copies and
       acknowledges at once. A ``first`` word accepted at the edge of the copy takes the
       configuration from before it.
     - ``test=config``, configuring with the stream idle after power-up and with a commit held
       by an open symbol, and ``test=core_reset``, committing with the stream idle after a core
       reset. No run places a ``first`` word exactly at the edge of a copy. That rule rests on
       the one-cycle-late copy of the active words in the ingress (specification, section
       Configuration).


1.2 GHz speed grade
===================

The plan of the 1.2 GHz speed grade and its locked limits were reviewed by reading, against the
requirements and the records of the built block, and nothing was run in the review. The plan took
in every fix below, and the last column names what covers it in this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - serious
     - The plan spent the four cycles between the 12-cycle latency and the bound of 16 on extra
       lane stages. The specification fixes the read-to-output latency at 12 cycles and the
       ingress delay at 3, and ``test=ingress_delay`` expects a symbol's first word at edge
       ``A+15`` after its last word is accepted at ``A``. One more combine stage puts it at
       ``A+16``, and the run fails at RTL and on gates. A register added on a port path would
       also move the ready-after-reset and first-word-after-core-reset edges that the bench
       checks.
     - The latency stays 12 cycles and the ingress delay 3. Lane paths are closed by synthesis
       and repair at the new clock, SLVT, skew and fanout fixes, and logic moved across the
       existing stage boundaries. An added stage may go only into the scale unit, and the
       specification must then state that an entry's ready bit comes a cycle later when the
       channel is late. No register is added on a port path.
     - The whole locked bench on the grade, at RTL (the sign-off's bench) and on the synthesized
       and routed netlists from four start states (the sign-off's gatesim), and the workload's
       latency figure of 12 cycles, all in the release 2.0 sign-off. No stage was added
       (specification, section 1.2 GHz speed grade).
   * - SG-2
     - serious
     - The locked pending list has the single row ``*``. A row under a released configuration,
       for example one that parks release 1.2's stall run, would pass the lock check, and
       ``make signoff`` would take ``SIGNOFF OPEN``, which exits with 0, for a pass.
     - The row ``*`` stays, because the project's own script keys must remain listable. Nothing
       may be listed under the configurations of releases 1.0, 1.1 and 1.2, the grade's release
       run admits no open item, and the project's sign-off target fails on anything but
       ``SIGNOFF PASS``.
     - ``make signoff`` reads the sign-off's verdict and fails on any verdict but
       ``SIGNOFF PASS``. The project carries no pending list, so nothing is listed under any
       released configuration. The grade's release run is ``signoff run
       signoff/slic_1200mhz.toml --release``, which fails on an open item.
   * - SG-3
     - minor
     - The estimates at 0.833 ns took 166.7 ps off one class and 167.0 ps off the others, and
       left out the clock-gate enables, at +169.6 ps on route-5 and +2.6 ps at the new clock.
     - Every class moved by 167.0 ps, and the clock-gate enables added. The constraints write
       833 ps.
     - The grade's path classes at its first placement (run record *First placement of the
       1.2 GHz speed grade*) and at sign-off (``make path-classes``). The grade's constraints set
       ``clk`` to 833 ps.
   * - SG-4
     - minor
     - The sign-off's frozen check holds the signal pins only. A new power grid could move the M9
       power pins that the modem's grid lands on.
     - The grade's LEF abstract is compared with release 1.2's in size, signal pins and power
       pins.
     - ``make check-abstract``, which compares the size, the class, the 388 signal pins and the
       21 ``VDD`` and 21 ``VSS`` shapes on M9, and which fails on the planted fault
       ``abstract_power_pin_moved`` in the release 2.0 sign-off.
   * - SG-5
     - minor
     - The floorplan check holds the starting utilization to 54% within half a point. The grade's
       netlist, with SLVT and repair, can start above that in the fixed outline, and a second
       register-file array of about 630 um2 alone would give 56.6%.
     - The grade keeps eco-2's outline and reports its starting utilization, which follows from
       its netlist.
     - ``make check-floorplan RELEASE=2.0`` reports the starting utilization in the fixed
       outline, 54.61% for the grade's netlist.

The review also made three lesser remarks, which the plan took in:

- The SRAM power is scaled with the clock to 7.2 and 2.4 mW, which makes the IR analysis harder
  than the specification's figures would.
- The worst paths have 19 to 26 cells of logic.
- At 0.833 ns the lanes' LLR multiply and the scale unit's divider fail too, not only the squares
  and the combine multiply.


Low-power 1.0 GHz part
======================

The low-power plan and its locked limits were reviewed by reading, against the requirements, the
built block's RTL and flow scripts, and the kit's SRAM and clock-gate models. Nothing was run in
the review. The reading put the goal of 60 mW within reach, at about 57.7 mW at SS from the
workload's access counts. The plan took in every fix below, and the last column names what covers
it in this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LP-1
     - serious
     - The plan let each SRAM's clock gate take the place of the macro's ``BUFx8``. An ``ICGx1``
       driving the 25 fF clock pin and its wire gives about 131 ps of delay and 268 ps of
       transition at SS (173 ps at TT), over the macro's 227 ps maximum transition and the
       sign-off's 60 ps clock-pin slew at TT, and its delay swings from about 135 ps at SS to
       60 ps at FF.
     - The ``BUFx8`` stays at each SRAM clock pin and the gate drives it. The gate's and the
       buffer's delay go into the choice of the tree net that feeds them.
     - ``lowpower/flow/cts_repair.tcl`` puts each gate beside its macro's buffer and chooses the
       source net with both delays in the SRAMs' arrival. ``make sram-clocks`` reports the
       transition, insertion delay and skew at the seven SRAM clock pins at SS, TT and FF and
       fails on a transition over the macro's Liberty limit. The sign-off's clock and electrical
       checks pass on the routed block.
   * - LP-2
     - minor
     - The plan said each tone SRAM is enabled at no more than a third of the edges. A macro is
       enabled for whole bursts of up to 256 edges while the writer or the reader is on it, so
       only the six macros' total of two enables a cycle holds.
     - Per-macro duty is not judged against a third. The expected figure comes from the run's
       counts.
     - ``make sram-enables`` counts the enabled edges of each macro on the workload. Two tone
       SRAMs see none, and one sees 3,072 in 6,917 cycles.
   * - LP-3
     - minor
     - The sign-off averages power over the whole workload run, start and drain included. 10,800
       tone and 1,800 channel-store accesses in 6,919 ns give 4.9 mW at the SRAM clock pins,
       where a steady-state reading gave about 6 mW.
     - The estimate uses the run's access counts.
     - ``make sram-enables`` (12,600 edges, 4.90 mW) against ``make placed-power`` on the first
       placement (4.900 mW at the SRAM clock pins), run record *Power by item*.
   * - LP-4
     - minor
     - ``flow/cts_prepare.tcl`` takes each macro's clock pin off its net, and
       ``flow/cts_repair.tcl`` expects that net to carry the ``clk`` port. With the gate inside
       the SRAM wrapper that net is the gate's output, so the hookup would stop with an error or
       leave the gate driving nothing.
     - The low-power hookup takes the gates' clock pins off ``clk`` instead of the macros'.
     - ``lowpower/flow/cts_prepare.tcl`` takes the seven gates' clock pins off ``clk`` and stops
       unless each SRAM is clocked by a gate on a clock port's net. The clock-tree log of the
       release's layout reports the seven gates and each SRAM's arrival against its target.

The review also made two lesser remarks:

- The gate enables should keep about 220 ps of setup slack at SS. They are a class of their own
  in ``make path-classes``, and on the routed block they keep less than that because the gates'
  clock comes early on the shared trunk (see the specification, section Low-power 1.0 GHz part).
- Both consumers of SRAM read data take them only in the cycle after a read, so a stopped clock
  changes nothing at the ports, but the locked model's unknown-after-idle guard no longer fires.
  ``make check-read-window`` gives that guard back on the free clock in a check copy of the
  release's sources and runs every bench run and the four-state starts on it, and it fails on
  the planted fault ``store_data_late``.


Compact part
============

The compact-part plan and its locked limits were reviewed by reading, against the requirements,
the released block's floorplan, placement, spare and abstract scripts and its run records, for
faults against the budgets and at the limits of the smaller outline. Nothing was run in the
review. The outline, pin pitch, channel tracks, port budgets, SRAM read wire, power margin and IR
drop held. The plan took in every fix below, and the last column names what covers it in this
repository.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CP-1
     - serious
     - Both 1.0 GHz flows set the placer's target density to 0.50. In the compact outline the
       cells with their scan flops cover about 5,690 um2 at global placement and the usable rows
       about 9,570 um2, 0.59 on average, so global placement stops on its target-density check.
     - The target density is derived from the usable rows, about 0.62 to 0.65 with today's
       channels; padding only where a report asks for it.
     - The compact part's target density of 0.64 against its usable rows (specification, section
       Compact part: 10,180 um2 of usable rows and 5,868 um2 of placed cells in the chosen
       floorplan, 0.58 on average), and the first placement's log and density by region for each
       of the four floorplan candidates (run record *Floorplan candidates of the compact part*).
       Every candidate placed; none needed padding.
   * - CP-2
     - serious
     - Release 1.1's spare table holds route-5's absolute centres. In the compact die the egress
       cluster lies above the die and the lanes and capture clusters east of the SRAM row's west
       edge, capture on top of ``u_tone_0``, so spare placement stops before the clock tree.
     - The compact part has its own spare table with release 1.1's kinds and counts and centres
       from its own placement.
     - ``compact/flow/spares.tsv``, written by ``make compact-spare-table`` from the compact
       placement, and ``make check-spares RELEASE=3.0``, which holds the routed block to it and
       the table to release 1.1's clusters, kinds, masters and counts. A table from one
       candidate's placement stopped the clock tree of another (cp-d, FLW 905), as the finding
       expects.
   * - CP-3
     - serious
     - The plan took the logic region as the 57.6 um west of the channel store and forecast 75%
       there. By the specification's definitions the logic region comes to about 59% and the north
       strip to about 62% at placement, so the north strip becomes the densest.
     - Both regions are stated by the specification's definitions at one stage, and the north
       strip is named as the first place where density and congestion rise.
     - The placement record's density by region and the global route's overflow and tightest
       gcells for each candidate. The plan's floorplan (cp-a) placed at 59.2% and 60.0% and
       left its overflow in the north strip, and the chosen one (cp-c) at 56.4% and 57.3% with
       no overflow.
   * - CP-4
     - serious
     - The abstract check fails on any change of size or pin shape, so on the compact part it
       fails on the size, every signal pin and both supply pins, and holds neither order nor
       edge.
     - A comparison of the compact abstract with release 1.3's that holds names, directions, uses,
       edges, layers, order and the M9 straps' width, pitch and layer, and reports size and
       positions. The floorplan check takes the compact part's own die and channel width.
     - ``make check-abstract RELEASE=3.0`` (``scripts/compare_abstracts.py --keep pins``), which
       fails on the planted fault ``abstract_pins_swapped`` and on ``abstract_power_pin_moved``
       in the release 3.0 sign-off, and ``make check-floorplan RELEASE=3.0`` with the compact
       die, which reports the starting utilization of 64.0%.

The review also made lesser remarks, which the plan took in: the limit is at least 14% smaller
than release 1.3's die; release 1.3's synthesized cells cover 5,120 um2, so the 214.92 x 107.46 um
outline starts at about 64.0% and is the largest 2:1 outline in whole row pairs under the goal;
the region figures of the plan are route-5's.

Hold and clock recovery on the compact part
===========================================

The release 3.1 plan and its locked limits were reviewed by reading, against the requirements,
release 3.0's routed netlist, its sign-off tables at FF, the scan, repair and planted-fault
scripts and the run records, for faults in ordinary operation, at mode changes and against the
budgets. The premise held: a scan hop on one clock leaf carries almost no hold buffer, and a rate
model fitted to release 3.0's hops put the buffers of chains grouped by leaf at about 900. The plan
took in every fix below, and the last column names what covers it in this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - HR-1
     - serious
     - Leaves ordered by falling arrival. At FF the two ends of most hops arrive within 2 ps, so
       the buffers pay for the derate of unshared clock levels, not for skew, and ordering by
       arrival doubled the scan wire and put about 13 mm more of it across the north strip.
     - Leaves are taken by place along the band, a gate's leaves together, arrival only to break
       a tie.
     - The hop table of release 3.0 (run record *Scan hops and hold buffers of the compact
       part*), the chain-order stage ``recovery/flow/scan_order.tcl``, and the run record *Layout
       runs of release 3.1*: hops by clock level, scan wire in all and across the north strip,
       hold buffers by class and master and the global route's overflow for each ordering tried.
   * - HR-2
     - serious
     - The planted scan cut ties the scan input of a chain-7 flip-flop that follows a cross-gate
       hop in release 3.0's order, and expects the chain to end at its predecessor; both go stale
       with any new order.
     - The tied flip-flop and the expected text come from release 3.1's final chain 7, and the
       release run is tried on a planted copy before the release commit.
     - The fault ``scan_input_cut`` of ``signoff/slic_3_1.toml``: the planting script finds, in
       the final netlist, the flip-flop that follows the chain-7 synchronizer's first stage,
       which no chain may end on, so the expected text does not depend on the order. Planted on a
       copy of release 3.1's final netlist before the release commit (run record *Release 3.1*).
   * - HR-3
     - serious
     - Six sign-offs side by side needed about 50 GiB with the swap added by hand; seven do not
       fit the machine's 48 GiB.
     - ``make signoff-all`` schedules by memory and disk, at most five sign-offs at once, and
       passes without swap.
     - ``scripts/signoff_all.py``, which admits a run only while the runs' memory budgets and the
       free memory hold it, logs the memory every 10 s and fails on any swap in use; its run on
       the seven configurations is in the run record *Release 3.1*.

The review also made lesser remarks, which the plan took in: the scan flip-flop's ``SI`` hold time
at FF is up to about +7 ps for a falling input, so a hop on one leaf keeps about +17 ps; the kit's
delay cells ``HB1xp67`` to ``HB4xp67`` match the tree's don't-use list, so repair after the tree and
after global route could not use them; the ``pclk`` spread comes from the committed-configuration
gate, an ``ICGx2`` driving 204 flip-flops behind an extra ``BUFx12`` level; one net choice moves all
seven SRAM clock pins together, so their mean is aimed and their spread reported; the hand-off gave
no scan definition.

Bench renewal
=============

The bench-renewal plan was reviewed by reading, against the requirements, the bench and its two
release patches, the interface's STATUS, stall and reset rules, the mutant record and proof script,
and the sign-off's rules for bench runs and mutants, for faults in ordinary operation, at resets
and against the budgets. The plan took in every fix below, and the last column names what covers
it in this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BR-1
     - serious
     - The sign-off allows twelve bench runs. The tree has ten and the CLIP and STALL patches add
       one each, so a new run for the window, the unreached branch or a survivor makes thirteen
       and fails the design check of releases 1.2 to 3.1.
     - New tests are new segments of existing runs.
     - The window reads are segments 6 to 9 of the ``stall`` run. ``signoff run --only
       design,bench,coverage`` on every release's sources shows 10, 11 and five times 12 runs
       (run record *Bench renewal: STALL read window*).
   * - BR-2
     - serious
     - A core reset clears every STATUS field and STATUS may show it up to 12 ``pclk`` cycles
       late, so a stepped read checked against one vector value fails on correct RTL.
     - A read whose span holds a core reset must equal the whole status at one ``clk`` edge of
       its span, by the bench's record of the reset edge.
     - The ``stall`` run's window segments across a core reset (24 reads in the span and 8 after
       it on every release with STALL), and the planted faults ``stall_window_pair_error`` and
       ``stall_rise_late`` of the sign-off configurations of releases 1.2 to 3.1.
   * - BR-3
     - serious
     - Keeping a failing run in while asking all seven sign-offs to pass makes ``make
       signoff-all`` fail by design.
     - A confirmed RTL miss stays in as a failing run, and the releases that carry it stand with
       pending rows.
     - ``make signoff-all`` with the renewed bench passed on all eight configurations, release 3.2's
       included, from a clean clone of ``6ffc146``, and every project check passed after it. No
       window read found the RTL wrong, so no release has a pending row (run record *Bench
       renewal: STALL read window*, section All releases with the renewed bench).
   * - BR-4
     - serious
     - The proof script copies the tree's own sources, release 1.0's. The cuts of the seven
       releases differ, and from release 1.3 on each SRAM wrapper's clock gate stops the script,
       so a proof on release 1.0 says nothing of release 3.1.
     - Each proof runs on the patched RTL of every release whose cut differs, the gate's enable
       carried to the cut's macro pins, and one proof stands for releases whose cut files hash
       the same.
     - ``make mutant-proofs``, which proves the pool's invariants and mutants 2 and 95 on the
       pool's cuts (releases 1.0, 1.1, 1.2 and 2.0, 1.3 to 3.1, 3.2) and mutant 25 on the lanes'
       cuts, with one verdict per release and its time (run record *Mutants*, section Proofs), and
       is one of the project checks of ``make signoff``.
   * - BR-5
     - serious
     - A cut through the lanes compares fields that differ by construction, and output equality
       alone does not carry through an induction step for mutants 25 and 95.
     - Mutant 25's cut keeps both lanes whole up to their outputs, and each miter asserts the
       relation between the two copies' states, proved with the output equality.
     - The miters of mutants 2 and 95 assert the copies' relation with equal outputs and assume
       only the invariants that the same cut has proved; each invariant fails on its planted
       fault (``make mutant-proof-faults``) and mutant 103 is found different. Mutant 25's proof
       asserts the relation of the two copies across the loader, scale unit, register file,
       reader and lanes together with the invariants it needs, and a planted wrong relation, a
       planted wrong invariant and a planted RTL fault each fail it (run record *Mutants*, section
       Mutant 25).
