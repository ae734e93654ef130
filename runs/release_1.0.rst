Release 1.0
===========

Release 1.0 is commit ``2ecbde8`` (``2ecbde81c8545aea9f6c6b1bd84fe13cd7c07536``). The repository
holds no tag for it, so it is named by its commit. It hands off the routed layout route-5 (run
record *Hold at the ports and the ECO stage*). A clean clone of the commit, with its build folder
inside the clone, ran ``make signoff`` and then ``signoff run signoff/slic.toml --release``, one
after the other, on a machine with 15 cores. Synthesis and the layout stages ran with 8 threads
(``SYNTH_THREADS`` and ``LAYOUT_THREADS``), and the sign-off command chose its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (synthesis to GDS, hand-off views, sign-off, project checks)
     - ``SIGNOFF PASS``, 29 passed; every project check passed, exit 0
     - 1,288 s
   * - ``signoff run signoff/slic.toml --release``
     - ``SIGNOFF PASS``, 29 passed, exit 0
     - 1,067 s

The last lines of the sign-off in ``make signoff``::

    PASS  faults       18 of 18 items passed, 180 s
            note: 3 faults are planted only at a release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project checks that follow it ended with ``SCAN SHIFT PASS``, ``FOURSTATE PASS`` for both reset
orders, ``BENCH PASS`` for all ten runs in four states, ``PASS SLVT share 1.3%, limit 35%``,
``PASS regfile slack: every read and bypass path meets setup and hold at every corner``, the path
classes, the hand-off figures, and 85 ``ok`` lines of the hand-off SDC read-back and view checks,
the last of them::

    ok FF scan setup: 16 ports against the sign-off, largest difference -8.2 ps at scan_in[5]; 1 without paths in either (scan_en)
    ok FF scan hold: 16 ports against the sign-off, largest difference +8.2 ps at scan_in[5]; 1 without paths in either (scan_en)

The last lines of the release run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       21 of 21 items passed, 242 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tones_per_cycle=2 bench_tone_latency_cycles=12 bench_cycles=6919 synth_cells=32881 die_area_um2=27210 core_area_um2=25717 cell_area_um2=6480.7 wire_length_um=2.8042e+05 power_mw=71.593 period_ns=1 setup_slack_ns=0.079401 hold_slack_ns=0.012951 timed_endpoints=32924 exceptions=8 excepted_endpoints=916 max_delays_ns=1
    SIGNOFF PASS slic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Nothing is on a pending list: the project has no ``signoff/pending`` and no ``tb/pending``.

The clone stood where no locked limits lie beside it, so both runs report the lock check as not
applicable. The same clone's lock check, run on its own with the locked limits put beside it
(``signoff run signoff/slic.toml --only lock``), passed 2 of 2 items. The clone's final DEF is
byte for byte the one of route-5 in the working tree and of the earlier clean clone of ``9fc6732``
(SHA-256 ``b4e9247b...``). The GDS differs between builds only in what the GDS writer stamps.

The figures are those of the README and of the specification's section Measured figures: setup
slack +79.4 ps at SS, hold slack +26.9, +16.4 and +13.0 ps at SS, TT and FF in both modes,
71.6 mW on the sustained workload at SS, 0.58% static IR drop, 42,247 placed cells, and 2.0 tones a
cycle with a latency of 12 cycles.

The DRC check runs the deck on a draw of 58 of the die's 288 windows of 10 um. In the same clone,
``signoff run signoff/slic.toml --only drc --seed N`` drew five more sets of windows, for seeds 2
to 6, and each passed 3 of 3 items in 327 to 455 s. Together with the release run's own draw that
makes six draws of 58 windows. How many distinct windows they cover together was not counted.

What the release does not cover is listed in the README's release section. In short, SRAM paths,
SRAM power and the IR drop are estimates on typical-only SRAM models, the IR drop is fed at the
M9 pins, 757 of 24,290 compare points of the routed netlist against the RTL rest on random cycles,
three mutants are open with arguments, and the DRC deck checks a draw of windows, not the whole
die.
