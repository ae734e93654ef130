Timing model gap at the APB ports of the compact part
=====================================================

Release 3.0's hand-off check reads the timing model of cp-c up to 19.7 ps below the sign-off at
SS, at ``apb_rdata[17]`` (19.8 ps in the first check of cp-c), on APB paths with about 1.5 ns of
slack, so its setup tolerance was widened from 15 to 20 ps (run record *Layout of the compact
part*). The gap was traced on cp-c's views in ``build/handoff/3.0``, with the sign-off tables that
``make signoff`` of release 3.0 copied for the project's checks, and timer sessions at SS on the
routed block: the router's timer under the hand-off check's constraints, with a gate's joint inputs
counted and not counted, OpenROAD's timer on the sign-off's own database and constraints, and the
model timed as one cell. The gap comes from the router's timer, not from the ``pclk`` tree.

The worst APB paths run from port to port. ``apb_rdata`` is the read multiplexer of the access
cycle, so every read-data bit has a combinational path from ``apb_addr`` through two ``OA332x1``
gates, and the worst path of each bit starts at ``apb_addr[3]``, ``[4]`` or ``[5]``. Both port delays
count from the same reference register, ``u_apb_config.g_staging[2].mask[2][10]``, and the sign-off
takes its clock at 139.0 ps for the launch and the capture alike, so no clock arrival enters these
paths. The 19.7 ps split into three parts:

- 15.1 ps are the router's allowance for inputs of a gate that carry one signal and switch together
  (on by default, *Tools*, section Timer), which the sign-off's timer does not make. On
  ``apb_rdata[17]``, ``_36360_`` takes 72.8 ps and ``_36363_`` 59.3 ps with it, and 64.1 and 53.1 ps
  without it, as the sign-off times them. Without the allowance the routed block gives the
  sign-off's slack within 0.1 ps on every port below. The model is written by the same timer, so its
  arcs carry the allowance too, on 24 of its output pins.
- 4.3 ps are the model's clock pin in the check. The check drives ``pclk`` through the constraints'
  ``BUFx2`` and the router's timer takes the pin at 23.75 ps for the launch and 19.45 ps for the
  capture, with no reconvergence credit at setup on a port-to-port path. The routed block and the
  sign-off have no such difference there.
- 0.3 ps are the model's arc itself (431.1 ps from ``apb_addr[5]`` to ``apb_rdata[17]`` against
  430.8 ps in the block).

The other corners show the same split: 13.7 ps at TT (10.7 and 3.1) and 10.7 ps at FF (8.5 and 2.2).

