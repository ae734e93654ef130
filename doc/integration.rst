================================
Upwelling-SLIC integration notes
================================

Upwelling-SLIC is delivered to the modem as a flat hard macro, ``slic``, of 233.28 x 116.64 um,
and in releases 3.0 to 3.5, the compact part, of 214.92 x 107.46 um (next four sections). It takes tones from the FFT and the interferer channel from the channel estimator on the north
edge, sends the cleaned tones to the demodulator on the same edge, and is configured over APB from
the west edge. Release 1.2 is eco-2, the routed layout of release 1.1 (eco-1) with one more
engineering change. It adds the STALL status bit, built in metal alone from eleven of eco-1's spare
cells, and leaves every cell of release 1.1 where it was. ``make signoff`` on eco-2 in a clean clone
(the release 1.2 run) ends in ``SIGNOFF PASS``, with 30 checks passed and four not applicable, and
every one of the project's own checks passes on the same layout (section Runs behind these notes). Every figure below for release 1.2 comes from that run, either from its
sign-off or from the project's own reports, and says which. The figures given beside them for
release 1.1 come from the same reports of the release 1.1 run on eco-1. The Makefile builds the
hand-off views from a clean checkout (``make handoff``) and writes those of release 1.2 under
``build/handoff/1.2/``. Release 2.0, the 1.2 GHz speed grade of release 1.2, is set against
release 1.2 in the next section. The design itself is described in *Upwelling-SLIC
specification*, and what is seen at the ports and registers in *Upwelling-SLIC interface*.


Release 3.5, release 3.4 with restarted numbering mended
========================================================

Release 3.5 is a drop-in replacement for release 3.4 in the modem's compact floorplan: the same die,
pins, pin order, M9 power pins, spare cells, constraints and budgets, and the same function except
after a core reset at which the sources restart their numbering, which release 3.5 mends.

- In release 3.4 the tone bound judges the stream after a core reset against the newest channel
  ``first`` taken before it. When both sources restart their numbering at the reset, the restarted
  tone symbols could lie 17 to 35 steps past that reference, and with an estimator that sends the
  channel of symbol ``n`` once the tones of ``n+1`` are taken both streams stopped for good (with
  one carrier, after old symbols 8 to 10, for instance).
- Release 3.5 tells a restart by the first tone ``first`` after a core reset at which no tone
  ``first`` is kept: one with a lower symbol number than the newest tone ``first`` before the
  reset, and more than 12 steps past it. The tone bound then drops the old reference and holds the
  tone stream to 12 steps past that ``first`` until the channel input takes a ``first``, as after
  power-up. A source that goes on is judged as in release 3.4. A restart 0 to 12 steps on, and a
  reset that keeps a tone ``first``, are judged against the old reference (*Upwelling-SLIC
  interface*, sections Pairing and Resets). The restarting ``first`` waits one cycle longer at the
  head of the tone skid buffer.
- An estimator that keeps to the interface's rule is held for good by the bounds only once it loses
  three channel symbols of one carrier in a row, and by the tone buffer and the context FIFO's eight
  closed symbols when the tones it waits for do not fit (with 100-RB symbols one lost symbol, with
  four carriers nine).

``make handoff`` (release 3.5 is now the default) writes the views under ``build/handoff/3.5/``, with
release 3.4's files. Release 3.5's timing models are raised as release 3.4's where the model writer
leaves out paths through a full adder's arc between its two outputs, 3 of 896 arcs at SS and 4 at TT and FF, at ``tone_in_carrier[1:0]`` and ``tone_in_symbol[2:1]``. The figures below
come from the sign-off of rs-1, the release's layout, run once with ``--record`` before the
release, and from the project's report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.5 against release 3.4
   * - outline, signal and power pins
     - The same: the sign-off holds the ports, pin shapes, pin order and outline to release 3.4's
       routed block, and ``make check-abstract`` compares the LEF abstract with release 3.4's.
       Static IR drop 2.06 mV (0.33%) at SS (sign-off), against 0.33%.
   * - cells
     - 39,859 placed cells (39,293) and 6,331.2 um2 of standard cells (6,265.4 um2), of which
       3,245 hold buffers (2,655): 496 on scan paths (518), 219 at ports (292), 26 at SRAM inputs (46) and 2,504 elsewhere (1,799) (``scripts/hold_classes.py``). SLVT
       1.5% of the cells (1.3%). The 331 spare cells stand as in release 3.4 (``make
       check-spares``).
   * - power at SS, TT and FF
     - 57.43 mW on the sustained workload at SS (sign-off), against 57.43 mW; 59.78 and 64.73 mW
       at TT and FF (``make final-report``), against 59.80 and 64.72 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.5's
       own and must be used with it. Worst setup slack +83.9 ps at SS (+209.7 at TT, +274.1 at FF)
       and worst hold slack +13.3 ps at FF (+20.2 at TT, +35.9 at SS), the same in both modes
       (sign-off), against +78.2 and +12.9 ps. Every port's model lies within the project check's
       allowances at SS, TT and FF.
   * - scan
     - The same ports, clocks and polarity rules, with 7,790 flip-flops against 7,782, ordered on
       the clock tree as in release 3.4; ``slic_scan.txt`` gives each chain's flip-flops in shift
       order with their polarity. Test patterns of release 3.4 do not apply.


Release 3.4, release 3.3 with its flow control mended
=====================================================

Release 3.4 is a drop-in replacement for release 3.3 in the modem's compact floorplan: the same die,
pins, pin order, M9 power pins, spare cells, constraints and budgets, and the same function except
for the flow control between the tone and channel streams, which release 3.4 mends.

- In release 3.3, three core resets with no channel symbol between them could take the tone source
  beyond the tag order's reach, an older channel symbol held at a reset could fail a tone symbol,
  the tone bound was lifted whenever a channel ``first`` waited, and an estimator that waits for the
  tones of symbol ``n+1`` stopped both streams for good when it lost a channel symbol. Releases 1.0
  to 3.3 carry the first; releases 3.2 and 3.3 the others that their bounds brought.
- Release 3.4 keeps the tone bound's reference and the tone ``first`` that it holds through a core
  reset, so no number of core resets widens the distance between the sources, and only the core and
  APB resets together, as at power-up, clear them. A kept tone symbol leaves uncancelled. The tone
  stream may lead the newest channel symbol taken by 16 tag steps (24 across a wrap of symbols
  numbered 0 to 13), and until the channel input takes a ``first`` it is also held to 12 steps past
  its first symbol after power-up or after a core reset, so ``tone_in_ready`` falls at other points
  than in release 3.3. ``chan_in_ready`` stays low after every core reset until a tone ``first`` has
  reached the tone input's skid buffer head (*Upwelling-SLIC interface*, sections Flow between the
  streams, Pairing and Resets).
- An estimator that keeps to the interface's rule is held for good by the bounds only once it loses
  three channel symbols of one carrier in a row, and by the tone buffer and the context FIFO's eight
  closed symbols when the tones it waits for do not fit (with 100-RB symbols one lost symbol, with
  four carriers nine).

``make handoff`` (release 3.4 is now the default) writes the views under ``build/handoff/3.4/``, with
release 3.3's files. Release 3.4's timing models are raised where the model writer leaves out paths
through a full adder's arc between its two outputs, 5 of 896 arcs at each corner, at
``tone_in_carrier[1:0]`` and ``tone_in_symbol[2:0]``. The figures below come from the sign-off of
rh-1, the release's layout, run once with ``--record`` before the release, and from the project's
report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.4 against release 3.3
   * - outline, signal and power pins
     - The same: the sign-off holds the ports, pin shapes, pin order and outline to release 3.3's
       routed block, and ``make check-abstract`` compares the LEF abstract with release 3.3's.
       Static IR drop 2.06 mV (0.33%) at SS (sign-off), against 0.33%.
   * - cells
     - 39,293 placed cells (39,567) and 6,265.4 um2 of standard cells (6,238.6 um2), of which
       2,655 hold buffers (3,130): 518 on scan paths (421), 292 at ports (433), 46 at SRAM inputs
       (54) and 1,799 elsewhere (2,222) (``scripts/hold_classes.py``). SLVT 1.3% of the cells (2.3%). The 331
       spare cells stand as in release 3.3 (``make check-spares``).
   * - power at SS, TT and FF
     - 57.43 mW on the sustained workload at SS (sign-off), against 57.39 mW; 59.80 and 64.72 mW at TT and FF
       (``make final-report``), against 59.69 and 64.56 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.4's
       own and must be used with it. Worst setup slack +78.2 ps at SS (+198.2 at TT, +261.9 at FF)
       and worst hold slack +12.9 ps at FF (+19.6 at TT, +35.3 at SS), the same in both modes
       (sign-off), against +78.7 and +13.3 ps. Every port's model lies within the project check's allowances at SS, TT and FF.
   * - scan
     - The same ports, clocks and polarity rules, with 7,782 flip-flops against 7,773, ordered on
       the clock tree as in release 3.3; ``slic_scan.txt`` gives each chain's flip-flops in shift
       order with their polarity. Test patterns of release 3.3 do not apply.

Release 3.3, release 3.2 with its pairing mended
================================================

Release 3.3 is a drop-in replacement for release 3.2 in the modem's compact floorplan: the same die,
pins, pin order, M9 power pins, spare cells, constraints and budgets, and the same function except
for three pairing faults, which release 3.3 mends.

- A channel source that is only late let the tone stream run as far ahead as the tone buffer holds,
  and a core reset could then take it beyond the tag order's reach, so that later tone symbols were
  cancelled with the channel of the symbol 16 before them. Releases 1.0 to 3.2 carry this. Release
  3.3 holds a tone ``first`` while it is more than 8 tag steps newer than the newest channel
  ``first`` taken (16 across a wrap of the symbol numbers, 4 from the first tone symbol after a core
  reset), unless a channel ``first`` waits in the block. ``tone_in_ready`` can therefore fall for a
  late channel stream where it did not before, and an estimator that keeps to the interface's rule
  (channel symbol ``n`` sent without waiting for the tones of symbol ``n+2``) is never held for
  good (*Upwelling-SLIC interface*, sections Flow between the streams and Pairing).
- In release 3.2 a channel stream eight symbols of one carrier late stops both streams for good,
  and a channel symbol older than a closed tone symbol can fail it with PAIR_ERR. Release 3.3 does
  neither.
- The block keeps no state across a core reset, so a channel source that takes fewer than three
  symbols of one carrier between core resets falls further behind at each, and after enough of
  them the order can still pair tone symbols with older channel symbols. The interface gives the
  figures.

