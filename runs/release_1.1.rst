Release 1.1
===========

Release 1.1 is commit ``b03fd75`` (``b03fd7564a57eb55b70d554b56b628abc51225d3``). It hands off
eco-1, the routed block of release 1.0 (route-5) with one functional change, STATUS bit 2 (CLIP),
and 331 spare cells, both added by an ECO on the routed database. No cell of release 1.0 was moved,
removed or resized, and the outline, pins and pin order are those of release 1.0. The repository
holds no tag, so the release is named by its commit, as release 1.0 is by ``2ecbde8``.

Since release 1.2 the tree holds release 1.0's design again, and release 1.1 is the patch
``eco/1.1/clip.patch`` with the layout scripts beside it and its own configuration,
``signoff/slic_1_1.toml``. ``make eco-1.1`` builds eco-1 from the tree with the final DEF below,
and the section on how the layout is built describes the release as it was made (run record
*Release 1.2*).

How the layout is built
-----------------------

``make signoff`` rebuilds release 1.0's layout from that release's own commit: ``git archive``
of ``2ecbde8`` into ``build/base/tree``, then that tree's own ``make final``, which runs its
synthesis, floorplan, placement, clock tree, routing and ECO repair exactly as release 1.0 did.
Its final DEF is byte for byte route-5's (SHA-256 ``b4e9247b...``). The ECO stage
(``flow/eco.tcl``) then reads release 1.0's routed database, removes the fill, sources the two
edit scripts, ``eco/clip_flag.tcl`` and ``eco/spares.tcl``, legalizes with every old cell locked,
routes again only the nets that touch a new cell, fills and saves. The final stage writes the
GDS. With 8 threads the ECO stage takes about 20 s and the final stage about 15 s.

The change against route-5, from the sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 against route-5
   * - cells added
     - 620 (211 for CLIP, 331 spares and 78 tie cells)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets routed again
     - 547
   * - ports, pins, pin order, outline, placement of the old cells
     - unchanged

The nets routed again are those of the new cells and the old nets that gained a load: the tone
and interferer register outputs of stage 10, the two lanes' stage 11 clock nets, the status hold
and snapshot gated clocks, the scan links into which the four new flops were spliced, and
the buffered APB inputs and ``apb_rdata[2]``.

The patch
---------

Every register of the block drives only its inverted output (``QN``), so the patch reads the
lanes' stage 10 registers inverted. For one sample, ``t`` (12 bits, the tone) minus ``i``
(13 bits, the rebuilt interferer) leaves the 12-bit range exactly when

``clamp = i[12] ^ MAJ(t[11], i[11], ~c11)``, where ``c11 = (t[10:0] >= i[10:0])``