Slack at SS, in ps, of the ports that fail at a tolerance of 15 ps (``apb_addr[3]`` shares
``apb_rdata[24]``'s path):

.. list-table::
   :header-rows: 1

   * - Port
     - From
     - Sign-off
     - Block, joint inputs counted
     - Block, one by one
     - Model as released
     - Model written one by one
   * - ``apb_rdata[17]``
     - ``apb_addr[5]``
     - 1551.4
     - 1536.3
     - 1551.4
     - 1531.7 (-19.7)
     - 1546.7 (-4.6)
   * - ``apb_rdata[6]``
     - ``apb_addr[3]``
     - 1545.4
     - 1534.6
     - 1545.3
     - 1529.8 (-15.6)
     - 1540.5 (-4.9)
   * - ``apb_rdata[11]``
     - ``apb_addr[3]``
     - 1552.2
     - 1541.7
     - 1552.2
     - 1536.9 (-15.3)
     - 1547.3 (-4.9)
   * - ``apb_rdata[8]``
     - ``apb_addr[3]``
     - 1555.5
     - 1545.0
     - 1555.4
     - 1540.2 (-15.3)
     - 1550.6 (-4.9)
   * - ``apb_rdata[9]``
     - ``apb_addr[3]``
     - 1577.5
     - 1567.1
     - 1577.5
     - 1562.3 (-15.2)
     - 1572.6 (-4.9)
   * - ``apb_rdata[10]``
     - ``apb_addr[3]``
     - 1581.6
     - 1571.3
     - 1581.6
     - 1566.4 (-15.2)
     - 1576.7 (-4.9)
   * - ``apb_rdata[22]``
     - ``apb_addr[3]``
     - 1488.6
     - 1478.1
     - 1488.5
     - 1473.3 (-15.2)
     - 1483.8 (-4.8)
   * - ``apb_rdata[24]``
     - ``apb_addr[3]``
     - 1488.0
     - 1477.6
     - 1488.0
     - 1472.8 (-15.2)
     - 1483.2 (-4.8)
   * - ``apb_rdata[25]``
     - ``apb_addr[3]``
     - 1489.3
     - 1478.9
     - 1489.3
     - 1474.1 (-15.2)
     - 1484.5 (-4.8)

The worst path, timed by OpenROAD's timer on the sign-off's database with its constraints and
SS parasitics (a session of its own, with the launch and capture at the reference register)::

    Startpoint: apb_addr[5] (input port clocked by pclk)
    Endpoint: apb_rdata[17] (output port clocked by pclk)
              21.36    0.96  139.04 ^ u_apb_config.g_staging[2].mask[2][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       2.27   35.47   64.11 4460.05 v _36360_/Y (OA332x1_ASAP7_75t_L)
       1.02   24.39   53.14 4513.76 v _36363_/Y (OA332x1_ASAP7_75t_L)
                            4557.66   data arrival time
              21.36    0.96 10139.04 ^ u_apb_config.g_staging[2].mask[2][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            1551.38   slack (MET)

The ``pclk`` tree
-----------------

Release 3.0's 441 ``pclk`` flip-flops arrive from 117.1 to 139.4 ps at SS, midway between their
early and late arrivals (mean 131.2 ps). The 204 flip-flops of the committed copy, behind the
``ICGx2`` gate ``u_config_commit.u_committed_gate`` and an extra ``BUFx12`` level, arrive from 137.6
to 139.4 ps, and the other 237 from 117.1 to 128.4 ps. The reference register lies at 128.4 ps
(117.9 early, 139.0 late), the latest of the 237 and the nearest one to the mean. The committed
copy loads only from the staging registers and feeds only crossings into ``clk``, so none of the 204
is on a port path.

Where a port path does have a register, the model carries that register's own clock arrival in its
arc and agrees with the sign-off:

.. list-table::
   :header-rows: 1

   * - Port and check
     - Register and its clock at SS
     - Sign-off
     - Block
     - Model
   * - ``apb_ready`` setup
     - ``u_apb_reset_sync.second_stage``, 128.2 ps late
     - 5612.4
     - 5612.5
     - 5612.9
   * - ``apb_wdata[4]`` setup
     - ``g_staging[0].length[0]``, 114.6 ps early
     - 5789.8
     - 5789.8
     - 5788.9
   * - ``apb_rdata[17]`` hold
     - ``u_status_fetch.status_snapshot[3]``, 107.7 ps early
     - 109.3
     - 109.1
     - 108.6

The only figure per clock in the model is the clock tree's range at the ``pclk`` pin
(``min_clock_tree_path`` and ``max_clock_tree_path``, 94 and 123 ps for a rising edge at the pin's
slew of 52 ps), which spans the whole 22 ps spread. The check does not time with it. A chip that
balances its tree to the model's maximum balances it to the committed copy, which arrives 9 to
22 ps after the registers of the APB port paths. The views are written without
``set_driving_cell``, and the arcs agree with the block within 0.3 ps, so neither the driving cell
nor the corners' sessions add to the gap. Mending the ``pclk`` tree in release 3.1 will not close
it.

Fix
---

From release 3.1 on, the models are written with the gates' inputs taken one by one, as the
sign-off takes them, and the check times the routed block the same way. The setting is
``TIMER_SIGNOFF_SETTINGS`` among the router's options in ``tools/tools.mk``, and it reaches the
model writer and the check's block session through ``HANDOFF_TIMER_SETTINGS``, for the releases in
``HANDOFF_SIGNOFF_TIMER_RELEASES`` (3.1 today). The tolerance is 15 ps for every release but 3.0.
Release 3.0's models, written again by the changed script, are byte for byte those released.

It was tried on cp-c's views, as release 3.1 would be built, in ``build/checks/model_trial/3.1``,
with links there to release 3.0's hand-off netlist, functional SDC and SPEF files, and the same
again with ``RELEASE=3.0`` in a folder of its own::

    T=build/checks/model_trial/3.1
    make LAYOUT_THREADS=4 RELEASE=3.1 RELEASE_LAYOUT_3.1=build/compact/layout HANDOFF_DIR=$T \
      -o build/compact/layout/final.odb -o $T/slic_slow.spef -o $T/slic_typical.spef -o $T/slic_fast.spef \
      $T/slic_slow.lib $T/slic_typical.lib $T/slic_fast.lib
    make LAYOUT_THREADS=4 RELEASE=3.1 RELEASE_LAYOUT_3.1=build/compact/layout HANDOFF_CHECK_VIEWS=$T \
      HANDOFF_CHECK_LAYOUT=build/compact/layout/final.odb HANDOFF_CHECK_SIGNOFF=build/checks/3.0/signoff/timing/func \
      HANDOFF_CHECK_DIR=$T/check check-handoff-liberty

Worst difference of the model from the sign-off on the APB ports, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Released (tolerance 20)
     - Written one by one (tolerance 15)
   * - setup SS
     - -19.7 (``apb_rdata[17]``)
     - -5.0 (``apb_rdata[20]``)
   * - setup TT
     - -13.7 (``apb_rdata[17]``)
     - -4.3 (``apb_addr[4]``)
   * - setup FF
     - -11.3 (``apb_addr[4]``)
     - -11.3 (``apb_addr[4]``)
   * - hold SS, TT, FF
     - -7.7, -5.4, -4.1
     - -7.7, -3.0, -4.1

At FF the sign-off's row for ``apb_addr[4]`` is its path to ``apb_rdata[1]``, and its worst path, to
``apb_rdata[22]``, is listed under ``apb_addr[3]``, so the 11.3 ps are no model error. Every other
interface stays within 1.1 ps at setup. The released models fail at 15 ps, as they should::

    FAIL SS apb_rdata[17] setup: +1531.7 ps from the model, +1551.4 ps at sign-off, +1536.3 ps on the routed block
    FAIL SS APB setup: 23 ports against the sign-off, largest difference -14.5 ps at apb_rdata[19]; ... 10 failed

Not done: no sign-off was run, and release 3.1's own layout will give its own figures. The 4.3 ps
of the check's clock pin stay as they are. A chip timed by the router's timer with its default
setting would find these paths up to 15 ps slower than release 3.1's models give them, and the
sign-off would not.