``make handoff`` (release 3.3 is now the default) writes the views under ``build/handoff/3.3/``,
with release 3.2's files. The figures below come from the sign-off of pr-1, the release's layout,
run once with ``--record`` before the release, and from the project's report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.3 against release 3.2
   * - outline, signal and power pins
     - The same: the sign-off holds the ports, pin shapes, pin order and outline to release 3.2's
       routed block, and ``make check-abstract`` compares the LEF abstract with release 3.2's.
       Static IR drop 2.06 mV (0.33%) at SS (sign-off), against 0.33%.
   * - cells
     - 39,567 placed cells (39,828) and 6,238.6 um2 of standard cells (6,280.5 um2), of which
       3,130 hold buffers (3,421): 421 on scan paths (593), 433 at ports (253), 54 at SRAM inputs
       (76) and 2,222 elsewhere (2,499) (``scripts/hold_classes.py``). SLVT 2.3% of the cells
       (1.3%). The 331 spare cells stand as in release 3.2 (``make check-spares``).
   * - power at SS, TT and FF
     - 57.39 mW on the sustained workload at SS (sign-off), against 57.50 mW; 59.69 and 64.56 mW
       at TT and FF (``make final-report``), against 59.88 and 64.81 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.3's
       own and must be used with it. Worst setup slack +78.7 ps at SS (+209.2 at TT, +278.3 at FF)
       and worst hold slack +13.3 ps at FF (+20.0 at TT, +32.6 at SS), the same in both modes
       (sign-off), against +83.7 and +13.0 ps. The model of ``tone_in_valid`` gives up to 4.0 ps
       more setup slack than the routed block at SS and TT (3.9 ps more than the sign-off at TT),
       on paths with more than 150 ps of slack, where the project's check allows 3 ps. Every other
       port's model lies within the check's allowances, except ``apb_addr[5]`` at SS, 17.1 ps below
       the sign-off on a path with 1.45 ns of slack.
   * - clock latency
     - Mean latency of the ``clk`` flip-flops 266.2, 195.9 and 155.9 ps at SS, TT and FF (237.5,
       175.9 and 140.9 ps), and of the ``pclk`` flip-flops 138.1, 100.0 and 78.5 ps, spread over
       4.5 ps at SS (``make final-report``). The SRAM clock pins arrive on average 40.6 ps ahead
       of the registers' mean at SS (28.9 ps).
   * - scan
     - The same ports, clocks and polarity rules, with 7,773 flip-flops against 7,764, ordered on
       the clock tree as in release 3.2; ``slic_scan.txt`` gives each chain's flip-flops in shift
       order with their polarity. Test patterns of release 3.2 do not apply.

Release 3.2, release 3.1 with two faults mended
===============================================

Release 3.2 is a drop-in replacement for release 3.1 in the modem's compact floorplan: the same die,
pins, pin order, M9 power pins, spare cells, constraints and budgets, and the same function except
for two faults of releases 1.0 to 3.1, which release 3.2 mends and the earlier releases keep.

- With the channel stream ahead of the tone stream across core resets, releases 1.0 to 3.1 can
  cancel tone symbols with another symbol's channel, and go on doing so until the streams are
  restarted together. Release 3.2 takes a channel symbol only while it is at most 16 tag steps
  newer than the newest tone symbol begun (four symbols of one carrier), and after a core reset
  ``chan_in_ready`` stays low until the first tone symbol has begun, so the channel estimator is
  held until the tone stream resumes (*Upwelling-SLIC interface*, sections Flow between the
  streams and Pairing). A late channel source can still fall out of the tag order's reach across
  a core reset in release 3.2, which release 3.3 mends with two faults of release 3.2's bound
  (section Release 3.3).
- In releases 1.0 to 3.1 a reload after a core reset takes two rounds of the configuration
  handshake, and PENDING can read 1 up to 15.15 ``pclk`` cycles after a one-cycle ``rst_n`` pulse.
  In release 3.2 it reads 0 within 9.15 ``pclk`` cycles in the bench's sweep of 1- to 3-cycle
  pulses, within the interface's 15.

``make handoff`` (release 3.2 is now the default) writes the views under ``build/handoff/3.2/``,
with release 3.1's files. Release 3.2's hand-off constraints count each clock's port delays from
the register nearest the mean clock arrival at all three corners, where release 3.1's took the one
nearest it at SS, so the chip's port budgets are the same numbers from a slightly different
reference register. The figures below come from the sign-off of rl-1, the release's layout, run once with
``--record`` before the release, and from the project's report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.2 against release 3.1
   * - outline, signal and power pins
     - The same: the sign-off holds the ports, pin shapes, pin order and outline to release 3.1's
       routed block, and ``make check-abstract`` compares the LEF abstract with release 3.1's.
       Static IR drop 2.05 mV (0.33%) at SS (sign-off), against 0.32%.
   * - cells
     - 39,828 placed cells (39,262) and 6,280.5 um2 of standard cells (6,282.1 um2), of which
       3,421 hold buffers (2,829): 593 on scan paths (572), 253 at ports (512), 76 at SRAM inputs
       (73) and 2,499 elsewhere (1,672) (``scripts/hold_classes.py``). SLVT 1.3% of the cells
       (1.3%). The 331 spare cells and 78 tie cells stand as in release 3.1.
   * - power at SS, TT and FF
     - 57.50 mW on the sustained workload at SS (sign-off), against 57.36 mW; 59.88 and 64.81 mW
       at TT and FF (``make final-report``), against 59.71 and 64.62 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.2's
       own and must be used with it. Worst setup slack +83.7 ps at SS (+224.4 at TT, +280.3 at FF)
       and worst hold slack +13.0 ps at FF (+20.5 at TT, +33.6 at SS), the same in both modes
       (sign-off), against +82.0 and +12.9 ps.
   * - clock latency
     - Mean latency of the ``clk`` flip-flops 237.5, 175.9 and 140.9 ps at SS, TT and FF (236.6,
       175.4 and 141.0 ps), and of the ``pclk`` flip-flops 126.9, 92.5 and 72.8 ps, spread over
       6.0 ps at SS (``make final-report``). The SRAM clock pins arrive on average 28.9 ps ahead
       of the registers' mean at SS (27.2 ps).
   * - scan
     - The same ports, clocks and polarity rules, with 7,764 flip-flops against 7,754, ordered on
       the clock tree as in release 3.1; ``slic_scan.txt`` gives each chain's flip-flops in shift
       order with their polarity. Test patterns of release 3.1 do not apply.

Release 3.1, the compact part with its hold buffers recovered
=============================================================

Release 3.1 is a drop-in replacement for release 3.0 in the modem's compact floorplan: the same
function, sources, constraints and budgets, the same die, pins and M9 power pins, and 6,282.1 um2
of standard cells against 6,539.6 um2. Its scan chains are ordered on the clock tree, its ``pclk``
tree has the spread of its flip-flops taken out, and hold repair may use the kit's delay cells, so
its routed block carries 2,829 hold buffers instead of 6,985 (specification, section Hold and
clock recovery). ``make handoff`` (release 3.1 is now the default) writes the views under
``build/handoff/3.1/``, with release 3.0's files and a scan definition, ``slic_scan.txt``, and
``make check-handoff`` passes on them. The figures below come from the sign-off of rc-7, the
release's layout, in a clean clone of ``310dc04``, and from the project's report named beside
them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.1 against release 3.0
   * - outline, signal and power pins
     - The same: ``make check-abstract`` finds the LEF abstract equal to release 3.0's in size,
       class, origin, the 388 signal pins (direction, use and shapes) and the 20 ``VDD`` and 20
       ``VSS`` shapes on M9; the sign-off holds the ports, pin shapes, pin order and outline to
       release 3.0's routed block. Static IR drop 2.05 mV (0.32%) at SS (sign-off), as in 3.0.
   * - cells
     - 39,262 placed cells (43,134) and 6,282.1 um2 of standard cells (6,539.6 um2), of which 2,829
       hold buffers (6,985): 572 on scan paths (4,677), 512 at ports (738), 73 at SRAM inputs (70)
       and 1,672 elsewhere (1,500), mostly the kit's ``HB1xp67`` delay cell (``scripts/hold_classes.py``).
       SLVT 1.3% of the cells (3.6%). The 331 spare cells and 78 tie cells stand as in release 3.0.
   * - power at SS
     - 57.36 mW on the sustained workload (sign-off), against 57.86 mW. By item (``make
       power-items``): the SRAM items as in 3.0 (38.00, 4.90 and 0.97 mW), and in standard cells
       the clock network 2.62 mW, flip-flops 5.53 mW, hold buffers 0.21 mW (0.65), other logic
       4.60 mW and leakage 0.53 mW.
   * - power at TT and FF
     - 59.71 mW and 64.62 mW (``make final-report``), against 60.19 and 65.27 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.1's
       own and must be used with it; the constraints, clocks and port budgets are release 3.0's.
       Worst setup slack +82.0 ps at SS (+239.6 at TT, +293.8 at FF) and worst hold slack +12.9 ps
       at FF (+20.0 at TT, +35.4 at SS), the same in both modes (sign-off), against +75.4 and
       +13.2 ps. The models lie within 10.4 ps of the sign-off at every port and corner (``make
       check-handoff``; release 3.0's APB ports read up to 19.8 ps below it, run record
       *Timing model gap at the APB ports of the compact part*).
   * - clock latency
     - Mean latency of the ``clk`` flip-flops 236.6, 175.4 and 141.0 ps at SS, TT and FF (235.9,
       174.9 and 140.4 ps), and of the ``pclk`` flip-flops 121.1, 87.2 and 67.7 ps, spread over
       8.4 ps at SS from 115.9 to 124.3 ps (131.2 ps, spread 22 ps) (``make final-report``). The
       SRAM clock pins arrive on average 27.2 ps ahead of the registers' mean at SS (the hookup's
       aim is 30 ps; release 3.0: 47.3 ps), from 16.7 ps for ``u_tone_4`` to 55.6 ps for the
       channel store, which is nearest the root, and 17.6 and 11.6 ps ahead on average at TT and
       FF (``make sram-clocks``).
   * - scan
     - The same ports, clocks, chain lengths and inversions (chains 0 to 6 of 1,045 or 1,044
       ``clk`` flip-flops, chain 7 the 441 ``pclk`` flip-flops, every chain but 1 and 5 inverting),
       but a new order: each chain takes its flip-flops leaf by leaf on the clock tree, and
       flip-flops of chains 0 to 6 may sit on another chain than in release 3.0. Test patterns of
       release 3.0 do not apply; ``slic_scan.txt`` gives each chain's flip-flops in shift order
       with their polarity (section Test).

