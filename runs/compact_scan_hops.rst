Scan hops and hold buffers of the compact part
==============================================

Release 3.0's routed block (cp-c) carries 6,985 hold buffers, two thirds of them on the scan
chains. Before release 3.1 changes the chain order, this record reads what each scan hop costs today (the
clock leaf and gate of both of its ends, how much of their clock paths the two ends share, their
arrival, and the hold buffers between the first flop's ``QN`` and the next flop's ``SI``),
and traces each hold buffer back to the stage that inserted it.

What was run
------------

``scripts/scan_hops.tcl`` runs in the router on cp-c's final database
(``build/compact/layout/final.odb``, whose ``final.def`` has sha256 ``999ff9b8...``). It reads the
FF Liberty files (LVT, SLVT and the SRAM models), the sign-off's own extraction
(``build/signoff/slic_compact/parasitics/FF.spef``) and ``constraints/slic.sdc``. The chains are
followed from each ``scan_in`` port through ``SI`` and ``QN`` to ``scan_out``, through any buffer
or inverter on the way. ``scripts/scan_hops.py`` turns the table into the summaries below, and
counts the hold buffers of the stage netlists ``cts.v``, ``global_route.v``, ``routed.v``,
``eco.v`` and ``final.v`` by class and master, with the classes of ``scripts/hold_classes.py``. The
whole was run as ``make RELEASE=3.0 scan-hops
LAYOUT=build/compact/layout SPEF=build/signoff/slic_compact/parasitics/FF.spef`` on four threads.
It wrote ``build/scan_hops/compact/`` in 10 to 14 s: 4.5 s in the router (530 MB), under 1 s for
the hop tables and 8 s to read the five netlists.

The hops are timed in shift mode, in which the chains carry data (``scan_en`` at 1, 10 ns clock).
The sign-off times both modes from the same constraints, and a run in func mode gave the same
arrival, derate and ``SI`` hold slack on every hop, because the tree is the same in both and the
timer checks ``SI`` hold in both. The ``SI`` hold slack of all 7,746 hops agrees
with the sign-off's shift-mode table at FF within 0.11 ps. The worst is +13.2 ps in both, at
``u_tone_ingress.g_skid[1].stored[47]``.

A clock level is one net of the path from the ``clk`` or ``pclk`` port to a flop's ``CLK`` pin,
so each level below the root ends in one buffer or clock gate. A hop's unshared levels are those
of its deeper end below the last net that both ends share, as the release 3.1 plan counts them.
Counting the levels of both ends instead puts 2,571, 1,119, 1,121 and 2,935 hops in the bins none,
1 or 2, 3 to 5 and more. Arrival is the rise arrival midway between early and late. The derate of
a hop is what the 5% OCV costs its hold check on the unshared levels. It is the half spread between
early and late arrival at each end, less the spread that pessimism removal gives back where the
paths part.

Hops by clock level
-------------------

The eight chains hold 7,754 flops (1,044 or 1,045 on chains 0 to 6, 441 on chain 7), which makes
7,746 hops. The 29 spare flops are on no chain. Twenty hops pass through inverters or buffers that
repair put on a ``QN`` net. Leave those 20 out, and the table matches the plan's
exactly: 2,561, 2,107 and 3,058 hops with 15, 1,100 and 3,536 hold buffers.

.. list-table::
   :header-rows: 1

   * - Unshared levels
     - Hops (plan)
     - Hops
     - Hold buffers
     - Per hop (plan)
     - Per hop
     - Mean derate (ps)
     - Mean absolute arrival difference (ps)
   * - none (one leaf)
     - 2,561
     - 2,571
     - 15
     - 0.01
     - 0.006
     - 0.2
     - 0.1
   * - 1 or 2
     - 2,107
     - 2,107
     - 1,100
     - 0.52
     - 0.52
     - 4.6
     - 0.8
   * - 3 to 5
     - 3,058
     - 3,068
     - 3,537
     - 1.16
     - 1.15
     - 12.2
     - 2.6
   * - all
     - 7,726
     - 7,746
     - 4,652
     - 0.60
     - 0.60
     - 6.1
     - 1.3

The 4,652 buffers on the hops and 25 more between the ``scan_in`` ports and the chains' first
flops make up the 4,677 of the class scan. By leaf and gate, the excerpt of
``build/scan_hops/compact/hops.txt`` reads::

    ends                   hops  hold buffers  per hop  hops without  worst hold (ps)  mean derate (ps)  mean |skew| (ps)
    same leaf              2571            15     0.01          2556             14.1               0.2               0.1
    same gate, other leaf   583           218     0.37           365             14.3               3.6               0.7
    other gates            3742          3828     1.02           484             13.2              10.3               2.0
    gated and ungated       413           416     1.01            63             14.7              10.5               3.6
    no gate, other leaves   437           175     0.40           271             14.5               4.8               0.9