is the carry into bit 11 of ``t + ~i + 1``. The project check ``make check-identities``
compares it, and the cells that the patch builds from the inverted register outputs, with the
subtract's clamp for all 2^25 pairs of ``t`` and ``i``, and finds no difference. It fails on a
planted wrong gate (the sign-off's fault ``clamp_identity_wrong``). The equivalence proofs of the
routed netlist cover the same cells. On the inverted outputs the clamp becomes a carry chain and
one majority gate. The cells are LVT, and none is in the layout's
don't-use list.

.. list-table:: Patch cells, for each lane (two lanes)
   :header-rows: 1

   * - Cells
     - Function
   * - per sample (four: antenna 0 I and Q, antenna 1 I and Q), 24 cells
     - ``INVx1`` on ``~t0`` and ``OR2x2`` give ``c1 = t0 | ~i0``; for ``k`` = 1 to 10 an ``INVx1``
       on ``~tk`` and ``MAJx2`` give ``c(k+1) = MAJ(tk, ~ik, ck)``; ``MAJx2`` gives
       ``MAJ(~t11, ~i11, c11)`` and ``XNOR2x1`` with ``~i12`` gives ``unclamped``
   * - ``AND4x1``
     - ``no_clamp``, all four samples unclamped
   * - ``OA21x2``
     - ``keep_clear = (~apply_10 | no_clamp) & ~clip_seen``
   * - ``NOR2x1``
     - ``D = ~(keep_clear | core_reset) = ~core_reset & (clip_seen | apply_10 & clamp)``
   * - ``SDFHx1`` ``u_lane_N.clip_seen``
     - the sticky flag, on the clock net of the lane's ``out_tone[0]`` (behind the stage 11 gate),
       spliced into that flop's scan chain just ahead of it

.. list-table:: Patch cells of the status path and read data
   :header-rows: 1

   * - Cells
     - Function
   * - ``NAND2x1``, ``SDFHx1`` ``status_hold[18]``
     - ``clip_seen`` of lane 0 or lane 1, into the hold register on the hold gate's clock net
   * - ``INVx1``, ``SDFHx1`` ``status_snapshot[18]``
     - the hold bit, into the snapshot on the snapshot gate's clock net
   * - three ``OR4x1``, ``NAND3x1``, ``OR4x1``
     - ``no_clip_read``, false only for a read access of STATUS (``apb_sel``, ``apb_enable``,
       ``apb_addr[3]`` high, ``apb_addr[11:4]``, ``apb_addr[2]``, ``apb_write`` and the APB reset
       low) with the snapshot bit set
   * - ``INVx1``, ``NAND2x1``
     - ``apb_rdata[2] = old | ~no_clip_read``, spliced in ahead of the port's output buffer

That is 2 x (4 x 24 + 4) + 4 + 7 = 211 cells. Each new cell started at the mean place of the cells
on its nets and was legalized into the nearest free sites. The largest move of legalization,
spares included, was 1.9 um. The core reset is taken from its buffered copy nearest each lane's output register.

The spare cells
---------------

Twelve clusters (``eco/spares.tsv``) sit over the logic region and, for lane 1 and the tone
ingress, whose registers route-5 placed mostly there, over the north strip. Each carries two or
three inverters, two buffers, NAND2, NOR2, NAND3, NOR3, AND2, OR2, AOI21, OAI21, AOI22, OAI22,
multiplexers, XOR2, XNOR2 and two to four scan flops. The library has no multiplexer cell, so a
spare multiplexer is an ``AO22x1`` that takes its inverted select from a spare inverter. Every
input, the flops' clock, data, scan input and scan enable included, is tied to a tie-low cell of
its cluster, and every output is open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter, buffer
     - ``INVx2``, ``BUFx2``
     - 36, 24
   * - NAND2, NOR2, NAND3, NOR3
     - ``x1``
     - 24, 24, 13, 13
   * - AND2, OR2
     - ``x2``
     - 12, 12
   * - AOI21, OAI21, AOI22, OAI22
     - ``x1``
     - 24, 24, 24, 12
   * - multiplexer
     - ``AO22x1``
     - 30
   * - XOR2, XNOR2
     - ``x2``
     - 16, 14
   * - scan flop
     - ``SDFHx1``
     - 29
   * - tie-low
     - ``TIELOx1``
     - 78

The 409 cells take 47.9 um2 and add 0.19 points of utilization. ``make check-spares`` lists every
spare with its kind, cluster and place, and fails on a spare that is missing, away from its
cluster, or connected. It was seen to fail on the planted faults ``spare_output_used`` and
``spare_missing``, which the sign-off's fault check plants again on every run.

Within about 10 um of the logic that it touches, a later fix can then be made in metal alone.
A spare scan flop with an AOI22 and two inverters gives a new register with a load enable, and a
NOR2 or AND2 adds its synchronous clear. An AO22 and an inverter change a select, an inverter or a
NAND and NOR swap inverts a condition, AND2, NAND2, AOI21 and OAI21 gate or force an enable, XOR2
and XNOR2 reduced by NAND3 or NOR3 compare two to four bits, and the buffers serve a hold fix or a
longer reconnection. There is no spare adder, majority gate or clock gate, so a new register must
take an existing clock net, and an arithmetic change wider than a bit or two is out of reach.
A spare flop that is used moves its clock onto a clock net and its scan enable onto ``scan_en``,
and it then needs a place in a chain. The spare table has no way yet to mark a spare as used,
so the next metal-only change must add one to the table and the check.

Scan
----

The four new flops joined chains on their own clocks: the two lane flags and ``status_hold[18]``
went into chains 2, 5 and 6, which grew from 1,044 to 1,045 flops, and ``status_snapshot[18]``
into chain 7 (``pclk``), which grew from 439 to 440. ``make scan-sim`` shifts through all eight
chains and passes, and the scan chain script counts 7,751 of 7,751 scan flops on the chains and
the 29 spare flops off them. No functional flop is off a chain.

Equivalence
-----------

The sign-off's proof of the routed netlist against the RTL leaves 755 of 24,302 compare points
to 64 random runs of 20,000 cycles, which found no difference. They are the product and sum
registers of the lanes' multipliers (``combine_*_3``, 320, ``rebuild_*_9``, 256,
``llr_product_*_6``, 68, and ``combine_i_4``, 34) and the scale unit's ``square`` (60) and
``divisor`` (17), as in release 1.0 (757 of 24,290). No register of the change is among them. The
equivalence checker proves the whole routed netlist equal to the RTL, with ``scan_en`` held at 0
(``make equivalence-final``, EQUIVALENT).