What stays: the die of 214.92 x 107.46 um, the pins' names, directions, positions, order, edges
and layers, the M9 power pins, the function and register map, a read-to-output latency of 12
cycles, an ingress delay of 3 cycles and 2.0 tones per cycle, ``clk`` at 1.0 ns and ``pclk`` at 10
ns, mode ``shift`` at 10 ns, the port budgets, the resets and their power-up sequence, and the
spare cells. As for releases 1.3 and 3.0, the SRAM figures rest on the kit's typical-only SRAM
views.


Release 3.0, the compact part
=============================

Release 3.0 is the compact part for the modem's smaller floorplan: release 1.3's function and
power, bit-exact and cycle for cycle at the ports, at 1.0 GHz, in a 214.92 x 107.46 um die
(23,095 um2) instead of 233.28 x 116.64 um (27,210 um2). It is a new footprint, not a drop-in
replacement for releases 1.0 to 2.0: the chip's floorplan places it anew. The pins keep their
names, directions, order, edges and layers, so the chip's connections and pin-order file stay as
they are; only the pin positions and the number of power straps change. ``make handoff`` (release
3.0 is the default) writes the views under ``build/handoff/3.0/``, with the same files as for
release 1.3, and ``make check-handoff`` passes on them. The figures below come from the sign-off of
cp-c, the release's layout, and from the project's report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 3.0 against release 1.3
   * - outline
     - Die 214.92 x 107.46 um, core 210.60 x 103.14 um at the same margin of 2.16 um, width twice
       the height, class ``BLOCK``, origin 0 0. The SRAM row, channels and channel store lie in new
       places (specification, section Compact part).
   * - signal pins
     - The same 388 pins with the same names, directions and uses, ``tone_out_*``, ``chan_in_*`` and
       ``tone_in_*`` from west to east on the north edge on M5, and scan, APB, clocks and resets from
       south to north on the west edge on M4, in the order of ``slic_pin_order.txt``, which is the
       same file. Their positions differ: the 286 north pins run from 2.508 to 212.364 um at 0.72 to
       0.77 um pitch (release 1.3: 2.556 to 230.700 um), shifted west by 0.05 to 18.34 um, and the
       102 west pins from 2.652 to 104.748 um at 1.01 to 1.06 um (2.700 to 113.916 um), shifted
       south by 0.05 to 9.17 um. ``make check-abstract`` compares the abstract with release 1.3's
       and lists every pin's shift in its report.
   * - power pins
     - The M9 straps keep their width of 1.6 um, pitch of 10.8 um and layer, as ``VDD`` and ``VSS``
       pins, with 20 straps of each supply instead of 21: ``VDD`` centred from 5.36 to 210.56 um and
       ``VSS`` from 2.76 to 207.96 um (release 1.3: 9.14 to 225.14 and 6.54 to 222.54 um). Static IR
       drop 2.05 mV (0.32%) at SS on the worst rail with the supply fed at the M9 pins (sign-off),
       against 0.35%.
   * - power at SS
     - 57.86 mW on the sustained workload (sign-off), against 57.85 mW. By item (``make
       power-items``): the SRAMs' specified 38.00 mW, their clock pins 4.90 mW, their leakage and
       data pins 0.97 mW, and in standard cells the clock network 2.65 mW, flip-flops 5.53 mW, hold
       buffers 0.65 mW, other logic 4.58 mW and leakage 0.59 mW.
   * - power at TT and FF
     - 60.19 mW and 65.27 mW (``make final-report``), against 60.24 and 65.36 mW.
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 3.0's
       own and must be used with it. The constraints, clocks and port budgets are release 1.3's.
       Worst setup slack +75.4 ps at SS (+242.5 at TT, +307.3 at FF) and worst hold slack +13.2 ps
       at FF (sign-off), against +80.7 and +13.8 ps.
   * - clock latency
     - Mean latency of the ``clk`` flip-flops 235.9, 174.9 and 140.4 ps at SS, TT and FF, against
       252.2, 186.3 and 149.0 ps, and of the ``pclk`` flip-flops 131.2 ps at SS (``make
       final-report``). The SRAM clock pins arrive 41 to 78 ps ahead of the registers' mean at SS,
       the channel store first (``make sram-clocks``), against 26 to 58 ps.
   * - scan
     - Chains 0 to 6 hold 1,045, 1,044, 1,045, 1,045, 1,045, 1,044 and 1,045 flip-flops and chain 7
       holds 441, and every chain but 1 and 5 inverts, as in release 1.3. Each of ``scan_in[1]`` to
       ``scan_in[7]`` has a buffer beside its pin.
   * - spares
     - The 331 spare cells and 78 tie cells of release 1.1, in the same 12 clusters with the same
       kinds and counts, at centres taken from the compact placement
       (``compact/flow/spares.tsv``). None is used (section Spare cells).

What stays: the function and register map, a read-to-output latency of 12 cycles, an ingress delay
of 3 cycles and 2.0 tones per cycle, ``clk`` at 1.0 ns and ``pclk`` at 10 ns, mode ``shift`` at
10 ns, the port budgets (tone input 450 ps, channel input 500 ps, tone output 400 ps, APB 4 ns),
the resets and their power-up sequence, the scan ports, and the pins' names, order, edges and
layers. As for release 1.3, the SRAM figures rest on the kit's typical-only SRAM views, and the
saving of the gated SRAM clocks on the kit's SRAM model.


Release 1.3, the low-power 1.0 GHz part
=======================================

Release 1.3 is the low-power part at 1.0 GHz for the modem's cut power budget. It has the function
of release 1.2, bit-exact and cycle for cycle at the ports, and takes release 1.2's place in the
chip's floorplan unchanged. Each SRAM's clock is gated by the SRAM's enable inside the block, so
nothing changes at the boundary. Its layout is its own from synthesis on, so every view but the
abstract and the pin order is new. ``make handoff`` (release 1.3 is the default) writes the views
under ``build/handoff/1.3/``, with the same files as for release 1.2, and ``make check-handoff``
passes on them. The figures below come from the sign-off of lp-2, the release's layout, and from
the project's report named beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 1.3 against release 1.2
   * - clocks, function
     - The same: ``clk`` at 1.0 ns, ``pclk`` at 10 ns, mode ``shift`` at 10 ns, the same register
       map, a read-to-output latency of 12 cycles, an ingress delay of 3 cycles and 2.0 tones per
       cycle.
   * - power at SS
     - 57.85 mW on the sustained workload (sign-off), against 71.67 mW. By item (``make
       power-items``): the SRAMs' specified 38.00 mW, their clock pins 4.90 mW (18.83), their
       leakage and data pins 0.95 mW, and in standard cells the clock network 2.73 mW, flip-flops
       5.45 mW, hold buffers 0.69 mW, other logic 4.55 mW and leakage 0.58 mW.
   * - power at TT and FF
     - 60.24 mW and 65.36 mW (``make final-report``), against 74.07 and 79.14 mW.
   * - SRAM clocks
     - Each SRAM clock runs only at the edges where the SRAM is read or written. Its gate and the
       buffer at its pin put the SRAM clock pins 26 to 58 ps ahead of the registers' mean clock
       arrival at SS, 9 to 39 ps ahead at TT, and between 28 ps ahead and 2 ps behind at FF (``make
       sram-clocks``, late arrivals). Mean latency of
       the SRAM clock pins 218.3, 168.9 and 141.7 ps at SS, TT and FF, against 252.2, 186.3 and
       149.0 ps for the ``clk`` flip-flops (``make final-report``).
   * - timing views
     - The timing models, the two SDC files, the netlist, the SPEF and the GDS are release 1.3's
       own and must be used with it. The constraints are release 1.2's. Worst setup slack +80.7 ps
       at SS and worst hold slack +13.8 ps at FF (sign-off), against +79.4 and +12.3 ps.
   * - abstract
     - The same size and class, the same 388 signal pins in the same order, and the same 21
       ``VDD`` and 21 ``VSS`` straps on M9. ``make check-abstract`` compares the abstract with
       release 1.2's in all of these and passes. It does not compare the obstructions.
   * - scan
     - Chains 0 to 6 hold 1,045, 1,044, 1,045, 1,045, 1,045, 1,044 and 1,045 flip-flops and chain 7
       holds 441, and every chain but 1 and 5 inverts. In shift mode the SRAM clock gates are open,
       as every other gate is.
   * - spares
     - The 331 spare cells and 78 tie cells of release 1.1, in the same 12 clusters with the same
       kinds and counts, in new places. None is used (section Spare cells).

The saving rests on the kit's SRAM model, which charges 1.345 pJ at every rising and every falling
clock edge whatever the enable. A macro whose real clock power is mostly spent in the access
itself would save less. The SRAMs' timing and power come from their typical-only views at every
corner, so the SRAM figures are estimates.

The outline, the signal and supply pins and their order, the port budgets, the APB clock, the
resets and their power-up sequence, and the scan ports and shift mode are the same as in release
1.2.


Release 2.0, the 1.2 GHz speed grade
====================================