So 3,742 hops join flops under two different clock gates and carry 82% of the scan buffers. A
hop on one leaf keeps +19.8 ps of ``SI`` hold on average (+14.1 ps at worst) with no buffer. A
buffered hop ends at +25.0 ps on average, since a whole buffer of 12 to 20 ps goes where a few
picoseconds were missing.

Arrival and derate
------------------

At FF the two ends of most hops arrive within 2 ps of each other, with or without buffers, as the
plan said. Leaving out the 20 hops through other cells gives 3,498 of 3,720 and 2,756 of 4,006,
where the design review of the plan counted 3,498 and 2,757.

.. list-table::
   :header-rows: 1

   * - Hops
     - Count
     - Within 2 ps
     - 2 to 5 ps
     - 5 to 10 ps
     - 10 to 20 ps
     - Capture later by over 2 ps
   * - without hold buffers
     - 3,739
     - 3,511 (93.9%)
     - 132
     - 85
     - 11
     - 27
   * - with hold buffers
     - 4,007
     - 2,756 (68.8%)
     - 792
     - 427
     - 32
     - 714

The buffer count follows the derate, while the arrival difference stays small::

    derate    hops  hold buffers  per hop  hops without  worst hold (ps)  mean derate (ps)  mean |skew| (ps)
    up to 2   2571            15     0.01          2556             14.1               0.2               0.1
    2 to 5    1127           429     0.38           698             13.8               3.6               0.8
    5 to 10   1650          1314     0.80           387             13.2               7.2               1.6
    10 to 15  1921          2237     1.16            87             16.2              12.3               2.5
    over 15    477           657     1.38            11             17.3              15.4               2.7

Skew still adds buffers on some hops. The 714 buffered hops whose capture flop arrives over 2 ps
late carry 1.51 buffers each, against 1.09 on the other buffered hops, and make up 312 of the 593
hops with two or more buffers.

Hold buffers by stage, class and master
---------------------------------------

Excerpt of ``build/scan_hops/compact/buffers.txt``. The routed netlist equals the global-route one,
and the final netlist the ECO's.

.. list-table::
   :header-rows: 1

   * - Stage, master
     - All
     - Scan
     - SRAM inputs
     - Ports
     - Other
   * - clock tree
     - 3,070
     - 2,180
     - 24
     - 387
     - 479
   * - ``BUFx2_ASAP7_75t_L``
     - 2,393
     - 1,904
     - 19
     - 219
     - 251
   * - ``BUFx4_ASAP7_75t_L``
     - 677
     - 276
     - 5
     - 168
     - 228
   * - global route, routed
     - 4,764
     - 2,976
     - 50
     - 728
     - 1,010
   * - ``BUFx2_ASAP7_75t_L``
     - 3,587
     - 2,368
     - 44
     - 479
     - 696
   * - ``BUFx4_ASAP7_75t_L``
     - 1,177
     - 608
     - 6
     - 249
     - 314
   * - ECO, final
     - 6,985
     - 4,677
     - 70
     - 738
     - 1,500
   * - ``BUFx2_ASAP7_75t_L``
     - 2,981
     - 1,811
     - 44
     - 477
     - 649
   * - ``BUFx4_ASAP7_75t_L``
     - 954
     - 388
     - 6
     - 249
     - 311
   * - ``HB1xp67_ASAP7_75t_L``
     - 2,408
     - 1,873
     - 20
     - 10
     - 505
   * - ``HB2xp67_ASAP7_75t_L``
     - 635
     - 605
     - 0
     - 2
     - 28
   * - others (``BUFx3``, ``HB1xp67`` SLVT, ``HB3xp67``)
     - 7
     - 0
     - 0
     - 0
     - 7

The repair logs agree. The clock-tree stage found 2,468 hold ends (worst -52.6 ps, at the ``SI``
of ``u_apb_config.u_config_apply.cfg_mask[164]``) and inserted 3,070 buffers. Global route found
631 and inserted 1,694. The ECO inserted 2 within its setup repair and 2,219 for the 717 ends
that its hold repair found::

    4_1_cts.log  [INFO RSZ-0032] Inserted 3070 hold buffers.
    5_1_grt.log  [INFO RSZ-0132] Resized 466 instances.
    5_1_grt.log  [INFO RSZ-0032] Inserted 1694 hold buffers.
    5_4_eco.log  [INFO RSZ-0032] Inserted 2 hold buffers.
    5_4_eco.log  [INFO RSZ-0132] Resized 832 instances.
    5_4_eco.log  [INFO RSZ-0032] Inserted 2219 hold buffers.

The logs do not say why a master was chosen.

Why 954 ``BUFx4``
-----------------

Every ``BUFx4`` comes from the repairs before routing. Of the 954 in the final netlist, 585 were
inserted as ``BUFx4`` by the clock-tree stage and 155 by global route. The other 214 were inserted
as ``BUFx2`` at the clock tree and upsized to ``BUFx4`` at global route. The 466 resizes of that
stage include 339 such upsizes, 125 of which the ECO later turned into ``HB2xp67``. The ECO
inserted no ``BUFx4``. It turned 222 of them into ``HB2xp67`` and one into ``HB1xp67``.