Runs
----

The first whole sign-off of eco-1, ``make signoff`` in a clean clone of ``37fd6b7``, failed
three checks. The parasitics check found ten nets around the new ``status_hold[18]`` and
``status_snapshot[18]`` with only part of their parasitics::

    fail SS: 10 of 45731 loaded nets have no or partial parasitics (unrouted or open?): _06279_, _06305_, _08696_, _08697_, clip_status_hold and 5 more

and the power and IR checks stopped on the same two instances (``the parasitics do not fit the
layout (instance u_apb_config.u_status_fetch.status_snapshot\[18\]$_DFF_P_:SI not found)``).
The patch had named them with bare brackets, while every register of the database carries
escaped ones, so the parasitics reader took ``[18]`` for a bus index. The patch now names them as
their neighbours are named. The same run showed that the hand-off figures and the path classes
stopped on ``report.json names 2 DEF files, not one``, since the frozen table adds release 1.0's
DEF to the report's inputs. They now take the DEF at the layout's own path, and still fail when
its digest differs. The typical Liberty model also lay 10.0 and 10.1 ps above the sign-off's hold
slack at ``scan_in[5]`` and ``tone_in_carrier[1]``, against a tolerance of 10 ps. With the
parasitics whole, the next run put both at 9.8 ps.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``07db95f`` then ended in
``SIGNOFF PASS`` in 1,477 s, with every project check passing, and renewed ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 367 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 51 s
    SIGNOFF PASS slic: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, route-5 (release 1.0) and eco-1 (release 1.1)
   :header-rows: 1

   * - Figure
     - route-5
     - eco-1
   * - setup slack at SS, func
     - +79.4 ps
     - +79.4 ps
   * - setup slack at SS, shift
     - +852.9 ps
     - +841.0 ps
   * - hold slack at SS, TT, FF
     - +26.9, +16.4, +13.0 ps
     - +26.2, +16.9, +13.4 ps
   * - power on the workload at SS
     - 71.59 mW
     - 71.67 mW
   * - static IR drop
     - 0.58% (3.7 mV)
     - 0.58% (3.7 mV)
   * - placed cells, cell area
     - 42,247, 6,480.7 um2
     - 42,867, 6,549.0 um2
   * - utilization
     - 59.8%
     - 60.0%
   * - synthesized cells
     - 32,881
     - 32,969
   * - wire length
     - 280,421 um
     - 283,063 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - compare points on random cycles (sign-off)
     - 757 of 24,290
     - 755 of 24,302