Release 2.0 is the 1.2 GHz speed grade of release 1.2 for the modem's faster part. It has the
function of release 1.2, bit-exact and cycle for cycle at the ports, and takes release 1.2's place
in the chip's floorplan unchanged, with ``clk`` at 833 ps. Its layout is its own from synthesis
on, so every view but the abstract and the pin order is new. ``make handoff RELEASE=2.0`` writes
the views under ``build/handoff/2.0/``, with the same files as for release 1.2, and
``make check-handoff`` passes on them. The figures below come from the release 2.0 sign-off
(``make signoff`` on the grade's layout grade-4, in a clean clone of the release commit ``55c5b49``)
or from the project's report named beside them. Every check of that sign-off and the release run
that followed it passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 2.0 against release 1.2
   * - clocks
     - ``clk`` runs at 833 ps in mode ``func``, where release 1.2 has 1.0 ns. ``pclk`` stays at
       10 ns, and mode ``shift`` at 10 ns on both clocks. The crossings and the reset pins' paths
       to their synchronisers are bounded to 833 ps.
   * - function
     - The same as in release 1.2, with the same register map. The read-to-output latency stays
       12 cycles (10.0 ns at 833 ps), the ingress delay 3 cycles and the throughput 2.0 tones per
       cycle, and ready after reset and the first word after a core reset come at the same edges.
   * - views
     - The timing models, the two SDC files (``clk`` at 833 ps), the netlist, the SPEF and the GDS
       are the grade's own. They must be used with release 2.0, and release 1.2's views cannot
       stand in for them, nor they for release 1.2's. ``slic.lef`` and ``slic_pin_order.txt`` are
       the same files as in release 1.2, byte for byte.
   * - abstract
     - The same size and class, the same 388 signal pins in the same order, and the same 21
       ``VDD`` and 21 ``VSS`` straps on M9. ``make check-abstract`` compares the grade's abstract
       with release 1.2's in all of these and passes. It does not compare the obstructions.
   * - port budgets
     - The same in absolute time (tone input 450 ps, channel input 500 ps, tone output 400 ps,
       APB 4 ns), so the block's side of each stream port is 167 ps shorter. The port delays
       against the block's clock pins follow from the grade's own clock latency (section Port
       delays against the clock pins).
   * - clock latency
     - Mean latency of the ``clk`` flip-flops 273.1 ps at SS, 203.2 ps at TT and 162.9 ps at FF,
       against 267.9, 197.3 and 157.4 ps, and of the ``pclk`` flip-flops 140.0 ps at SS, against
       118.4 ps (sign-off). The clock tree is bounded to 20 ps of skew (section Clocks).
   * - timing
     - Worst setup slack +33.0 ps at SS (+79.4 ps) and worst hold slack +13.5 ps at FF (+12.3 ps),
       now on a scan path into ``u_lane_0.tone_2[16]`` (sign-off).
   * - power
     - 86.42 mW at SS in the sign-off, and 89.28 mW at TT and 95.55 mW at FF in the final report,
       against 71.67, 74.07 and 79.14 mW. The SRAMs' fixed power is scaled with the clock to
       7.2 mW for each tone SRAM and 2.4 mW for the channel store (section Power).
   * - IR drop
     - 0.70% (4.39 mV) on ``VSS`` at SS, against 0.58% (section Power grid connection).
   * - scan
     - Chains 0 to 6 hold 1,045, 1,044, 1,045, 1,045, 1,045, 1,044 and 1,045 flip-flops and chain 7
       holds 441, and every chain but 1 and 5 inverts (section Test).
   * - spares
     - The 331 spare cells and 78 tie cells of release 1.1, in the same 12 clusters with the same
       kinds and counts, in new places. None is used. The 11 spares that release 1.2 wired are
       ordinary logic of the grade's netlist (section Spare cells).

The outline, the signal and supply pins and their order, the port budgets, the APB clock, the
resets and their power-up sequence, and the scan ports and shift mode are the same as in release
1.2.


Changes from release 1.1
========================

Release 1.2 adds one status flag, and the chip connects to the same macro as before. The change
is made in metal alone. The sign-off's frozen check of the release 1.2 run compared the layout with
release 1.1's and found no cell added, removed, resized or moved, and no change to the base layers,
the ports, the pins, the pin order or the outline. It reports 37 nets routed again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 1.2 against release 1.1
   * - register map
     - STATUS bit 3 is STALL, set at every rising ``clk`` edge outside core reset at which
       ``tone_out_valid`` is high and ``tone_out_ready`` is low. It is sticky, only a core reset
       clears it, and it reaches STATUS in the same snapshot as PAIR_ERR, LEN_ERR and CLIP
       (*Upwelling-SLIC interface*, sections Registers and Output stalls). The bit read as 0 in
       releases 1.0 and 1.1, so software that ignores it sees no change.
   * - logic
     - 11 spare cells of eco-1, taken off their tie cells and wired: the stall flag and its
       next-value gate, bit 19 of the status hold register and of the status snapshot, and the
       read term ORed into ``apb_rdata[3]`` ahead of its output buffer (section Spare cells)
   * - layout
     - No cell is added, removed, resized or moved, and the base layers are those of release 1.1
       (frozen check). The metal-only stage also stops on a turned cell and leaves the fill as it
       was (run record *Release 1.2*). The 37 rerouted nets add 428.2 um of wire (283,063 to
       283,491 um in the sign-offs of eco-1 and eco-2).
   * - masks
     - New: M1 (landing pads of the new VIA12s), V1 to V6 and M2 to M7. Unchanged: V7, M8, V8
       and M9, and every supply net. This comes from the run record *Release 1.2*, section The
       metal-only patch. The frozen check of the release 1.2 run compared the base layers but
       not yet each metal and via layer.
   * - views
     - Every view is written again from the new layout. The netlist, the SPEF and the GDS carry
       the new connections of the 11 spares. ``slic.lef`` and ``slic_pin_order.txt`` are the same
       files as in release 1.1, byte for byte, so the outline, the pins and the pin order do not
       change. The hand-off SDC counts the port delays from other reference registers (section
       Port delays against the clock pins).
   * - scan
     - Chains 2 and 6 grow from 1,045 to 1,046 flip-flops and no longer invert, and chain 7 grows
       from 440 to 441 and now inverts. The chains are 1,044, 1,044, 1,046, 1,044, 1,044, 1,045,
       1,046 and 441 flip-flops long, and chains 5 and 7 invert (section Test).
   * - timing
     - The worst setup slack stays at +79.4 ps at SS. The worst hold slack at FF falls from +13.4
       to +12.3 ps, on the new path from ``tone_out_ready`` into the stall flag. The port windows
       move by at most 0.9 ps, and the worst read path through ``apb_rdata[3]`` now sets the APB
       outputs' setup slack at SS (sections Boundary timing and Slack at the ports).
   * - power
     - 71.67 mW at SS on the sustained workload, as in release 1.1 (section Power)

The outline, the signal and supply pins and their order, the port budgets, the clocks, the resets
and their power-up sequence, and the scan ports and shift mode are the same as in release 1.1.


Spare cells
===========

Release 1.1 placed 331 spare cells and 78 tie cells (47.90 um2) in 12 clusters over the logic
region and the north strip. Release 1.2 takes 11 of them. ``make check-spares`` of the release 1.2
run found each of the 11 wired as ``eco/spares_used.tsv`` marks it, and every other spare at its
cluster with its inputs tied and its output open.

.. list-table:: Spares taken by release 1.2
   :header-rows: 1
   :widths: 30 14 56

   * - Spare
     - Cluster
     - Function
   * - ``spare_egress_flop_2``
     - egress
     - stall flag register, STATUS bit 3 (``u_tone_egress.stall_seen``)
   * - ``spare_egress_aoi21_0``
     - egress
     - stall flag next value
   * - ``spare_egress_inv_1``
     - egress
     - stall flag, true polarity
   * - ``spare_apb_flop_0``
     - apb
     - status hold register bit 19
   * - ``spare_apb_inv_2``
     - apb
     - status snapshot bit 19 data
   * - ``spare_apb_flop_1``
     - apb
     - status snapshot register bit 19
   * - ``spare_apb_nor3_0``
     - apb
     - STATUS word selected
   * - ``spare_apb_nor3_1``
     - apb
     - read outside APB reset, address bit 2 low
   * - ``spare_apb_nand2_0``
     - apb
     - no STATUS read
   * - ``spare_apb_nor2_0``
     - apb
     - STALL read term
   * - ``spare_apb_or2_0``
     - apb
     - read data bit 3

The 320 spares that remain are listed below by cluster and kind, as ``make check-spares`` of the
release 1.2 run printed them. A flop is an ``SDFHx1`` scan flip-flop, and a mux is an ``AO22x1``.
The instance list with the place of every spare is ``build/checks/1.2/spares.txt``.

.. list-table:: Unused spare cells after release 1.2
   :header-rows: 1

   * - Cluster
     - inv
     - buf
     - nand2
     - nor2
     - nand3
     - nor3
     - and2
     - or2
     - aoi21
     - oai21
     - aoi22
     - oai22
     - mux
     - xor2
     - xnor2
     - flop
     - all
   * - apb
     - 2
     - 2
     - 1
     - 1
     - 2
     - 0
     - 1
     - 0
     - 2
     - 2
     - 2
     - 1
     - 3
     - 1
     - 2
     - 2
     - 24
   * - pipe
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
     - 2
     - 26
   * - egress
     - 2
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
     - 2
     - 24
   * - lane0
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 3
     - 2
     - 1
     - 2
     - 28
   * - lanes
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 3
     - 2
     - 1
     - 2
     - 28
   * - regfile
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 3
     - 1
     - 2
     - 2
     - 28
   * - capture
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 3
     - 1
     - 1
     - 2
     - 27
   * - read
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
     - 2
     - 26
   * - loader
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
     - 3
     - 27
   * - scale
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 2
     - 2
     - 1
     - 2
     - 27
   * - lane1
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 3
     - 2
     - 1
     - 2
     - 28
   * - ingress
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
     - 3
     - 27
   * - **all**
     - **34**
     - **24**
     - **23**
     - **23**
     - **13**
     - **11**
     - **12**
     - **11**
     - **23**
     - **24**
     - **24**
     - **12**
     - **30**
     - **16**
     - **14**
     - **26**
     - **320**

The apb cluster has no OR2 or NOR3 left and the egress cluster one AOI21, so a later change at
the APB read mux would take those kinds from a neighbouring cluster. All 78 tie cells stay in
place.

Release 2.0 places all 331 spares and 78 tie cells again in its own layout, in the same clusters
and with the kinds and counts of release 1.1, and uses none of them. ``make check-spares`` lists
them for release 2.0 in ``build/checks/2.0/spares.txt``.
Release 1.3 does the same in its layout, with its own table ``lowpower/flow/spares.tsv``, and
uses none of them either (``build/checks/1.3/spares.txt``).


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``slic.gds``
     - layout of the routed block
   * - ``slic.lef``
     - abstract with the outline, the signal pins on M4 and M5, the ``VDD`` and ``VSS`` pins on
       M9, and an obstruction over the whole die on every layer from M1 to M9
   * - ``slic_slow.lib``, ``slic_typical.lib``, ``slic_fast.lib``
     - timing models at SS, TT and FF, in mode ``func``, each written in a session of its own
       from the routed block with its extracted parasitics
   * - ``slic.v``
     - final netlist of the routed block, with the spare and tie cells and without the fill,
       decap and tap cells
   * - ``slic_slow.spef``, ``slic_typical.spef``, ``slic_fast.spef``
     - extracted parasitics of the routed block. ASAP7 has one set of extraction rules, so the
       three files carry the same parasitics.
   * - ``slic_func.sdc``, ``slic_shift.sdc``
     - the block's constraints in mode ``func`` and in mode ``shift``, as plain SDC
   * - ``slic_pin_order.txt``
     - the pin order of the north and west edges

The folder also holds ``views.sdc``, the copy of the constraints without ``set_driving_cell`` from
which the timing models were written, and the logs of the view writers and of the read-back. None
of these is a hand-off view.

Each SDC file holds one mode and reads on its own, with no variables and no other file. It is
written from the routed block with its SS parasitics, after the block's constraints have been read
as the sign-off reads them, so every value is a number. The port delays of each clock count from
its arrival at one register's clock pin (``-reference_pin``), the register nearest the mean arrival
at SS, which is named as in ``slic.v``. The reasons for the exceptions are kept, as ``-comment`` or
as a comment line above the case analysis. Before hand-off each file is read back on the routed
block, and it must give the same clocks, the same port delays and the same worst setup slack at SS,
within 1 ps, as the block's own constraints. Written out again by the timer, it must also give
exactly the lines that were written from the block's own constraints, comments aside, so that a
damaged line off the worst path is caught as well.

The parasitics are extracted once from the routed layout, with the same rules and via resistances
as the sign-off uses. On release 1.2 the SPEF equals the sign-off's own extraction line for line,
apart from its date. A net with one terminal has no wire, so the SPEF leaves it out. These are the
ten inputs that nothing reads (``apb_addr[1:0]``, ``apb_wdata[15:12]`` and ``apb_wdata[31:28]``)
and 222 single-pin wires inside the block, the same as in release 1.1. The outputs of the 320
unused spare cells are open and have no net at all. The SPEF's name map also lists the 70,674
fill, decap and tap cells of the layout, as in release 1.1, which no D_NET refers to and the
netlist leaves out.

Checks of the views
-------------------

``make check-handoff`` reads the views as the chip will and compares them with the design's own
files, the routed layout and the sign-off. ``make signoff`` runs it after the views are written.
Every part runs, and any failure fails the target. On the views of release 1.2 every item passes,
as it did on release 1.1, and it passes on the views of release 2.0 too.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Views
     - What is checked
   * - ``slic.lef``, ``slic_pin_order.txt``
     - The outline and class of the macro. One pin for each port of ``slic.v``, with its
       direction. ``VDD`` and ``VSS`` on M9 only. Each pin on the edge and layer that the
       pin-order file gives, in its order. The obstruction over the die on M1 to M9. The
       pin-order file equals the design's own.
   * - ``slic.v`` and each SPEF
     - The design name. A D_NET for every net of the netlist that has a wire, and none for any
       other net. Every name of the name map is a net or instance of the netlist or a fill, decap
       or tap cell of the routed layout. Parasitics for every instance, with the netlist's cell.
       Every port, with its direction.
   * - ``slic_func.sdc``, ``slic_shift.sdc``
     - The read-back logged by ``make handoff``, as described above.
   * - ``slic_slow.lib``, ``slic_typical.lib``, ``slic_fast.lib``
     - Each model reads without a dropped group or attribute, has ``clk`` and ``pclk`` as clock
       inputs, and gives the worst setup and hold slack of every port within the tolerance of
       the sign-off's (section Port delays against the clock pins).

On release 1.2 the check found 388 signal pins for 388 ports, 286 on the north edge on M5 and
102 on the west edge on M4, each in the order of the pin-order file. Each SPEF has 45,742 D_NETs,
one for every net of the netlist with a wire, and parasitics for all 42,874 instances. Both SDC
files read back with the same 1,536 port delays and the same 1,190 lines, and with 79.3 ps
(``func``) and 839.4 ps (``shift``) of worst setup slack at SS, the same as the block's own
constraints.

The checks leave some things out. The GDS is not read, so nothing compares it with the abstract or
the layout. The SPEF is checked by its names, and its values only through the slack of the routed
block and the models. The models are compared in mode ``func`` alone, and by the worst slack of each
port, not arc by arc, so their pin capacitances, transition and capacitance limits and clock-pin
latencies are not checked on their own. Where the sign-off lists no path that starts at an input,
the model is compared with the routed block only. At setup on release 1.2, as on release 1.1, that
holds for 35 APB inputs, because the sign-off reports the paths into the staging registers from
``apb_addr[4]``. Both count the port delays from the same clock arrivals, so an error in those
arrivals cannot show there. The arrival step therefore fails if a clock reaches its reference pin no
later than the block's clock pin.


Outline and pins
================

The macro is a 2:1 rectangle of 233.28 x 116.64 um (27,210 um2), with its origin at the south-west
corner. Its north edge abuts the FFT, the channel estimator and the demodulator. The west edge
carries scan, APB, the clocks and the resets. The east and south edges have no pins. The table
lists the groups from west to east on the north edge and from south to north on the west edge. Each
pin is a shape of 0.024 x 0.4 um on a routing track, reaching 0.4 um into the die, and the
pin-order file gives the exact order on both edges. Once issued that order does not change, because
the neighbors' own pins follow it.

.. list-table:: Signal pins of ``slic.lef`` on release 1.2, the same as on releases 1.0 and 1.1
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Group
     - Edge
     - Layer
     - Pins
     - Span along the edge
   * - ``tone_out_*``
     - north
     - M5
     - 106
     - x = 2.544 to 86.592 um
   * - ``chan_in_*``
     - north
     - M5
     - 74
     - x = 87.408 to 145.824 um
   * - ``tone_in_*``
     - north
     - M5
     - 106
     - x = 146.640 to 230.688 um
   * - ``scan_out``, ``scan_in``, ``scan_en``
     - west
     - M4
     - 17
     - y = 2.688 to 20.304 um
   * - ``apb_slverr``, ``apb_ready``, ``apb_rdata``
     - west
     - M4
     - 34
     - y = 21.408 to 57.744 um
   * - ``rst_n``, ``clk``, ``presetn``, ``pclk``
     - west
     - M4
     - 4
     - y = 58.848 to 62.160 um
   * - ``apb_wdata``, ``apb_write``, ``apb_enable``, ``apb_sel``, ``apb_addr``
     - west
     - M4
     - 47
     - y = 63.216 to 113.904 um

The 286 north pins sit at a pitch of about 0.80 um and the 102 west pins at about 1.10 um. Within
each stream group the order is that of *Upwelling-SLIC interface*, section Ports, with buses in
ascending bit order. ``VDD`` and ``VSS`` are pins on M9 (section Power grid connection). Release
2.0 has the same ``slic.lef``, which ``make check-abstract`` compares with release 1.2's.

Signals inside the macro use M2 to M7, and M8 and M9 carry its power mesh. The abstract blocks
every layer from M1 to M9 over the whole die, so the chip cannot route over the macro on those
layers.


Boundary timing
===============

The budgets below are the time outside the block, in both directions of each interface, against
the mean clock arrival at the block's port registers, with minimum delays of zero. The neighbor
must meet the same figure on its side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Outside budget in ``func``
   * - ``tone_in_*``
     - ``clk``
     - 450 ps
   * - ``chan_in_*``
     - ``clk``
     - 500 ps
   * - ``tone_out_*``
     - ``clk``
     - 400 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 ps

The block times ``clk`` at 1.0 ns and ``pclk`` at 10 ns in ``func``, and both at 10 ns in
``shift``, where every stream and scan port on ``clk`` gets 4 ns. Release 2.0 times ``clk`` at
833 ps in ``func`` with the same budgets, and there its ``clk`` scan ports get 333 ps, 40% of the
period. The constraints assume ``BUFx2_ASAP7_75t_L`` driving each input and clock, and 4 fF on
each output. The two clocks are asynchronous, and the block synchronises the signals that cross
between them. ``rst_n`` and ``presetn`` are asynchronous at the pins and need no timing from the
chip. Inside the block their path to the synchroniser is bounded to 1 ns (833 ps on release 2.0).

Note that ``apb_rdata`` also depends on ``apb_addr`` and ``apb_write`` within the cycle, so a read
of the chip's APB master passes through the block from its input budget into its output budget.
In the release 1.2 sign-off the worst of these paths, and with it the worst setup slack of the APB
outputs, is now the STATUS read of bit 3, from ``apb_addr[3]`` to ``apb_rdata[3]``, with 1.47 ns of
setup slack at SS between the two 4 ns budgets (1,472.3 ps). In release 1.1 it was ``apb_addr[4]``
to ``apb_rdata[1]``, also with 1.47 ns, and that path keeps 1,473.0 ps in release 1.2.

``apb_rdata[3]`` carries the STALL read term. Its worst setup path at SS in the sign-off's timing
tables runs through release 1.1's read mux of bit 3 (an ``OA332x1``, an ``OA331x1`` and an
``AOI21x1``) and then through the spare OR2 that adds the term (``spare_apb_or2_0``, 45.7 ps) into
the output buffer. The read term itself, a STATUS
read with the snapshot bit set, enters at the OR2's other input and is off this worst path. A
sign-off of eco-1 in the same working tree gave the same bit 1,525.5 ps, so the OR2 costs it about
53 ps. The CLIP read term on ``apb_rdata[2]`` keeps 1.50 ns at SS (from ``apb_addr[3]``).

