Bench renewal: STALL read window
================================

The bench's STATUS check accepts either value of STALL in a read whose snapshot span holds a change
of the flag, and checks every other bit. Until this renewal no read of the twelve runs landed in
that span, so the branch had never run. The ``stall`` run of release 1.2's patch now has four more
segments (6 to 9), and no run was added: releases 1.2 to 3.1 keep their twelve runs, the most that
the sign-off's design check allows.

Each new segment first sets every flag (a clipping symbol, a one-word symbol with a length error
and a pairing error), so that the old status has PAIR_ERR, LEN_ERR, CLIP, STALL and a count of 4.
It then pulses a core reset and makes eight STATUS reads that complete 1 to 16 ``pclk`` cycles
after the edge at which the bench saw the reset clear the status. A read whose span holds that
edge must equal the whole status from before it or the cleared status, never a mix, and a read
after the span must be 0. A quiet 20-RB symbol follows, whose channel is held back until 12
``pclk`` cycles after it closes, so that only STALL changes while it leaves. One edge of
``tone_out_ready`` low with a word offered sets STALL, and eight more reads step the same way
across the snapshot age. Reads in the window check every bit but STALL, and reads after it check
STALL too. The bench also fails a read whose span holds a symbol close or any other change in its
record. Segments 8 and 9 put the reset and the ready dip late in their ``pclk`` cycle, which gives
one read at 118.8 ns, inside the window, and one at 120.8 ns, just after it, at 1 ns and at 833 ps.
Every other read of the bench keeps ``stall_always_known`` set, so it must still decide STALL.

The spans are timed from the ``pclk`` edge at which the read completes. The sign-off's simulator
returns from the bench's APB task 2 ns after that edge, so the check used to close each span at
118 ns instead of the interface's 120 ns (*Upwelling-SLIC interface*, section Registers). This
made the old check stricter than the interface, not looser, and no earlier read had a change of
STALL between 118 and 120 ns before it.

Runs
----

Each configuration's sources were run with ``signoff run CONFIG --only design,bench,coverage -j
4`` on the bench of commit ``5e15d8e``, and each run passed every check. The seconds are the
sign-off's ``rtl_simulation_s``, all runs of the configuration together, and vary by about 0.2 s
between identical runs. Before the renewal, release 3.1's was 1.59 to 1.76 s, and the stall run
grew from 7,989 to 12,439 cycles, now the longest run.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 14 14 22 22

   * - Release
     - Runs
     - Seconds
     - Lines
     - Branches
     - STALL window reads, in / after (STALL set in the window)
     - Core-reset window reads, in / after (old status returned)
   * - 1.0
     - 10
     - 1.55
     - not run
     - not run
     - no STALL
     - no STALL
   * - 1.1
     - 11
     - 1.55
     - not run
     - not run
     - no STALL
     - no STALL
   * - 1.2
     - 12
     - 1.78
     - 1,312 of 1,312
     - 658 of 659
     - 24 / 8 (11)
     - 24 / 8 (12)
   * - 2.0
     - 12
     - 1.82
     - 1,312 of 1,312
     - 658 of 659
     - 24 / 8 (12)
     - 24 / 8 (14)
   * - 1.3
     - 12
     - 1.88
     - 1,312 of 1,312
     - 658 of 659
     - 24 / 8 (11)
     - 24 / 8 (12)
   * - 3.0
     - 12
     - 1.70
     - 1,312 of 1,312
     - 658 of 659
     - 24 / 8 (11)
     - 24 / 8 (12)
   * - 3.1
     - 12
     - 1.84
     - 1,312 of 1,312
     - 658 of 659
     - 24 / 8 (11)
     - 24 / 8 (12)

The stall run prints both counts on its summary line and fails if any of the four is zero, as in
release 3.1's::

    RUN test=stall: STALL window reads 24 in the window (11 with STALL set) and 8 after it, core reset window reads 24 in the window (12 with the status from before) and 8 after it
    RUN test=stall: 40 STATUS reads, STALL checked in 16, 344 edges with a word held back

