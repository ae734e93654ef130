Release 3.1
===========

Release 3.1 is commit ``e4cfe30`` (``e4cfe308242a6d4719f807fce46eedbfe0702f9d``), the compact part
with its hold buffers and clock tree recovered, a drop-in replacement for release 3.0. It hands off
rc-7, a layout of its own from synthesis on, with release 3.0's sources, constraints, bench and
vectors, die, signal pins, pin order and M9 power pins, and 2,829 hold buffers instead of 6,985.
Releases 1.0, 1.1, 1.2, 2.0, 1.3 and 3.0 are unchanged and still build from the tree.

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
   * - ``make signoff``
     - clean clone of ``e4cfe30``, the release commit
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 29 of 29
       planted faults, record 18 of 18), then every project check passed, as above
     - 29 min 21 s, layouts and views built from scratch
   * - ``signoff run signoff/slic_3_1.toml --release``
     - the same clone, after ``make signoff``
     - ``SIGNOFF PASS`` (31 checks passed; antenna, rebuilt and levels not applicable; 33 of 33
       planted faults, ``scan_input_cut`` among them with its expected text, record 18 of 18),
       nothing open
     - 20 min 32 s
   * - ``make signoff-all``
     - clean clone of ``e4cfe30``
     - ``PASS`` as one run, on a machine without swap: the space check (99.7 GB free, 27.9 GB needed
       for 15 fault copies of 0.83 GB and seven output folders), then the seven sign-offs scheduled
       by memory, five at once at two cores each and the last two as the first ended, all ``SIGNOFF
       PASS``: slic 30 checks passed (18 of 18 planted faults), slic_1_1 31 (20 of 20), slic_1_2 31
       (24 of 24), slic_1200mhz 31 (24 of 24), slic_1_3 31 (26 of 26), slic_compact 30 (27 of 27),
       slic_3_1 31 (29 of 29), each with mutants passed and record 18 of 18; then every project
       check of release 3.1 passed (scan shift, SLVT share, register-file slack, path classes,
       four-state starts and bench, final report, chains, SRAM clocks, power items, hand-off views
       with the scan definition, the abstract against release 3.0's, spares and spare table,
       identities, read window, SRAM enables and the routed netlist's equivalence). Memory in use
       peaked at 41,468 MiB of the machine's 48,330 MiB at 12:19:52, with the five first runs in
       their timing, and no swap was used (``build/signoff_all/peak_memory.txt``)
     - 211 min in all: 26 min to build the seven layouts and views from scratch, 179 min for
       the sign-offs, 5 min for the project checks

The clean clones of ``310dc04`` and ``e4cfe30`` built rc-7 with the same final DEF (SHA-256
``a6bbe9b8...``), and cp-c, the frozen start and the reference of the abstract check, with its
record's DEF (``999ff9b8...``), and the release commit's ``make signoff`` printed the same figures
line as that of ``310dc04``, quoted below. The side-by-side run also built route-5, eco-1, eco-2, grade-4 and
lp-2 with the DEFs of their records (``b4e9247b...``, ``b6a1a26f...``, ``9f641dd8...``,
``2021c376...``, ``d3357f71...``).

``make signoff-all``'s schedule, from ``build/signoff_all/schedule.log``::

    release  configuration             cores    start      end minutes peak MiB  verdict
    1.0      signoff/slic.toml             2 12:10:12 13:41:20    91.1   10,626  SIGNOFF PASS slic: 30 passed; ...
    1.1      signoff/slic_1_1.toml         2 12:10:12 13:41:42    91.5   11,124  SIGNOFF PASS slic_1_1: 31 passed; ...
    1.2      signoff/slic_1_2.toml         2 12:10:12 13:43:32    93.3   11,105  SIGNOFF PASS slic_1_2: 31 passed; ...
    2.0      signoff/slic_1200mhz.toml     2 12:10:12 13:46:10    96.0   11,551  SIGNOFF PASS slic_1200mhz: 31 passed; ...
    1.3      signoff/slic_1_3.toml         2 12:10:12 13:44:35    94.4   11,354  SIGNOFF PASS slic_1_3: 31 passed; ...
    3.0      signoff/slic_compact.toml     2 13:41:20 15:09:00    87.7    9,600  SIGNOFF PASS slic_compact: 30 passed; ...
    3.1      signoff/slic_3_1.toml         2 13:41:42 15:09:38    87.9   10,510  SIGNOFF PASS slic_3_1: 31 passed; ...
    peak memory 41,468 MiB of 48,330 MiB at 2026-12-21 12:19:52, peak swap 0 MiB; 7 runs, at most 5 at once, sampled every 10 s
    PASS signoff-all: 7 of 7 runs SIGNOFF PASS, no swap used

Two weaknesses show in it. Every run's own peak (9,600 to 11,551 MiB, its processes' proportional
sets) lay over the 9,000 MiB that the scheduler budgets for a run at two cores; the whole stayed
within the machine because the runs did not peak together, and the scheduler also admits a run
only while the free memory holds its budget. And releases 3.0 and 3.1 were started at two cores
each as the first runs ended, while five were still running, and kept two cores after the others
had ended, so 11 of the 15 cores stood idle for their last 83 minutes; the scheduler does not give
a running sign-off more cores.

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

Clocks
------