Port delays against the clock pins
----------------------------------

The hand-off SDC counts the port delays of each clock from the clock pin of one register inside the
block (``-reference_pin``). On release 1.2 these are ``u_lane_0.scale_3[4]$_SDFF_PP0_/CLK`` for
``clk`` and ``u_apb_config.u_config_commit.committed_mask[128]$_DFF_P_/CLK`` for ``pclk``.
Release 1.1 had ``u_lane_0.combine_ii_3[0][7]`` and ``committed_mask[28]``, because the register
nearest the mean arrival is picked again on every layout. A chip timer that reads the block's
netlist and SPEF finds these pins, and the port delays keep their meaning. With the Liberty models
the pins do not exist, so the chip budgets against the clock at the block's own ``clk`` and ``pclk``
pins instead. That clock reaches the reference register later by the block's clock latency ``L``,
which we take from the pin (driven by ``BUFx2_ASAP7_75t_L``, as the constraints assume) to the
reference pin, with the block's 5% on-chip variation.

The block's sign-off takes the late arrival at the reference pin for setup checks and the early
arrival for hold checks, on inputs and outputs alike. The same port delays against the clock pin
are therefore:

* input, max: the budget plus ``L`` max
* input, min: zero plus ``L`` min
* output, max: the budget less ``L`` max
* output, min: zero less ``L`` min

