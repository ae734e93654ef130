Release 3.1
===========

Release 3.1 is the compact part with its hold buffers and clock tree recovered, a drop-in
replacement for release 3.0. It hands off rc-7, a layout of its own from synthesis on, with release
3.0's sources, constraints, bench and vectors, die, signal pins, pin order and M9 power pins, and
2,829 hold buffers instead of 6,985. Releases 1.0, 1.1, 1.2, 2.0, 1.3 and 3.0 are unchanged and
still build from the tree.

How the release is built
------------------------

``recovery/`` holds what is the release's own and differs from release 3.0's ``compact/``: the
make stages (``recovery/recovery.mk``: the copy of the sources, the synthesis, the layout stages
and the per-stage don't-use lists), the layout settings (``recovery/flow/config.mk``: the ECO
stage's hold margin of 11 ps and the delay cells let in from the clock tree on), the clock-tree
stage's repair with the SRAM clock hookup (``cts_repair.tcl``), the ``pclk`` tree's mend
(``pclk_tree.tcl``) and the chain order on the tree (``scan_order.tcl``). Everything else is
release 3.0's, taken from ``compact/`` and ``flow/``. make copies the project to
``build/recovery/source``, applies release 1.1's, 1.2's and 1.3's patches, synthesizes the copy
with the 1.0 GHz constraints and writes the release's ``design.json``. ``make recovery-final`` then
runs floorplan, placement, clock tree, global and detailed route, the ECO stage on the routed block
and the GDS in ``build/recovery/layout``. ``signoff/slic_3_1.toml`` is the sign-off configuration:
it includes the locked ``signoff/slic_3_1.limits.toml`` alone, holds the ports, pin shapes, pin
order and outline to cp-c's routed block (``[frozen]``), sets a goal of hold slack at least
+10 ps, and carries modes ``func`` and ``shift``, the crossings and 33 planted faults, four of them
for the release run.

``make signoff`` takes release 3.1 by default, the newest release, and fails unless the
sign-off's last line is ``SIGNOFF PASS``. ``make signoff-all`` runs the seven configurations from
one clean clone, scheduled by memory and disk (``scripts/signoff_all.py``).

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - clean clone of ``e278262`` (rc-6)
     - ``SIGNOFF FAIL`` on the record (no row yet) and on the planted ``scan_definition_swapped``,
       whose copy had no scan definition (the hand-off rule came after the list that ``make
       handoff`` builds had been read; fixed in ``3754e34``); every other check passed (run
       record *Layout runs of release 3.1*)
     - not recorded
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - clean clone of ``310dc04`` (rc-7)
     - ``SIGNOFF PASS`` (30 checks passed; antenna, rebuilt, levels and record not applicable; 29
       of 29 planted faults), then every project check passed: scan shift on all eight chains, the
       chains on the clock-tree and final layouts, SLVT share 1.3%, register-file slack, path
       classes, four-state starts and bench, final report, SRAM clocks, power items, hand-off
       views with the scan definition, the abstract against release 3.0's, spares and spare
       table, identities, read window (14 runs), SRAM enables (12,600 edges) and ``make
       equivalence-final`` (the equivalence checker: ``EQUIVALENT``). Its figures became
       slic_3_1's row of runs/signoff.csv
     - 23 min, layouts and views built from scratch
   * - ``signoff run signoff/slic_3_1.toml --release``, with runs/signoff.csv holding the row
     - the same clone, after ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 33 of 33
       planted faults with the four of the release, record 18 of 18). This was the trial of the
       release run before the release commit (design review, HR-2): the planted
       ``scan_input_cut`` tied the scan input of
       ``u_apb_config.u_status_fetch.u_status_ack_sync.first_stage``, the flip-flop that follows
       the configuration acknowledge's first stage in release 3.1's final chain 7, and the final
       report stopped with ``chain 7: u_apb_config.u_config_commit.u_config_ack_sync.first_stage$_DFF_P_
       reaches nothing``, the fault's expected text
     - 16 min
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``310dc04``
     - passed: lock, design, bench, coverage and mutants on release 3.1's sources, their
       four-state runs, the patches' identities, release 3.1's synthesis and placement, the
       floorplan check, scan shift, the early sign-off and the equivalence of the placed netlist
     - 9 min (538 s)

The clean clone of ``310dc04`` built rc-7 with final DEF SHA-256 ``a6bbe9b8...``, the DEF of the
working tree, and cp-c, the frozen start and the reference of the abstract check, with its
record's DEF.

Figures
-------

From ``make signoff`` in the clean clone of ``310dc04`` (``build/signoff_3.1.log``)::

    figures: bench_tones_per_cycle=2 bench_tone_latency_cycles=12 bench_cycles=6919 synth_cells=33113
      die_area_um2=23095 core_area_um2=21721 cell_area_um2=6282.1 wire_length_um=2.7611e+05
      power_mw=57.364 period_ns=1 setup_slack_ns=0.082044 hold_slack_ns=0.012929 ...
    SIGNOFF PASS slic_3_1: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (cp-c)
     - Release 3.1 (rc-7)
     - Target of release 3.1
   * - standard-cell area (sign-off)
     - 6,539.6 um2
     - 6,282.1 um2
     - 6,350 um2 at most
   * - hold buffers, in all and on scan paths (``scripts/hold_classes.py``)
     - 6,985 and 4,677
     - 2,829 and 572
     - 3,500 and 1,170 at most
   * - power at SS, TT, FF
     - 57.86, 60.19, 65.27 mW
     - 57.36, 59.71, 64.62 mW
     - at most 57.86 mW at SS
   * - setup slack at SS, TT, FF (``func``); ``shift`` at SS
     - +75.4, +242.5, +307.3 ps; +857.4 ps
     - +82.0, +239.6, +293.8 ps; +867.6 ps
     - met at every corner
   * - hold slack at SS, TT, FF, both modes
     - +33.1, +20.7, +13.2 ps
     - +35.4, +20.0, +12.9 ps
     - +10 ps at least
   * - ``pclk`` flip-flops' spread at SS (``make final-report``)
     - 22 ps
     - 8.4 ps (115.9 to 124.3 ps)
     - 10 ps at most
   * - SRAM clock pins' mean ahead of the registers' mean at SS, TT, FF (``make sram-clocks``)
     - 47.3 ps at SS
     - 27.2, 17.6, 11.6 ps
     - within 10 ps of the aim of 30 ps at SS
   * - hand-off model against the sign-off (``make check-handoff``)
     - up to 19.8 ps below (APB)
     - within 10.4 ps
     - 15 ps
   * - SLVT share, static IR drop
     - 3.6%, 0.32%
     - 1.3%, 0.32%
     - 35%, 2%
   * - placed cells, utilization after routing
     - 43,134, 71.0%
     - 39,262, 69.8%
     -
