RTL freeze
==========

The RTL is frozen at commit ``3f647fd`` (the loader's clamped descriptor read was the last RTL
change). The whole sign-off of route-4, built from that RTL, passed every check, so no report
called for a further change. From here on an RTL change needs a reason from a report, a review or
a failing test, and goes through the same sign-off.

The outline is frozen with the RTL in the floorplan script. It was derived from the synthesized
cell area at ``RF_DEPTH`` = 24 (5,112 um2 of standard cells and 8,788 um2 of macros) at 54%
starting utilization, with a 2:1 die and 2.16 um margins.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 233.28
     - 116.64
     - 27,209.8
   * - Core
     - 228.96
     - 112.32
     - 25,716.8

A later netlist now moves the starting utilization instead of the outline, and the floorplan check
in CI holds it to 54% within half a point.

Coverage joined CI at the freeze. The bench reaches 100% of the RTL's lines and 99.8% of its
branches (the whole sign-off of route-4), against the 90% that CI requires.

1.2 GHz speed grade
-------------------

The speed grade (release 2.0) takes release 1.2's RTL as the two release patches leave it, with no
timing change of its own: the grade's first placement met the lanes at 833 ps (+25.2 ps register to
register at SS), so no report called for one. Its RTL froze at its first routed sign-off run
(grade-1, ``--only timing``, +26.0 ps at SS), and it has not changed since. ``grade/rtl/`` would
hold a timing patch of the grade's own, applied after the release patches, and holds none.

Low-power 1.0 GHz part
----------------------

Release 1.3 takes release 1.2's RTL as the two release patches leave it, with one patch of its
own, ``lowpower/rtl/sram_clock_gates.patch``, which puts a clock gate in each SRAM wrapper. Its
RTL froze at its first routed sign-off run (lp-1, ``--only power,ir,slack,clocks,electrical``:
57.86 mW at SS, +82.0 ps of setup at SS, +13.7 ps of hold at FF), and it has not changed since.
That run's power left 2.1 mW under the goal, so no report called for a further power change in the
RTL, and the layout that followed (lp-2) changed only the placement of the port registers.

Compact part
------------

Release 3.0 takes release 1.3's RTL as its three patches leave it, with no patch of its own: its
synthesis gives the same netlist as release 1.3's, and no report of its floorplan candidates or
of its layout called for an RTL change (the register file's read and bypass met at every corner,
the worst setup path at SS runs inside a lane's rebuild arithmetic, and the power came to
57.86 mW). Its RTL is release 1.3's frozen RTL, and the first sign-off of its layout cp-c ran on
it. ``compact/rtl/`` would hold a patch of the release's own, applied after release 1.3's, and does
not exist.