.. list-table:: Clock latency from the block's clock pin to the reference pin, ps, min / max
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Clock
     - Release
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - 1.2
     - ``u_lane_0.scale_3[4]``
     - 244.2 / 280.0
     - 181.5 / 207.6
     - 145.9 / 166.7
   * - ``clk``
     - 1.1
     - ``u_lane_0.combine_ii_3[0][7]``
     - 243.3 / 280.8
     - 181.2 / 208.5
     - 145.9 / 167.5
   * - ``clk``
     - 2.0
     - ``u_lane_0.combine_qq_3[0][0]``
     - 251.0 / 288.1
     - 188.8 / 216.0
     - 153.2 / 174.8
   * - ``pclk``
     - 1.2
     - ``u_apb_config.u_config_commit.committed_mask[128]``
     - 104.7 / 122.9
     - 78.0 / 91.1
     - 63.2 / 73.3
   * - ``pclk``
     - 1.1
     - ``u_apb_config.u_config_commit.committed_mask[28]``
     - 104.5 / 122.7
     - 77.9 / 91.1
     - 63.1 / 73.3
   * - ``pclk``
     - 2.0
     - ``u_apb_config.g_staging[1].mask[2][8]``
     - 114.6 / 134.6
     - 84.4 / 98.6
     - 67.6 / 78.6

.. list-table:: Port delays against the block's clock pin in mode func on release 1.2, ps, max / min
   :header-rows: 1
   :widths: 22 22 8 16 16 16

   * - Interface
     - Ports
     - Clock
     - SS
     - TT
     - FF
   * - Tone input
     - inputs ``tone_in_*``
     - ``clk``
     - 730.0 / 244.2
     - 657.6 / 181.5
     - 616.7 / 145.9
   * - Tone input
     - ``tone_in_ready``
     - ``clk``
     - 170.0 / -244.2
     - 242.4 / -181.5
     - 283.3 / -145.9
   * - Channel input
     - inputs ``chan_in_*``
     - ``clk``
     - 780.0 / 244.2
     - 707.6 / 181.5
     - 666.7 / 145.9
   * - Channel input
     - ``chan_in_ready``
     - ``clk``
     - 220.0 / -244.2
     - 292.4 / -181.5
     - 333.3 / -145.9
   * - Tone output
     - ``tone_out_ready``
     - ``clk``
     - 680.0 / 244.2
     - 607.6 / 181.5
     - 566.7 / 145.9
   * - Tone output
     - outputs ``tone_out_*``
     - ``clk``
     - 120.0 / -244.2
     - 192.4 / -181.5
     - 233.3 / -145.9
   * - APB
     - inputs ``apb_*``
     - ``pclk``
     - 4122.9 / 104.7
     - 4091.1 / 78.0
     - 4073.3 / 63.2
   * - APB
     - outputs ``apb_*``
     - ``pclk``
     - 3877.1 / -104.7
     - 3908.9 / -78.0
     - 3926.7 / -63.2

For example, at SS the FFT's tone words must reach the ``tone_in_*`` pins no later than 730.0 ps
after the ``clk`` edge at the block's pin and must hold until 244.2 ps after it. The FFT
captures ``tone_in_ready`` with an output delay of 170.0 ps, so the block must drive it within
830.0 ps of the edge at its pin, and the min delay of -244.2 ps means that it must not change
before 244.2 ps after that edge. The scan ports follow the same rule with their own budgets.
In ``func`` the ``clk`` scan inputs and ``scan_en`` have the figures of ``tone_out_ready`` and the
``clk`` scan outputs those of ``tone_out_*``, and ``scan_in[7]`` and ``scan_out[7]`` have those of
APB. In ``shift`` the 4 ns budget takes the place of the ``func`` budget, with the same ``L``.

Against release 1.1 every figure moves with ``L`` alone, by at most 0.9 ps. On ``clk`` at SS the
inputs must arrive 0.8 ps earlier and hold 0.9 ps longer than in release 1.1, and the outputs
arrive 0.8 ps earlier and hold 0.9 ps longer. On ``pclk`` no figure moves by more than 0.2 ps. The
chip should still time its side again against these figures.

The figures are renewed from the final layout by ``make handoff-budgets``, which times the routed
block at each corner with the hand-off SPEF. Those above come from its run on the release 1.2 views.
Each arrival at a reference pin is read from a path in that clock's own group, because the
register's worst path can be a crossing into the other clock. Such a path is bounded with
``set_max_delay -ignore_clock_latency`` and counts no clock latency at all.

Release 2.0's port delays follow in the same way from the same budgets and its own ``L`` in the
latency table above, which these arrival runs took on its views as part of ``make check-handoff``.
At SS, for example, the tone words must reach the ``tone_in_*`` pins within 738.1 ps of the
``clk`` edge at the block's pin and hold until 251.0 ps after it, and ``tone_in_ready`` has an
output delay of 161.9 ps.

Timers differ in which arrival they take at the reference pin. One that treats the reference pin
as the capturing clock of an output takes its early arrival for setup and its late arrival for
hold, and on release 1.2 it shows the block's outputs about 28 ps worse in both at SS than the
sign-off does (14 ps on the APB), from the project's path-class report of the release 1.2 run. The
figures above follow the sign-off. The clock-to-output arcs of the timing models carry no on-chip
variation, so the chip must derate them as it derates its own cells, or the models show the outputs
about 20 ps better than they are at SS (measured on route-5 and not again since).

``make check-handoff`` times each corner's model as one cell under these figures and compares
the slack at every port with the sign-off. The routed block is timed the same way, with the
port delays counted from the clock's source, and stands in where the sign-off lists another
start point for an input. The SPEF is the sign-off's own extraction. On release 1.2 the routed
block agrees with the sign-off within 1.6 ps at SS, 1.5 ps at TT and 2.3 ps at FF, apart from a few
ports with the larger differences below. The spread comes from the sign-off, which picks its
reference registers again at each corner with its own timer, while the hand-off SDC keeps those of
SS. On release 1.2 its ``clk`` register differs even at SS
(``u_work_regfile.g_entry[22].scale_word[4]``). The larger differences are these:

* The router's timer, which writes the models, counts the inputs of a gate that carry one signal
  as switching together, and OpenROAD's timer, which the sign-off runs, does not. On route-5 the
  ``OA332x1`` gate on the path to ``apb_rdata[8]`` at SS took 71.7 ps in the router's timer and
  62.6 ps in OpenROAD's, with the same SPEF and constraints, and 8.7 ps of the difference before
  derating was that allowance. On release 1.2 the routed block is therefore up to 9.5 ps and its
  model up to 11.3 ps below the sign-off at such ports (``apb_rdata[8]`` at SS), in setup and in
  hold.
* The sign-off lists the worst path of each endpoint only. Where an input's own worst path ends at
  a register whose worst path starts elsewhere, the sign-off's row for that input is a later path,
  and the routed block and the model show less slack than that row (``chan_in_data[21]`` at TT by
  9.1 ps at hold).
* A Liberty pin carries its net as one lumped load. On the longest input wires
  (``tone_in_carrier[1:0]``, ``scan_in[5]`` and ``chan_in_data[2]``) the driving cell charges
  that load more slowly than the real wire, whose resistance hides part of it, so the model sees
  the input up to 9.3 ps later than the routed block does (``tone_in_carrier[1]`` at SS). That
  makes the model's setup lower and its hold higher than the sign-off's.

Two ports were not traced. At hold ``apb_addr[3]`` shows up to 9.3 ps less slack in the routed
block and the model than the sign-off's row, which is its path to ``apb_rdata[0]`` (at TT and FF).
At setup ``chan_in_data[62]`` shows about 6 ps less at SS and TT.

On release 1.2 the models lie between 2.0 ps above and 11.3 ps below the sign-off's slack at setup
(``scan_out[2]`` at FF, ``apb_rdata[8]`` at SS), and between 9.9 ps above and 9.3 ps below it at
hold (``tone_in_carrier[1]`` at SS, ``apb_addr[3]`` at TT). On release 1.1 they lay between 2.7 ps
above and 11.4 ps below at setup, and between 9.8 ps above and 9.6 ps below at hold. The check
allows setup to exceed the sign-off by 3 ps and fall short by 12 ps, and hold to differ by 10 ps
either way, and every port of the three models passes, ``tone_in_carrier[1]`` at hold at SS by
only 0.1 ps. A model above the sign-off would hide a miss from the chip, so the chip should keep
10 ps of hold margin at the ``tone_in_*``, ``chan_in_*`` and ``scan_in`` pins where it times the
block with the models, or time it with the netlist and SPEF.

Slack at the ports
------------------

The block meets its budgets with the worst slack below, from the release 1.2 sign-off's timing in
mode ``func``, beside release 1.1's. An input counts here where the worst path into a register
starts at it, and an output where the worst path ends at it.

.. list-table:: Worst slack at the ports, sign-off, release 1.1 and 1.2, ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Paths
     - Setup at SS, 1.1
     - Setup at SS, 1.2
     - Hold at SS, 1.1
     - Hold at SS, 1.2
     - Hold at FF, 1.1
     - Hold at FF, 1.2
   * - tone inputs to registers
     - 152.9
     - 152.4
     - 38.8
     - 38.2
     - 21.1
     - 21.4
   * - channel inputs to registers
     - 142.0
     - 141.5
     - 42.1
     - 41.6
     - 19.6
     - 19.8
   * - ``tone_out_ready`` to registers
     - 262.7
     - 249.8
     - 49.1
     - 29.8
     - 22.5
     - 12.3
   * - registers to ``tone_out_*``
     - 220.5
     - 221.1
     - 85.3
     - 85.9
     - 39.4
     - 39.2
   * - registers to ``tone_in_ready``
     - 209.5
     - 209.9
     - 205.0
     - 205.5
     - 117.3
     - 117.1
   * - registers to ``chan_in_ready``
     - 202.8
     - 203.3
     - 191.7
     - 192.2
     - 93.8
     - 93.5
   * - APB inputs to registers
     - 5,316.4
     - 5,314.9
     - 42.3
     - 42.5
     - 17.3
     - 17.4
   * - APB outputs
     - 1,472.8
     - 1,472.3
     - 92.0
     - 93.3
     - 42.1
     - 43.0
   * - scan inputs to registers
     - 387.1
     - 386.8
     - 26.2
     - 25.6
     - 13.4
     - 13.6
   * - registers to scan outputs
     - 416.6
     - 417.1
     - 85.8
     - 86.4
     - 39.8
     - 39.6

No cell of these paths moved, and every row but one moved by 1.5 ps or less, which was not traced
path by path. ``tone_out_ready`` is the exception. It now also reaches the stall flag, through the
OR2 that forms ``head_load`` (``~head_valid | tone_out_ready``) and the flag's AOI21, and that new
path is the block's worst hold, 29.8 ps at SS and 12.3 ps at FF against the goal of 10 ps. The setup
path into ``u_tone_egress.wait_count[1]`` lost 12.9 ps at SS. ``head_load`` lies in its input cone
and now also drives the AOI21, and we take that new load to be the cause, but the path was not
compared cell by cell with eco-1's.

