Release 1.3
===========

Release 1.3 is commit ``ef2236f`` (``ef2236f0e47b09c56e1f0ee75c8e07239b7680b5``), the low-power
1.0 GHz part of release 1.2. It hands off lp-2, a layout of its own from synthesis on, with release 1.2's
function, bench and vectors, ``clk`` at 1.0 ns, and eco-2's outline, signal pins, pin order and M9
power pins, so that the modem's floorplan takes the low-power part in release 1.2's place. Each
SRAM's clock is gated by its enable, and the block takes 57.85 mW on the sustained workload at SS
against 71.67 mW for release 1.2 and the goal of 60 mW. Releases 1.0, 1.1, 1.2 and 2.0 are
unchanged and still build from the tree.

How the release is built
------------------------

``lowpower/`` holds what is the release's own: the RTL patch that puts a clock gate in each SRAM
wrapper (``lowpower/rtl/sram_clock_gates.patch``), the layout settings (``lowpower/flow/config.mk``),
the clock-tree scripts that take the gates' clock pins off ``clk`` and hang each gate beside its
macro's buffer (``cts_prepare.tcl``, ``cts_repair.tcl``), the spare cells and their table, and the
make stages (``lowpower/lowpower.mk``). make copies the project to ``build/lowpower/source``,
applies release 1.1's and 1.2's patches and the release's own, synthesizes the copy with the
1.0 GHz constraints, and writes the release's ``design.json``. ``make lowpower-final`` then runs
floorplan, placement, clock tree, global and detailed route, the repair stage on the routed block
and the GDS in ``build/lowpower/layout``. The floorplan, pins, SRAM row, taps and power grid are
the tree's scripts, and the port-register placement is the speed grade's.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Built by
     - Sign-off configuration
   * - 1.0
     - route-5
     - ``make final``
     - ``signoff/slic.toml``
   * - 1.1
     - eco-1
     - ``make eco-1.1``
     - ``signoff/slic_1_1.toml``, frozen start route-5
   * - 1.2
     - eco-2
     - ``make eco-1.2``
     - ``signoff/slic_1_2.toml``, frozen start eco-1
   * - 2.0
     - grade-4
     - ``make grade-final``
     - ``signoff/slic_1200mhz.toml`` with its own limits, frozen start eco-2
   * - 1.3
     - lp-2
     - ``make lowpower-final``
     - ``signoff/slic_1_3.toml`` with its own limits (power at most 60 mW), frozen start eco-2
       (ports, pins, pin order, outline)

``make signoff`` takes release 1.3 by default, the newest release, and fails unless the
sign-off's last line is ``SIGNOFF PASS``. ``make signoff-all`` runs the five configurations side by
side with three cores each.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff-all SIGNOFF_FLAGS=--record``
     - clean clone of ``74be5fa`` (release 1.3's design, before its records)
     - ``SIGNOFF FAIL`` for all five configurations on the planted faults alone, and for slic_1200mhz
       on its mutants too: the faults' project copies and the mutant run found no space left on
       the disk while the five sign-offs ran side by side. Every other check of every
       configuration passed, each run wrote its figures to runs/signoff.csv (slic_1_3's row is
       new, the others unchanged), and every project check of release 1.3 that followed passed.
       Old scratch copies were then removed from the disk.
     - 90 min in all, 52 of them for the sign-offs side by side after the layouts and views were
       built from scratch
   * - ``signoff run CONFIG --only faults`` for each of the five configurations, then
       ``--only coverage,mutants`` for slic_1200mhz
     - the same clone, one after the other
     - ``PASS``: 18 of 18 (slic), 20 of 20 (slic_1_1), 24 of 24 (slic_1_2), 24 of 24
       (slic_1200mhz) and 26 of 26 (slic_1_3) planted faults; coverage and mutants of slic_1200mhz ``PASS`` (29 of 30 and 19 of 20, survivors 2 and 95, as in its release run)
     - 23 min for the faults, 17 min for the mutants
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``681b240``
     - passed: lock, design, bench, coverage and mutants on release 1.3's sources, their
       four-state runs, the patches' identities, the release's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 7 min 10 s
   * - ``make signoff``
     - clean clone of ``681b240``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 26 of 26
       planted faults, record 18 of 18), then every project check passed
     - 34 min 56 s, layouts and views built from scratch
   * - ``signoff run signoff/slic_1_3.toml --release``
     - the same clone, after ``make signoff``
     - ``SIGNOFF FAIL`` (30 passed, faults failed): of the four faults planted only at a release,
       ``scan_input_cut`` made the final report fail as it should, but on release 1.3's first
       chain-7 flop (``u_apb_config.g_staging[3].mask[2][4]``) where the configuration named the
       speed grade's. ``ef2236f`` names release 1.3's flop.
     - 20 min 37 s
   * - ``make signoff``
     - clean clone of ``ef2236f``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 26 of 26
       planted faults, record 18 of 18), then every project check passed: scan shift, SLVT share
       1.8%, register-file slack, path classes, four-state starts and bench, final report, SRAM
       clocks, power items, hand-off views, abstract, spares, identities, read window, SRAM
       enables and ``make equivalence-final`` (the equivalence checker: ``EQUIVALENT``)
     - 43 min 22 s, layouts and views built from scratch, beside the ``--only`` runs above
   * - ``signoff run signoff/slic_1_3.toml --release``
     - the same clone, after ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 30 of 30
       planted faults with the four of the release, record 18 of 18), nothing open
     - 26 min 15 s

