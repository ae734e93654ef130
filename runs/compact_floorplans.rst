Floorplan candidates of the compact part
========================================

Four floorplans of release 3.0 were taken from the same netlist (release 1.3's patched sources,
synthesized at 1.0 ns: 33,120 cells, 5,120.7 um2, the same netlist as release 1.3's) through
placement, the clock tree with the gated SRAM clock hookup, hold repair and global route, each
with eight threads, in the 214.92 x 107.46 um outline at a target density of 0.64 (specification,
section *Compact part*). They differ only in the SRAM pair channels' width and the channel store's
place; the pins, grid, row order and orientations are the same. Each was judged at placement and
global route, and cp-c went on to routing as the layout of release 3.0.

- cp-a: the plan's floorplan, release 1.3's row with 12 um channels and the store on the south
  edge against the row's west end.
- cp-b: 10 um channels, store on the south edge.
- cp-c: 10 um channels, the store west of the row with its top at the row's top, in the logic
  region's north-east corner beside the first channel-input pins.
- cp-d: 9 um channels, store on the south edge.

Density by region is the placement report's (specification, section *Floorplan*: the logic region
is everything west of the SRAM row at full height less the store, the north strip lies above the
row, and a channel lies between the macros of a pair). Usable rows are the rows outside the macros,
their halos and the soft-blocked channels, read off the floorplan DEF. Setup is at SS with
placement or global-route estimates; the register file's slack is ``make regfile-report`` on the
placed DEF with ideal clocks; hold buffers are counted by ``scripts/hold_classes.py`` on the
global-route netlist, and power is ``make placed-power`` on the placed block (ideal clocks, no
hold buffers). Release 1.3's column is lp-2, in its own outline.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Figure
     - cp-a
     - cp-b
     - cp-c
     - cp-d
     - lp-2
   * - channel width, store
     - 12 um, south
     - 10 um, south
     - 10 um, north
     - 9 um, south
     - 12 um, south
   * - logic region width (um)
     - 74.28
     - 80.28
     - 80.28
     - 83.28
     - 92.64
   * - usable rows (um2)
     - 9,695
     - 10,198
     - 10,180
     - 10,448
     - 13,690
   * - placed density: logic, north strip (%)
     - 59.2, 60.0
     - 56.3, 57.1
     - 56.4, 57.3
     - 54.7, 56.6
     - 42.1, 43.3
   * - placed density: channels 0, 1, 2 (%)
     - 2.8, 2.7, 2.4
     - 3.5, 3.2, 2.8
     - 3.1, 3.2, 2.9
     - 4.0, 3.8, 3.2
     - 2.7, 2.7, 2.4
   * - setup at SS, placed (ps)
     - +77.5
     - +22.0
     - +10.6
     - +69.0
     - +92.6
   * - register file at SS, placed: worst read / bypass setup (ps)
     - +184.1 / +223.5
     - +174.6 / +233.9
     - +166.5 / +223.4
     - +218.2 / +268.3
     - +214.5 / +271.1
   * - register file at SS, placed: worst read / bypass hold (ps)
     - +193.0 / +124.8
     - +178.6 / +114.0
     - +200.2 / +51.6
     - +202.8 / +113.2
     - +191.6 / +130.5
   * - power at SS, placed (mW)
     - 55.15
     - 55.06
     - 55.14
     - 55.12
     - 55.21
   * - global route: first routes' overflow
     - 7,892 tracks on 5,159 edges
     - 5,578 on 3,821
     - 6,724 on 4,655
     - 6,332 on 4,370
     - not recorded
   * - global route: overflow left after repair
     - 7 edges, 7 tracks
     - 3 edges, 3 tracks
     - none
     - 2 edges, 2 tracks
     - none
   * - global route: tightest gcells
     - (104.9, 75.2) at 102%
     - (161.9, 88.9) at 97%
     - (161.9, 88.9) at 102%
     - (120.8, 87.8) at 100%
     - (153.9, 85.5) at 100%
   * - setup at SS, global route (ps)
     - +26.7
     - +36.9
     - +32.7
     - +69.1
     - +44.3
   * - hold at SS / FF, global route (ps)
     - +21.2 / +10.0
     - +23.9 / +10.0
     - +23.8 / +10.0
     - +26.7 / +10.0
     - +24.2 / +10.0
   * - cells after global route
     - 41,144
     - 40,733
     - 40,857
     - 40,914
     - 41,130
   * - hold buffers: scan, SRAM inputs, ports, other
     - 3,226, 65, 577, 993
     - 3,147, 18, 420, 1,126
     - 2,940, 62, 648, 933
     - 3,011, 12, 590, 994
     - 3,279, 43, 758, 981