The reset pins have no hold check, and their paths to the synchronisers meet the 1 ns bound with
936.1 ps (``rst_n``) and 953.9 ps (``presetn``) to spare at SS in the release 1.2 sign-off (936.2 ps
and 953.9 ps in release 1.1).

On release 2.0 the project's path-class report, timed with the hand-off SPEF, gives the stream
ports between 54.7 ps (channel inputs) and 97.8 ps (registers to ``tone_in_ready``) of setup slack
at SS, and every class of ports at least 19.2 ps of hold slack at FF (APB inputs). The reset pins
meet their 833 ps bound with 782.5 ps to spare at SS.


Clocks
======

``clk`` and ``pclk`` enter on the west edge and each drives a tree of LVT buffers of its own.
The seven SRAM clock pins hang on one driver of their own, fed from the ``clk`` tree, and they are
clocked about 30 ps ahead of the registers on purpose, because their read data are the late side
of their paths. The timing models carry the block's clock latencies.

.. list-table:: Clock latency at the sinks on release 1.2, mode func, ps, min / mean / max
   :header-rows: 1
   :widths: 12 22 10 18 18 18

   * - Clock
     - Sinks
     - Count
     - SS
     - TT
     - FF
   * - ``clk``
     - flip-flops
     - 7,313
     - 257.8 / 267.9 / 276.2
     - 188.1 / 197.3 / 204.5
     - 148.4 / 157.4 / 164.9
   * - ``clk``
     - SRAM clock pins
     - 7
     - 215.2 / 234.1 / 241.7
     - 159.9 / 177.8 / 184.9
     - 128.8 / 145.7 / 152.5
   * - ``pclk``
     - flip-flops
     - 441
     - 115.3 / 118.4 / 121.3
     - 85.0 / 87.6 / 90.4
     - 67.0 / 70.1 / 72.9

The latencies run from the block's clock pin to each sink, midway between the early and the late
arrival, as the project's final report of the release 1.2 run gives them with the hand-off SPEF.
Their means agree with the sign-off's clock arrivals within 0.1 ps at every corner. Against eco-1
no figure of the table moved by more than 0.2 ps, and the flip-flop counts grew by the change's two
``clk`` flip-flops and one ``pclk`` flip-flop, which are spares taken into use. The skew among the
``clk`` flip-flops is therefore 18.4 ps at SS, 16.4 ps at TT and 16.5 ps at FF, and among the
``pclk`` flip-flops 6.0 ps, 5.4 ps and 5.9 ps (18.4, 16.3 and 16.5 ps, and 6.0, 5.5 and 5.9 ps in
release 1.1). The port budgets count from the mean, so the port registers must lie within 30 ps of
it. The release 1.2 sign-off measured them at most 9.5 ps (SS), 8.8 ps (TT) and 8.6 ps (FF) from
the mean on ``clk``, and at most 3.1 ps on ``pclk``. It gives the clock-pin slew at TT as at most
30.4 ps, against a limit of 60 ps, at the new ``status_hold[19]`` flip-flop (``spare_apb_flop_0``),
where release 1.1 had 28.6 ps at ``status_hold[18]``.

On release 2.0 the final report gives a mean latency of 273.1 ps at SS, 203.1 ps at TT and 162.9 ps
at FF for the ``clk`` flip-flops, 235.1, 180.5 and 148.6 ps for the SRAM clock pins, and 140.0,
101.8 and 80.3 ps for the ``pclk`` flip-flops. Its clock tree is bounded to 20 ps of skew. The
release 2.0 sign-off measured 16.5 ps of clock skew, port registers at most 7.6 ps from the mean on
``clk`` and 3.6 ps on ``pclk``, and 27.2 ps of clock-pin slew at TT.


Resets and power-up
===================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and
asynchronous at the pins. Each passes through a two-flop synchroniser and then resets its domain
synchronously, so a reset needs its clock running, and no transfer is accepted on a port while the
logic behind it is in reset. ``tone_in_ready``, ``chan_in_ready`` and ``tone_out_valid`` are low
from the edge at which the core enters reset, and ``apb_ready`` is low while the APB logic is in
reset. A reset may be asserted and released at any time, in mid-traffic too. To be sure of a
reset, its pin must be held low for at least three cycles of its own clock (3 ns for ``rst_n`` in
``func``, 2.5 ns on release 2.0, and 30 ns for ``presetn``). What each reset alone does, and the
windows in edges, are given in *Upwelling-SLIC interface*, section Resets.

At power-up the chip must:

#. bring up the supply with both resets low, and start both clocks,
#. hold both resets low for at least three edges of each clock,
#. release them in either order, after which the first stream transfer completes three or four
   ``clk`` edges after ``rst_n`` rises, and the first APB access three or four ``pclk`` edges
   after ``presetn`` rises,
#. keep ``scan_en`` low for functional use,
#. wait until COMMIT reads 0, then write the CARRIER registers and commit them.

After a later reset of either domain, software again waits until COMMIT reads 0 before it writes
the CARRIER registers. Cancellation is off until the first configuration is committed and taken by
the core, so tones sent before that leave uncancelled. STATUS is valid within 12 ``pclk`` cycles
after both resets end. Both clocks must also run whenever configuration is committed, because the
commit is a handshake between the domains.


Streams and software
====================

The channel estimator sends one channel symbol for each tone symbol, in the same order and with
the same carrier and symbol tags, whether or not that symbol is to be cancelled. How far each
stream may run ahead of the other, and what blocks them, is given in *Upwelling-SLIC interface*,
section Flow between the streams. Software configures the block as given in the same document,
section Registers. PAIR_ERR and LEN_ERR in STATUS report streams that do not match or symbols of a
wrong length, and CLIP reports that the subtract clamped a sample of a cancelled tone, which points
at an interferer estimate or an input level out of range (same document, section Clipping). STALL
reports that the demodulator held back a cleaned word that was waiting at the output, at least once
since the core reset (same document, section Output stalls). A demodulator that lowers
``tone_out_ready`` only while no word is offered never sets it.


Power
=====

The power below is that of the sustained workload (``test=workload`` of the testbench, 6,919 ns at
1.0 GHz), whose switching activity the sign-off's power check records from a run of the testbench on
the routed netlist and applies to its 172,281 pins, all of which it annotates. The run has no cell
delays, so glitch power is left out. The release 1.2 sign-off gives 71.67 mW at SS. The project's
final report of the release 1.2 run applies the same activity at each corner with the hand-off
SPEF, and at SS it agrees with the sign-off within 0.004%.

.. list-table:: Power on the sustained workload on release 1.2, final report, mW
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - SS
     - TT
     - FF
   * - SRAMs, internal (typical Liberty)
     - 18.84
     - 18.84
     - 18.84
   * - SRAMs, switching (typical Liberty)
     - 0.04
     - 0.04
     - 0.04
   * - SRAMs, leakage (typical Liberty)
     - 0.90
     - 0.90
     - 0.90
   * - SRAMs, fixed power of the specification
     - 38.00
     - 38.00
     - 38.00
   * - **SRAMs, all seven**
     - **57.78**
     - **57.78**
     - **57.78**
   * - standard cells, internal
     - 8.47
     - 9.94
     - 13.19
   * - standard cells, switching
     - 4.87
     - 6.29
     - 8.13
   * - standard cells, leakage
     - 0.55
     - 0.06
     - 0.03
   * - **standard cells**
     - **13.89**
     - **16.29**
     - **21.36**
   * - **block**
     - **71.67**
     - **74.07**
     - **79.14**
   * - block, release 1.1 (eco-1)
     - 71.67
     - 74.07
     - 79.14
   * - block, release 2.0 (grade-4)
     - 86.45
     - 89.28
     - 95.55

At SS the standard cells split into 2.65 mW in the clock network, 5.72 mW in the flip-flops and
5.51 mW in combinational logic, the same as in release 1.1. The block's total is that of release
1.1 at every corner to 0.01 mW, and only the standard cells at TT and FF read 0.01 mW more after
rounding. The 320 unused spare cells have every input tied, so they and the 78 tie cells do not
switch.

The SRAM figure needs care. It is the SRAMs' typical Liberty power (19.8 mW) plus the
specification's fixed 6 mW for each 256x128 SRAM and 2 mW for the 128x64 SRAM, which the sign-off
adds on top. The SRAM row therefore reads 57.8 mW, where the specification's own figure for the
seven SRAMs is 38 mW. A chip budget that takes the specification's figure as the SRAMs' whole
power should use 51.9 mW for the block at SS. The SRAM models exist at the typical corner only,
so the SRAM rows are the same at every corner and are estimates (section SRAM models).

Release 2.0 draws 86.42 mW at SS in its sign-off, and the final report's figure at SS agrees with
it within 0.09%. Of this, 69.14 mW is in the SRAMs and 17.28 mW in the standard cells (3.57 mW in
the clock network, 6.80 mW in the flip-flops and 6.91 mW in combinational logic). The fixed SRAM
power that the sign-off adds is scaled with the clock to 7.2 mW for each tone SRAM and 2.4 mW for
the channel store, 45.60 mW in all, and it is an estimate as well.


Power grid connection
=====================

The macro has one supply pair. Its pins are vertical straps on M9, 1.6 um wide, which run from
y = 2.151 um to y = 114.489 um, so they stop 2.151 um short of the south and north edges.

.. list-table:: Supply pins of ``slic.lef``
   :header-rows: 1
   :widths: 14 10 10 66

   * - Net
     - Layer
     - Straps
     - x of the strap's west edge
   * - ``VDD``
     - M9
     - 21
     - 8.34 um, then every 10.8 um up to 224.34 um
   * - ``VSS``
     - M9
     - 21
     - 5.74 um, then every 10.8 um up to 221.74 um

Each ``VSS`` strap lies 2.6 um west of a ``VDD`` strap, with 1.0 um between them. The
obstruction covers M9 over the whole die apart from the pin shapes, so the chip cannot reach the
straps in M9 from outside the block. Its grid must come down onto them from the layer above
(Pad in the ASAP7 technology LEF) through V9 vias, on every one of the 42 straps, with horizontal
straps that cross the block at a pitch that the chip's own analysis sets.

The supply pins are those of releases 1.0 and 1.1, and release 2.0 keeps them. The release 1.2
sign-off analysed static IR drop at SS (0.63 V) with the power of each instance on the sustained
workload, the SRAMs' fixed power included (71.67 mW), and with each net held ideally at its supply
over all 21 of its M9 pin shapes.