Excerpt of ``build/checks/3.1/final_report.txt`` (clock latency, midway between early and late
arrival, on the hand-off SPEF of each corner)::

    Clock latency at the registers (ps), mode func, midway between early and late arrival
    corner clock sinks             count     min    mean     max  sign-off mean
    SS     clk   flip-flops         7313   226.7   236.6   249.3          236.6
    SS     clk   SRAM clock pins       7   186.6   211.9   221.2              -
    SS     pclk  flip-flops          441   115.9   121.1   124.3          121.1
    TT     clk   flip-flops         7313   167.6   175.4   186.9          175.4
    TT     clk   SRAM clock pins       7   134.1   159.1   168.0              -
    TT     pclk  flip-flops          441    82.3    87.2    90.4           87.2
    FF     clk   flip-flops         7313   133.6   141.0   153.0          141.0
    FF     clk   SRAM clock pins       7   104.7   129.8   138.6              -
    FF     pclk  flip-flops          441    62.8    67.7    70.9           67.7

The ``pclk`` flip-flops spread over 8.4 ps at SS (release 3.0: 22 ps). Excerpt of
``build/checks/3.1/sram_clocks.txt``, the seven gated SRAM clock pins (transition at the pin, early
and late arrival, skew as the late arrival less the registers' mean, and the gate's and buffer's
delay)::

    Registers of clk, late clock arrival (ps)
    corner registers     min    mean     max
    SS          7320   199.5   255.1   267.0
    TT          7320   143.0   188.6   200.8
    FF          7320   111.6   151.3   164.4
    
    SRAM clock pins (ps). Transition at the pin, rise and fall; clock arrival at the pin, early and
    late; skew, the late arrival less the registers' mean; gate (CLK to GCLK) and buffer (A to Y)
    delay, late and rising; transition at the gate's CLK and GCLK. Arrivals are of the rising edge.
    corner macro                           rise   fall   early    late   skew   gate buffer    CLK   GCLK
    SS     u_tone_buffer.u_tone_0.u_ram    36.1   29.7   194.3   225.6  -29.5   25.0   44.0   96.9   17.5
    SS     u_tone_buffer.u_tone_1.u_ram    35.8   29.5   195.1   226.7  -28.3   25.0   44.1  100.3   17.4
    SS     u_tone_buffer.u_tone_2.u_ram    36.1   29.7   200.0   233.2  -21.8   25.1   43.8  116.3   16.8
    SS     u_tone_buffer.u_tone_3.u_ram    35.8   29.5   201.1   234.5  -20.5   25.6   44.1  118.2   17.5
    SS     u_tone_buffer.u_tone_4.u_ram    36.0   29.6   204.1   238.4  -16.7   26.3   44.4  125.1   18.5
    SS     u_tone_buffer.u_tone_5.u_ram    35.5   29.1   203.3   237.5  -17.5   25.9   44.3  125.7   17.7
    SS     u_chan_store.u_ram              36.1   29.7   173.7   199.5  -55.6   22.3   43.9   41.6   17.3
    TT     u_tone_buffer.u_tone_0.u_ram    24.8   21.6   145.5   168.8  -19.8   17.5   30.6   91.4   12.1
    TT     u_tone_buffer.u_tone_1.u_ram    24.6   21.3   146.4   170.0  -18.6   17.5   30.7   95.1   12.0
    TT     u_tone_buffer.u_tone_2.u_ram    24.8   21.6   151.4   176.5  -12.1   17.5   30.5  112.3   11.7
    TT     u_tone_buffer.u_tone_3.u_ram    24.6   21.4   152.3   177.5  -11.0   17.8   30.7  114.3   12.1
    TT     u_tone_buffer.u_tone_4.u_ram    24.7   21.5   155.0   181.0   -7.6   18.2   30.9  121.7   12.8
    TT     u_tone_buffer.u_tone_5.u_ram    24.3   21.0   154.4   180.5   -8.1   17.9   30.9  122.2   12.3
    TT     u_chan_store.u_ram              24.8   21.6   125.1   143.0  -45.6   15.1   30.5   28.3   11.7
    FF     u_tone_buffer.u_tone_0.u_ram    19.0   17.2   118.2   137.4  -14.0   13.0   23.1   91.4    9.6
    FF     u_tone_buffer.u_tone_1.u_ram    18.7   16.9   119.1   138.6  -12.7   13.0   23.2   95.5    9.5
    FF     u_tone_buffer.u_tone_2.u_ram    18.9   17.2   124.2   145.2   -6.1   12.8   23.0  114.1    9.4
    FF     u_tone_buffer.u_tone_3.u_ram    18.7   16.9   125.0   146.2   -5.1   13.0   23.2  116.4    9.8
    FF     u_tone_buffer.u_tone_4.u_ram    18.8   17.0   127.6   149.6   -1.8   13.3   23.3  124.5   10.3
    FF     u_tone_buffer.u_tone_5.u_ram    18.4   16.6   127.2   149.2   -2.1   13.1   23.4  125.0    9.9
    FF     u_chan_store.u_ram              19.0   17.2    97.8   111.6  -39.7   11.3   22.9   23.3    9.0

The seven pins' late arrivals average 227.9, 171.0 and 139.7 ps at SS, TT and FF, 27.2, 17.6 and
11.6 ps ahead of the registers' mean; the hookup aims at 30 ps at SS. They spread over 38.9 ps at
SS, from the channel store (199.5 ps, 55.6 ps ahead), which hangs nearest the root, to ``u_tone_4``
(238.4 ps, 16.7 ps ahead), with transitions of at most 36.1 ps against the macros' limit of
227 ps. Release 3.0's pins arrived 41 to 78 ps ahead at SS, 47.3 ps on average.