STALL reached the snapshot 40.8 to 79 ns after the edge that set it, and the cleared status 46.8
to 77 ns after the reset edge. The four-state runs of release 3.1's sources passed both starts and
all twelve runs, and the identities check of the patches passed 6 of 6.

Planted faults
--------------

Two faults of ``rtl/status_fetch.sv`` are planted faults of every configuration with STALL, run by
``make RELEASE=... bench-run BENCH_RUN=stall``. Each failed on releases 1.2, 2.0, 1.3, 3.0 and 3.1,
and the unplanted copies passed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Planted
     - Caught
   * - ``stall_window_pair_error``
     - PAIR_ERR inverted in the snapshot that first shows STALL, which only a read in the window
       returns
     - ``read of STATUS: 0004000e, expected 00040007 with STALL either``
   * - ``stall_rise_late``
     - STALL let into the snapshot only at every fourth capture
     - ``STALL reads 0 ... after the record set it to 1``, at six reads after the window

The stall run as it stood before the window segments passed on both faults, at 1 ns and at
833 ps, because its reads all came 30 ``pclk`` cycles or more after the edge that set STALL.

Release 3.1 with the renewed bench
----------------------------------

``make signoff`` in a clean clone of ``44edda0`` (``SIGNOFF_FLAGS="-j 6"``, beside other work, 47
min 53 s) ended in ``SIGNOFF PASS`` with 31 checks passed, and every project check of release 3.1
passed after it. The bench took 2.02 s of simulation, gate-level simulation passed 24 of 24 (every
run on the synthesized and the final netlist), the default draw caught 29 of 30 and 19 of 20 with
survivors 2 and 95 as before, the planted faults passed 31 of 31 with the two window faults
printing their texts, and the record passed 18 of 18 with the figures of release 3.1 unchanged.

All releases with the renewed bench
-----------------------------------

``make signoff-all`` in a clean clone of ``6ffc146`` (release 3.2's record commit, whose sources
and layouts are those of ``86d1e06``) built every release's layout and hand-off views from
committed files, then ran the eight configurations' sign-offs three at a time at five cores each.
All eight ended in ``SIGNOFF PASS``, no swap was used, and every project check of release 3.2
passed after them. The run took 3 h 18 min from the first build step, of which the sign-offs
took 1 h 59 min. From ``build/signoff_all/schedule.log``::

    release  configuration             cores    start      end minutes peak MiB  verdict
    1.0      signoff/slic.toml             5 10:17:27 10:58:06    40.6   12,855  SIGNOFF PASS
    1.1      signoff/slic_1_1.toml         5 10:17:27 10:59:16    41.8   11,675  SIGNOFF PASS
    1.2      signoff/slic_1_2.toml         5 10:17:27 10:59:48    42.4   12,723  SIGNOFF PASS
    2.0      signoff/slic_1200mhz.toml     5 10:58:06 11:39:12    41.1   12,141  SIGNOFF PASS
    1.3      signoff/slic_1_3.toml         5 10:59:16 11:40:20    41.1   11,916  SIGNOFF PASS
    3.0      signoff/slic_compact.toml     5 10:59:49 11:37:54    38.1   10,616  SIGNOFF PASS
    3.1      signoff/slic_3_1.toml         5 11:37:54 12:14:34    36.7   11,441  SIGNOFF PASS
    3.2      signoff/slic_3_2.toml         5 11:39:12 12:16:10    37.0   11,935  SIGNOFF PASS
    peak memory 31,098 MiB of 48,330 MiB at 2026-12-22 10:30:54, peak swap 0 MiB
    PASS signoff-all: 8 of 8 runs SIGNOFF PASS, no swap used

Releases 1.0 and 3.0 report 30 checks passed and the others 31, since those two have no frozen
comparison. Each run's peak stayed under its budget of 14,900 MiB at five cores.

Not covered
-----------

- No read after the window completes between 120.0 and 120.8 ns after the change.
- The bench records symbol closes, resets and STALL edges, but not the edges of CLIP or the error
  flags. Those are held still over the window reads by the order of the traffic, which the vector
  generator checks.
- The gate-level runs and the mutant check of each release repeat the new segments only in that
  release's sign-off.