.. list-table:: Static IR drop on release 1.2, sign-off, SS
   :header-rows: 1
   :widths: 14 22 22 42

   * - Net
     - Worst drop
     - Mean drop at the cells' pins
     - Where
   * - ``VDD``
     - 3.07 mV (0.49%)
     - 0.16 mV
     - ``u_chan_store.u_ram`` at (86.44, 12.96) um
   * - ``VSS``
     - 3.68 mV (0.58%)
     - 0.22 mV
     - ``u_chan_store.u_ram`` at (86.44, 12.58) um

The worst drops, their places and the largest segment currents below are the same as in
release 1.1.

The block's limit is 2% of 0.63 V, 12.6 mV on each rail, measured from its M9 pins. The drop in the
chip's grid up to those pins, and along our straps between the chip's vias, was not analysed, and
it adds to ours. If the modem holds the whole path from its bumps to our cells to the same 2%, its
share on the worst rail is 8.9 mV at this workload. The analysis also reports the largest current
in one grid segment (1.27 mA on ``VDD``, 0.83 mA on ``VSS``), which no check compares with a limit.
Dynamic drop was not analysed.

On release 2.0, at 86.42 mW, the release 2.0 sign-off gives a worst drop of 3.67 mV (0.58%) on
``VDD`` and 4.39 mV (0.70%) on ``VSS``, both at ``u_chan_store.u_ram``. The modem's share on the
worst rail is then 8.2 mV.


Test
====

Full scan uses eight chains, with ``scan_in[i]`` and ``scan_out[i]`` as the ends of chain ``i``
and ``scan_en`` as the shift enable. Shift runs at 100 MHz on both clocks, and ``scan_en`` opens
every clock gate.

.. list-table:: Scan chains of the release 1.2 netlist, traced from ``scan_in`` to ``scan_out``
   :header-rows: 1
   :widths: 16 14 18 52

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0, 1, 3, 4
     - ``clk``
     - 1,044 each
     - the input delayed by 1,044 shifts
   * - 2, 6
     - ``clk``
     - 1,046 each
     - the input delayed by 1,046 shifts
   * - 5
     - ``clk``
     - 1,045
     - the input delayed by 1,045 shifts, inverted
   * - 7
     - ``pclk``
     - 441
     - the input delayed by 441 shifts, inverted

The stitch runs from each flip-flop's inverted output to the next scan input, so a chain of odd
length inverts. Each chain ends in a buffer of its own that drives its ``scan_out`` port. Every
one of the 7,754 functional flip-flops is on a chain. Release 1.2 put its three flip-flops, spares
taken into use, into the chains next to a flip-flop on the same clock: the stall flag into chain 6
ahead of ``u_tone_egress.wait_write_sel[0]``, bit 19 of the status hold register into chain 2 and
bit 19 of the status snapshot into chain 7, each ahead of its register's bit 18. The 26 unused
spare scan flip-flops are on no chain. Their clock, data, scan and enable inputs are tied low, so
they neither shift nor capture.

The release 2.0 netlist has its 7,754 flip-flops on chains of 1,045, 1,044, 1,045, 1,045, 1,045,
1,044 and 1,045 ``clk`` flip-flops (chains 0 to 6) and 441 ``pclk`` flip-flops, and only chains 1
and 5 do not invert (final report). All 29 of its spare scan flip-flops are unused and on no chain.

Release 3.1 keeps release 3.0's chain lengths and inversions but orders every chain on the clock
tree, so its flip-flops stand in other places and partly on other chains than in release 3.0. Its
hand-off views add a scan definition, ``slic_scan.txt`` (tab-separated, with its format in its
header), which ``scripts/scan_def.py`` writes from the final netlist: for each chain its ports,
clock, length, output polarity and ``scan_out`` driver, then its flip-flops in shift order from
``scan_in``, each with the polarity of its scan data against ``scan_in``. ``make check-handoff``
traces the chains in the hand-off netlist again and compares them with the definition flip-flop
by flip-flop; it failed on a copy with two flip-flops of a chain swapped (the planted fault
``scan_definition_swapped`` of the release 3.1 sign-off). The table below is written from the
definition by ``python3 scripts/scan_def.py --table build/handoff/3.1/slic_scan.txt --release
3.1``.

.. list-table:: Scan chains of the release 3.1 netlist, traced from ``scan_in`` to ``scan_out``
   :header-rows: 1
   :widths: 16 14 18 52

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0, 2, 3, 4, 6
     - ``clk``
     - 1,045 each
     - the input delayed by 1,045 shifts, inverted
   * - 1, 5
     - ``clk``
     - 1,044 each
     - the input delayed by 1,044 shifts
   * - 7
     - ``pclk``
     - 441
     - the input delayed by 441 shifts, inverted

The SRAMs are not on the chains, and their enables are not gated by ``scan_en``. Each tone SRAM's
chip and write enables come from the tone ingress's write-select register and, through a little
logic, from the read control's registers. The channel store's come from the channel ingress's
skid-buffer and fill state and from the channel loader's read request. All of these registers are
on the chains. While the chains shift, those registers hold scan data, so any SRAM can be enabled
and written at any address in any shift cycle. The SRAM contents must therefore be taken as lost
after a shift, and both resets must be applied before the block returns to ``func``. The read data
reach only the data inputs of flip-flops and the enables of clock gates, which shift overrides, so
they cannot disturb the chains. The power drawn in shift was not measured.

``make scan-sim`` traces the chains in the final netlist and simulates it with the kit's cell
models, without delays, and the SRAM models. It shifts each clock's chains on their own clock, with
the other clock stopped and both resets inactive, and checks that 96 random bits leave every chain
after exactly its length, inverted where the chain inverts. On release 1.2 it passes on all eight
chains, as it did on release 1.1. The release 1.2 sign-off times mode ``shift`` with extracted
parasitics at +839.4 ps of setup slack at SS (+841.0 ps in release 1.1), still on the crossing from
``status_hold[18]`` to ``status_snapshot[18]``, and at +12.3 ps of hold at FF (+13.4 ps), now on the
new path from ``tone_out_ready`` into the stall flag. On release 2.0 ``make scan-sim`` passes on all
eight chains, and the release 2.0 sign-off times mode ``shift`` at +700.0 ps of setup slack at SS
and at +13.5 ps of hold at FF. On release 3.1 ``make scan-sim`` passes on all eight chains in
their new order, and its sign-off times mode ``shift`` at +867.6 ps of setup slack at SS and at
+12.9 ps of hold at FF. Nothing here checks capture, a pattern set or fault coverage, the
SRAMs' behaviour during shift, or shift with both clocks running together.


SRAM models
===========

The SRAM macros come with typical-only timing and power models. The sign-off derates their
timing by 10%. Every figure that depends on their timing or power is therefore an estimate:

* the slack of paths to and from the SRAMs, and the timing models' arcs that pass through them,
* the SRAMs' clock pins, whose load sets their latency,
* the SRAM power, and with it the block's power at every corner,
* the static IR drop, whose worst point lies at the channel store.

The SRAMs are black boxes in the sign-off's DRC and LVS, which take them as their LEF pins.


Runs behind these notes
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run on release 1.2, by ``make signoff`` on eco-2
     - Result
   * - whole sign-off
     - ``SIGNOFF PASS``, 30 checks passed. Lock, antenna, rebuilt and levels do not apply here (no
       locked limits stand beside a clean clone, the kit has no antenna rules, no rebuilt view is
       listed, and no sub-block is hardened). The frozen check and the change's goals pass (no
       cell added, removed, resized or moved, V7 to M9 unchanged, setup at least +68.5 ps, hold at
       least +10 ps).
   * - gatesim, the testbench on the synthesized and the final netlist
     - 24 of 24 items pass, all twelve runs from four start states on both netlists. A first
       sign-off of eco-2 in the working tree had failed the stall run from some random starts,
       because the bench counted the first clk edge, before any reset, as an edge with a word held
       back. The bench was mended, and the run record *Release 1.2* gives the cause.
   * - record
     - the figures lie within 2% of those that ``make signoff-all`` recorded in another clean clone
   * - ``make checks-final`` on the final netlist and layout
     - scan shift (7,754 of 7,754 scan flip-flops on the chains), four-state start in both release
       orders, the testbench's twelve runs in four states, SLVT share (1.2%), register-file slack
       (worst read setup 177.1 ps at SS, worst bypass hold 50.6 ps at FF) and path classes pass
   * - ``make final-report``
     - clock latency and power at each corner and the chain lengths, as quoted above
   * - ``make check-handoff``, ``make handoff-budgets`` on the hand-off views
     - every item passes: the abstract, the netlist and SPEF, the SDC read-back and the models at
       SS, TT and FF. The port delays are as quoted above.
   * - ``make check-spares``, ``make check-identities``, ``make equivalence-final``
     - 11 spares wired as marked and 320 with their inputs tied and outputs open, all in their
       clusters. The stall flag's next value and the STALL read term equal their RTL expressions
       over every input, as do release 1.1's four identities. The final netlist, with the three
       used spare flip-flops named as their registers, is equivalent to the patched RTL.

Release 1.1 (eco-1) and release 1.0 (route-5) passed their whole sign-offs and every project check.
The run record *Release 1.2* describes the change and its runs in full.

Release 2.0's figures come from the release 2.0 sign-off, ``make signoff`` on grade-4 in a clean
clone of the release commit ``55c5b49``, in which every check passed, as it did in the release run
that followed (``--release``). On the same layout the SLVT share (6.4%), the register-file slack,
``make scan-sim``, ``make check-handoff`` and ``make check-abstract`` pass, the final report and
the path classes give the figures quoted above, and ``make equivalence-final`` finds the grade's
routed netlist equivalent to its RTL with no flip-flop renamed. The run record *Release 2.0* gives the
runs, and the run record *Layout runs of the 1.2 GHz speed grade*
describes the grade's layouts.

Release 3.1's figures come from ``make signoff`` on rc-7 in a clean clone of ``310dc04``, which
ended in ``SIGNOFF PASS`` with every project check passing: scan shift, SLVT share (1.3%), the
register-file report, path classes, the final report, SRAM clocks, power items, the hand-off
views with the scan definition, the abstract against release 3.0's, spares, identities, read
window, SRAM enables and ``make equivalence-final``. The run record *Release 3.1* gives those runs
and the release runs.

Some checks are narrower than their names suggest. The sign-off's KLayout DRC deck ran on 58 of the
die's 288 windows, and on release 1.2 it leaves unjudged 79,753 markers in the 12 rules that stock
ASAP7 blocks break too. ASAP7 has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins and extracted no devices. Not run at all: a read of the GDS against the abstract,
the timing models in mode ``shift``, electromigration against a limit, dynamic IR drop and power in
``shift``.
