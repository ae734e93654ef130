Timing model arcs through a full adder
======================================

Release 3.3's hand-off check failed on pr-1 at two ports (*Release 3.3*, section Layout)::

    FAIL SS tone_in_valid setup: +157.1 ps from the model, +238.7 ps at sign-off, +153.1 ps on the routed block
    FAIL TT tone_in_valid setup: +270.3 ps from the model, +266.4 ps at sign-off, +267.2 ps on the routed block
    FAIL SS apb_addr[5] setup: +1450.5 ps from the model, +1467.6 ps at sign-off, +1453.4 ps on the routed block

Both were traced on pr-1 rebuilt from this tree (final DEF sha256 ``59c4d53e0bcf``, as released),
with its hand-off views from ``make RELEASE=3.3 handoff`` and the sign-off's slack tables from
``signoff run signoff/slic_3_3.toml --only slack`` (setup +78.7 ps at SS, hold +13.3 ps at FF, as
released). The check gave the three lines above again.

tone_in_valid
-------------

The model's setup arc at ``tone_in_valid`` is the margin of a shorter path than the worst. We timed
the port in the session that writes the model, with its constraints and with a delay of 0 ps at the
port, as the writer times it. At TT the worst path ends at ``u_tone_ingress.skid_count[0]`` and
runs through the full adder ``_59197_`` from ``A`` to ``CON`` and on from ``CON`` to ``SN``::

       87.665 v _59197_/A (FAx1_ASAP7_75t_L)
      114.810 ^ _59197_/CON (FAx1_ASAP7_75t_L)
      130.167 v _59197_/SN (FAx1_ASAP7_75t_L)
      216.944 v u_tone_ingress.skid_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     1182.427 ^ u_tone_ingress.skid_count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      -10.115 library setup time
      925.367 slack (MET)

That is a margin of 216.944 - 182.427 + 10.115 = 44.63 ps. The model's table gives 41.52 ps at
zero slews, which is exactly the margin of the next path, to ``head_lead_ok`` (slack 928.482 ps),
and that path does not pass the ``CON`` to ``SN`` arc. The writer leaves out the paths through that
arc, which joins two outputs of one cell. With ``set_disable_timing -from CON -to SN`` on
``_59197_`` the model came out unchanged, and the timer then gave 41.52 ps too. The same held at
every corner and for both edges of the input:

.. list-table::
   :header-rows: 1

   * - Corner, input edge
     - Worst path (ps)
     - Through CON to SN
     - Model's arc (ps)
     - Short by (ps)
   * - SS, rise
     - 83.41
     - yes
     - 74.01
     - 9.40
   * - SS, fall
     - 79.65
     - no
     - 79.65
     - 0
   * - TT, rise
     - 44.63
     - yes
     - 41.52
     - 3.11
   * - TT, fall
     - 43.73
     - yes
     - 41.32
     - 2.41
   * - FF, rise
     - 27.74
     - no
     - 27.74
     - 0
   * - FF, fall
     - 26.12
     - yes
     - 23.68
     - 2.44

At SS the check saw only 4.0 ps of the 9.40, because the model's worst edge is the fall, and at FF
none, because its rise path does not pass the adder. The slews, the input net's wire and the
capture clock path play no part. The writer's session and the check's block session read the same
delays on the whole path but for the first cell after each port, where at TT the check's drivers add
1.05 ps and 1.62 ps on ``tone_in_valid`` and 2.14 ps and 1.96 ps on ``clk``, and the model's tables
carry those. With ``set_joint_inputs 1`` the arc still misses the path (41.58 ps). Of the 896 setup
and hold arcs of each corner, the writer and the timer otherwise agree within 0.16 ps, and no other
input's arc is more than 0.02 ps short. pr-1 has 2,419 ``FAx1`` cells.

apb_addr[5]
-----------

The check compared different paths here. The block's worst path from ``apb_addr[5]`` at SS ends at
``apb_rdata[24]`` (1453.4 ps). The sign-off lists one path an end point, and at ``apb_rdata[24]``
that is the path from ``apb_addr[3]`` (1419.5 ps), so its row for ``apb_addr[5]`` is the path to
``apb_rdata[1]`` (1467.6 ps), 14.2 ps later. The check held the model to the block only where the
block lay more than 15 ps below the sign-off. The model agrees with the block within 2.9 ps.

Fix
---

From release 3.4 on, the session that writes each corner's model times every input that the
constraints time against a clock as the writer does, and ``scripts/raise_model_arcs.py`` raises
each setup or hold arc that lies below the timer's worst margin to it, the whole table by the same
amount (``flow/handoff_timing.tcl``, ``HANDOFF_RAISED_RELEASES`` in ``flow/handoff.mk``). The
missed path and the written one share the port's first cells, so their tables follow the slews
alike. On pr-1 it raised ``tone_in_valid``'s arcs by the amounts in the table, and two APB arcs at
FF by 0.02 ps. For other releases the session stops after the writer, as before.

The check's block session now names the end point of each input's worst path, and the model is
held to the block wherever the sign-off lists no path from the input at that end point.

The fix was tried on pr-1 in a working copy with release 3.3 in ``HANDOFF_RAISED_RELEASES``, which
the project's tree does not keep: release 3.3 was handed off with the models as written, and only
release 3.4 on gets raised arcs. ``make RELEASE=3.3 check-handoff-liberty`` on pr-1 in that copy, in
ps:

.. list-table::
   :header-rows: 1

   * - Port and corner
     - Sign-off
     - Block
     - Model before
     - Model after
     - Check before
     - Check after
   * - ``tone_in_valid`` SS
     - 238.7
     - 153.1
     - 157.1
     - 153.1
     - FAIL
     - ok, against the block
   * - ``tone_in_valid`` TT
     - 266.4
     - 267.2
     - 270.3
     - 267.2
     - FAIL
     - ok, +0.7
   * - ``tone_in_valid`` FF
     - 327.7
     - 326.9
     - 326.8
     - 326.8
     - ok, -0.9
     - ok, -0.9
   * - ``apb_addr[5]`` SS
     - 1467.6
     - 1453.4
     - 1450.5
     - 1450.5
     - FAIL
     - ok, against the block

Every line of the check then passed at SS, TT and FF, and ``make RELEASE=3.3 check-handoff`` passed
in that copy. The models as released still fail the changed check at ``tone_in_valid``, at SS (+4.0 ps on the
block) and TT (+3.9 ps on the sign-off, +3.1 ps on the block). The planted fault that copies the
fast model over the slow one still gives ``FAIL SS tone output setup: no port compared``.

Not done: no whole sign-off and no clean-clone ``make signoff`` were run. The models of releases
3.0 to 3.2 were not rebuilt, though their script stops right after the writer as before. Output
arcs are not raised: the writer may miss a path through such an arc to an output too, and the check
found pr-1's output arcs within 0.2 ps of the block. In the tree, release 3.3's models stay as written,
so its check still fails at ``tone_in_valid``, while the end-point comparison now holds its
``apb_addr[5]`` row to the block.
