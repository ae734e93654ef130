Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade of release 1.2. It hands off grade-4, a layout of its own
from synthesis on, with release 1.2's function, bench and vectors, ``clk`` at 833 ps, and eco-2's
outline, signal pins, pin order and M9 power pins, so that the modem's floorplan takes the faster
part in release 1.2's place. Releases 1.0, 1.1 and 1.2 are unchanged and still build from the tree.

How the grade is built
----------------------

``grade/`` holds everything that is the grade's own: its constraints
(``grade/constraints/slic.sdc``, the tree's constraints with ``clk`` at 833 ps in modes ``func``
and ``layout`` and the crossing and reset bounds at 833 ps), its layout settings
(``grade/flow/config.mk``), the scripts that place its port registers and spare cells, its spare
table, and its make stages (``grade/grade.mk``). make copies the project to
``build/grade/source``, applies release 1.1's and 1.2's patches, puts the grade's constraints in
place of the tree's and synthesizes the copy at 833 ps, and writes the grade's ``design.json``
with the 0.833 ns clock and the grade's settings and constraints. ``make grade-final`` then runs
floorplan, placement, clock tree, global and detailed route, the repair stage on the routed block
and the GDS in ``build/grade/layout``. The floorplan, pins, SRAM row, taps and power grid are the
tree's scripts.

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
     - ``signoff/slic_1200mhz.toml`` with its own limits, frozen start eco-2 (ports, pins, pin
       order, outline)

``make signoff`` takes release 2.0 by default and now fails unless the sign-off's last line is
``SIGNOFF PASS``, because the sign-off exits 0 on ``SIGNOFF OPEN`` and ``SIGNOFF PARTIAL`` as
well. ``make signoff-all`` runs the four configurations side by side with four cores each.

The layout
----------

No RTL change was made for the grade. Its first placement met the lanes at 833 ps (run record
*First placement of the 1.2 GHz speed grade*), and its RTL froze at its first routed sign-off
run. Two changes of the layout took the sign-off's setup slack at SS from +26.0 to +33.0 ps (run
record *Layout runs of the 1.2 GHz speed grade*). The 470 registers of the tone ingress, channel
ingress and tone egress within four cells of a north pin are held at their pins through global
placement, which took the channel input paths off the worst list, and the clock tree's skew is
bounded at 20 ps, which took back most of the 38 to 48 ps that the worst register paths lost
between clock-gate branches of different depth. The 331 spare cells and 78 tie cells of release
1.1's table are placed in their clusters ahead of the clock tree (``grade/flow/spares.tsv``,
centres from the grade's first placement), and none is used (``grade/flow/spares_used.tsv``).

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Time
   * - ``make signoff-all SIGNOFF_FLAGS=--record``
     - clean clone of ``eafe88d``
     - ``SIGNOFF PASS`` for slic (28 passed), slic_1_1, slic_1_2 and slic_1200mhz (29 each), every
       project check of release 2.0 passing
     - 72 min, layouts and views built from scratch
   * - ``.ci/run`` (``make ci``), empty ``HOME`` and stripped environment
     - clean clone of ``215b434``
     - passed: lock, design, bench, coverage and mutants on the grade's sources, their four-state
       runs, the patches' identities, the grade's synthesis and placement, the floorplan check
       (38 items), scan shift, the early sign-off and the equivalence of the placed netlist
     - 6 min 42 s
   * - ``make signoff``
     - clean clone of ``cf4342c``
     - ``SIGNOFF FAIL`` (29 passed, faults failed), and the target failed on it: the planted fault
       ``abstract_power_pin_moved`` failed without the fault too, because in a clean clone release
       1.2's abstract was built only by the project check after the sign-off, so the fault's copy
       had none. Every project check passed. ``make signoff`` now builds that abstract before the
       sign-off starts.
     - 26 min 32 s