They are a choice for delay, not for drive. A ``BUFx4`` drives 1.01 loads on average (four of the
954 drive more than one), over 1.17 um of routed wire (median 0.82 um). 85% of them sit in a run of
two or more hold buffers (37% first in the run, 48% further down), against 36% of the ``BUFx2``.
The ports' 249 sit mostly in runs of five to seven from the ``tone_in_data`` pins. In place, a
``BUFx4`` gives 14.7 ps of early delay on average at FF and a ``BUFx2`` 11.6 ps.

The list that the clock-tree and global-route stages pass to repair, ``LAYOUT_DONT_USE`` in
``flow/layout.mk``, bars ``*xp*_ASAP7*``, and so the delay cells ``HB1xp67`` to ``HB4xp67``. That
leaves the ``BUFx`` family in LVT and SLVT (``BUFx2`` to ``BUFx24``, ``BUFx4f``, ``BUFx6f``,
``BUFx12f`` and ``BUFx16f``). Of these, ``BUFx4`` gives the longest delay short of ``BUFx24``,
which has four times its area, and costs the same area per picosecond as ``BUFx2``. From the FF
LVT Liberty at 10 ps input transition and 1.44 fF:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Rise / fall delay (ps)
     - Allowed before routing
   * - ``BUFx2``
     - 0.0729
     - 12.1 / 12.6
     - yes
   * - ``BUFx3``
     - 0.0875
     - 11.1 / 11.6
     - yes
   * - ``BUFx4``
     - 0.1021
     - 16.8 / 17.3
     - yes
   * - ``BUFx5``
     - 0.1166
     - 14.5 / 15.0
     - yes
   * - ``BUFx8``
     - 0.1750
     - 16.3 / 16.8
     - yes
   * - ``HB1xp67``
     - 0.0583
     - 11.0 / 11.5
     - no
   * - ``HB2xp67``
     - 0.0729
     - 16.6 / 18.2
     - no
   * - ``HB4xp67``
     - 0.1021
     - 29.6 / 34.9
     - no

Repair therefore took ``BUFx4`` wherever one ``BUFx2`` fell short, and upsized its own ``BUFx2``
to ``BUFx4`` to add about 5 ps. ``HB2xp67`` gives the same delay in the area of a ``BUFx2``. The
ECO (``flow/eco.tcl``) reads the libraries and sets no don't-use list, so its repair could take the
delay cells. It swapped 828 ``BUFx2`` and ``BUFx4`` for ``HB1xp67`` and ``HB2xp67``, and inserted
only ``HB`` cells. Had the 954 ``BUFx4`` been ``HB2xp67``, they would take 27.8 um2 less.

Scan wire
---------

The north strip is the rows above the SRAM row's top (86.18 um, the top of the ``fakeram_256x128``
macros in the DEF) up to the die's top (107.46 um), across the die. A hop counts in the strip
when both of its ends lie in it. Wire is the half-perimeter of each hop's two pins, ``QN`` to
``SI``. The plan's 20.3 mm and 1.7 mm are the same sum taken between cell origins, with the
horizontal part alone in the strip, so both measures are given.

.. list-table::
   :header-rows: 1

   * - Measure
     - All hops (mm)
     - North strip (mm)
     - North strip, horizontal (mm)
   * - pin to pin (``QN`` to ``SI``)
     - 21.77
     - 4.86
     - 2.04
   * - cell origin to cell origin (plan)
     - 20.26
     - 4.52
     - 1.70

Only chains 4 to 6 reach the strip. Chains 5 and 6 run in it from end to end (2.16 and 1.46 mm),
and chain 4 for 1.24 of its 2.73 mm. Chain 6 has the most buffers per hop (0.80, against 0.38 to
0.69 on the others).

The premise
-----------

The premise holds on these figures: a hop on one leaf carries almost no hold buffer (15 on 2,571
hops), and the buffers grow with the derate of the unshared levels (0.01 to 1.38 per hop) while
the two ends' arrivals stay within 2 ps on 94% of the unbuffered and 69% of the buffered hops.

Failures and what was not checked
---------------------------------

The scripts were seen to fail, each with a ``FAIL scan hops:`` line and a non-zero exit. The
inputs were a missing SPEF, cp-c's floorplan database (``scan_in[0] reaches 0 scan inputs``), a
copy of the final database with ``scan_in[2]`` cut (``scan_in[2] is unconnected``), the routed
block's extraction from the ECO stage on the final database (``does not fit the layout``), a
truncated hop table, a table with no hop, a missing stage netlist and a hold buffer table of
another stage. None of these inputs is kept.

Only the FF corner was run. The derate is taken from the arrivals, not from the timer's path
reports, and scan wire is a half-perimeter, not the routed length of the ``QN`` nets, which also
carry the functional loads. The don't-use list of each stage was read from the scripts, and no
stage was run again with ``HB`` cells allowed.