All clean-clone runs built lp-2 again with the final DEF of the working tree (SHA-256
``d3357f71...``), and eco-2, which the frozen comparison and the abstract check read, with the DEF
of its record (``9f641dd8...``). The side-by-side run also built route-5, eco-1 and grade-4 with
the DEFs of their records (``b4e9247b...``, ``b6a1a26f...``, ``2021c376...``).

Figures
-------

From the release run's ``make signoff`` (``build/signoff_1.3.log`` and the sign-off's
``report.json``)::

    figures: bench_tones_per_cycle=2 bench_tone_latency_cycles=12 bench_cycles=6919 synth_cells=33113
      die_area_um2=27210 core_area_um2=25717 cell_area_um2=6578.6 wire_length_um=2.8799e+05
      power_mw=57.854 period_ns=1 setup_slack_ns=0.080697 hold_slack_ns=0.01382 ...
    SIGNOFF PASS slic_1_3: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (lp-2)
     - Release 1.2 (eco-2)
   * - Power at SS, TT, FF (sustained workload)
     - 57.85, 60.24, 65.36 mW
     - 71.67, 74.07, 79.14 mW
   * - SRAM clock pins at SS (``make power-items``)
     - 4.90 mW
     - 18.83 mW
   * - Setup slack in ``func`` at SS, TT, FF
     - +80.7, +249.3, +295.2 ps
     - +79.4, +239.3, +292.6 ps
   * - Setup slack in ``shift`` at SS
     - +858.4 ps
     - +839.4 ps
   * - Hold slack at SS, TT, FF, both modes
     - +33.3, +21.4, +13.8 ps
     - +25.6, +17.5, +12.3 ps
   * - Static IR drop, worst rail
     - 0.35% (2.2 mV)
     - 0.58% (3.7 mV)
   * - Placed cells, SLVT share
     - 43,178, 1.8%
     - 42,867, 1.2%
   * - Coverage, lines and branches
     - 100%, 99.85%
     - 100%, 99.8%
   * - Mutants caught, default draw
     - 29 of 30, 19 of 20 (survivors 2 and 95)
     - 29 of 30, 19 of 20 (survivors 2 and 95)

The second mutant draw was run on release 1.3's sources with ``signoff run signoff/slic_1_3.toml
--only coverage,mutants --seed 2`` in a working tree: 29 of 30 and 20 of 20, with survivor 25, as
on release 1.2.

Checks added for the release
----------------------------

- ``make sram-enables`` counts each SRAM's enabled clock edges on the workload (12,600 in 6,917
  cycles, 4.90 mW expected at the SRAM clock pins), and fails on a run that fails, a macro count
  other than seven, no edge, or an unread run time.
- ``make placed-power`` and ``make power-items`` split the power into the low-power plan's items,
  on a placement with its own workload run and on the sign-off's tables of the routed block. The
  items must add up to the total, and the planted ``instance_power_line_cut`` fails the latter.
- ``make sram-clocks`` reports the transition, insertion delay and skew of the seven SRAM clock
  pins at SS, TT and FF, and fails on a pin that is missing, unclocked, not driven by a buffer
  from its gate or over the macro's transition limit (planted fault ``sram_buffer_removed``).
- ``make check-read-window`` runs every bench run and both four-state starts on a check copy whose
  SRAM read data are unknown outside the cycle after a read, with a monitor in each consumer, and
  fails on the planted ``store_data_late``.
- ``make path-classes`` gains the SRAM clock-gate enables as a class (+175.7 ps of setup at SS,
  +114.1 ps of hold at FF).
- ``make check-abstract`` and ``make check-floorplan`` take release 1.3 as they take the speed
  grade.

What was not done
-----------------

- No further power change was made after lp-1. Its 57.86 mW left 2.1 mW under the goal, so no
  report called for gating more registers or resizing the clock tree.
- The SRAM clock-gate enables keep +175.7 ps of setup at SS, less than the plan's 220 ps, because
  the gates take their clock early from the shared trunk.
- The saving rests on the kit's SRAM model, and every SRAM figure on its typical-only view.
- The abstract check does not compare the obstructions.
- The planted late use of read data is also caught by the plain bench.
- Release 1.2's and 2.0's open items stand as the README lists them.