cp-a
----

The plan's floorplan placed and met the clock at placement, but global route left 7 gcell edges
over capacity by one track each after repair. The overflow reports put them at (108.3 to 109.4,
86.6 to 90.1) um: in the north strip directly above ``u_tone_1``, at the mouth of channel 0
(93.16 to 105.16 um), where pair 0's read data turn west towards the lanes and its write data come
in from the tone ingress. The first routes' tightest area, (104.9, 75.2) um, lies in the top of
channel 0 itself. All are horizontal overflows in a strip 19.1 um high. Routing was not started.
Cause: the logic region is 74.28 um wide, and the lanes, at 59% in the logic region and 60% in the
north strip, spill into the strip's west end, where the SRAM row's traffic turns.

cp-b
----

Two microns off each channel widened the logic region by 6 um and took about 3 points off both
regions' density. The channels' first-route overflow fell by a quarter, setup at global route rose
to +36.9 ps and 150 fewer hold buffers were needed. Three edges stayed over by one track each, at
(161.9, 88.9) um, in the north strip above pair 1's east macro. The channels carried their pins'
wiring: channel density rose by half a point, and no overflow was left inside a channel. Routing was
not started.

cp-c
----

With the same channels, the channel store moved from the south edge to the top of the row, in the
logic region's north-east corner (65.72 to 82.44 um, 64.56 to 86.16 um). The store now sits beside
the first channel-input pins (from 80.2 um), so channel words come in north of it as the data flow
has them, and the loader and the tone buffer's capture logic take the south end of the logic region
beside the row, where the store stood before. Global route left no overflow after repair, and its
tightest gcells, at the same place as cp-b's, stood at 102% of what detailed routing can fill with
free tracks left. Its register-file bypass hold at placement is the lowest of the four (+51.6 ps
with ideal clocks), which hold repair after the tree answers. cp-c was taken on: its spare table
(``compact/flow/spares.tsv``) was written from its own placement, and with that table the layout
reached global route with no overflow and +22.0 ps at SS, and routed with no router violation
(release 3.0, run record *Layout of the compact part*).

cp-d
----

9 um channels took the logic region to 83.28 um and its density to 54.7%, with the best setup at
global route (+69.1 ps). Two edges stayed over by one track at (120.8, 87.8) um, above pair 0's
east macro. A 9 um channel holds 437 tracks on M3 and M5 for the 406 signals of a pair, before the
grid's M5 straps, which leaves little for the detailed router at the pins. Its first clock-tree
stage stopped on the spare table of cp-a (the lanes' cluster at 83.6 um fell west of its row, FLW
905), and ran after a table from its own placement. Routing was not started.

What the runs show
------------------

The north strip, 19.1 um high, is where the compact part congests, as the plan expected, and the
overflow sits where the row's traffic turns into it, not in the channels. Narrower channels give
the logic region room and relieve that turn; below 10 um the channels' own track count comes close
to the pair's signals. The store's place mattered where the strip meets the logic region. Power at placement is
the same within 0.1 mW in every candidate and 0.1 mW below release 1.3's first placement. Setup at
placement varies by up to 67 ps between candidates that differ little, and setup at global route by
46 ps, so neither figure decided between them; overflow did.