The worst setup slack in mode ``shift`` is now the 1 ns bound on the new crossing from
``status_hold[18]`` to ``status_snapshot[18]``. The hold slack at FF rose by 0.4 ps and at SS fell
by 0.7 ps, and in the path classes the worst path of each corner is one that release 1.0
already had. The new paths keep their distance: on the router's timer with the hand-off
parasitics of eco-1 the lanes' clip flags meet setup by +231.1 ps at SS, and the four new scan
links meet hold by +18.5 ps at FF.

The release runs used a clean clone of ``b03fd75``, with its build folder inside the clone, on a
machine with 15 cores. Synthesis and the layout stages ran with 8 threads, and the sign-off command
chose its own. ``make signoff`` and then ``signoff run signoff/slic.toml --release`` ran one after
the other.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (release 1.0's layout from its commit, ECO, GDS, hand-off views, sign-off,
       project checks)
     - ``SIGNOFF PASS``, 30 passed; every project check passed, exit 0
     - 1,366 s
   * - ``signoff run signoff/slic.toml --release``
     - ``SIGNOFF PASS``, 30 passed, exit 0
     - 1,024 s

The last lines of the release run::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       23 of 23 items passed, 111 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tones_per_cycle=2 bench_tone_latency_cycles=12 bench_cycles=6919 synth_cells=32969 die_area_um2=27210 core_area_um2=25717 cell_area_um2=6549 wire_length_um=2.8306e+05 power_mw=71.669 period_ns=1 setup_slack_ns=0.0794 hold_slack_ns=0.01339 timed_endpoints=32940 exceptions=8 excepted_endpoints=920 max_delays_ns=1
    SIGNOFF PASS slic: 30 passed; not applicable: lock, antenna, rebuilt, levels

The project checks after the sign-off in ``make signoff`` ended with ``SCAN SHIFT PASS``,
``FOURSTATE PASS`` for both reset orders, ``BENCH PASS`` for all eleven runs in four states,
``PASS SLVT share 1.2%, limit 35%``, ``PASS regfile slack: every read and bypass path meets setup
and hold at every corner``, the path classes, the hand-off figures, 85 ``ok`` lines of the hand-off
SDC read-back and view checks, ``PASS every spare of the table is placed at its cluster, with its
outputs open and its inputs tied`` and the equivalence checker's ``Verdict: EQUIVALENT (exit 0)``
on the routed netlist. Nothing is on a pending list. The clone stood where no locked limits lie
beside it, so both runs report the lock check as not applicable. With the locked limits put beside
it, the same clone's ``signoff run signoff/slic.toml --only lock`` passed 2 of 2 items.

The clone's release 1.0 layout is byte for byte route-5 (SHA-256 ``b4e9247b...``), and its final
DEF is byte for byte the one of the clean clone of ``07db95f`` (``b6a1a26f...``), whose figures
the tables above give.

The DRC check runs the deck on a draw of 58 of the die's 288 windows of 10 um. In the same clone,
``signoff run signoff/slic.toml --only drc --seed N`` drew five more sets of windows, for seeds 2
to 6, and each passed 3 of 3 items in 353 to 516 s. How many distinct windows the six draws cover
together was not counted.

Release 1.0 stays buildable. ``make signoff`` in a clean clone checked out at ``2ecbde8`` ended
in ``SIGNOFF PASS`` (29 passed; lock, frozen, antenna, rebuilt and levels not applicable) with
every project check passing, exit 0, in 1,309 s, and its final DEF is route-5's.

Not covered by the release, beyond the README's list: the ECO stage runs on the router's own
extraction, and the ECO was made once, so a change of function has now gone through it but no
metal-only change has yet used a spare.
