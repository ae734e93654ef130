Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
runs every bench run on each. We ran it with the default draw (seed 1) and once with ``--seed 2``
to see that the bench is not tuned to one draw. Both pass the bars. The first runs left survivors,
and each got a better test or the argument below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors before
     - Survivors now
     - All modules
     - Control logic
   * - seed 1
     - 2, 95, 103
     - 2, 95
     - 29 of 30
     - 19 of 20
   * - seed 2
     - 21, 25, 29
     - 25
     - 29 of 30
     - 20 of 20

Mutant 103 (the reader claims the writer's SRAM whenever the next queued symbol starts in it) left
part-filled SRAMs behind. The late-channel run now puts a 48-word symbol after the 300-word one
while no channel arrives, and checks that exactly 1,536 words are accepted before ``tone_in_ready``
falls. Mutant 29 (one entry's ready bit never cleared) is caught by a new segment of the same run
in which the channel trickles one RB every 40 cycles, so the reader waits on every entry. Mutant 21
(the status request held during an APB reset) is caught by a new segment of the APB-reset run that
holds a STATUS read through the reset.

Three survivors remain, and we could not find a port behaviour that they change after a reset:

- 2 (``~store`` inverted in the writer's step-left term) differs only when the reader claims the
  writer's SRAM while no SRAM is free. After a reset the reader follows the chain in order, so at
  a claim only the reader's and the writer's SRAMs are in use and at least four are free.
- 95 (``link_pending`` stuck at 1) rewrites the chain link of the writer's current SRAM every
  cycle. The right link is still written one cycle after each allocation, and the reader uses a
  link at the earliest two edges after it.
- 25 (an unpaired entry takes the store's read data instead of zero) changes only the h and noise
  fields of an entry whose channel-valid flag is clear, and the lanes pass such tones through.

These are arguments, not proofs. A random-traffic run of 150,000 cycles that compared the port
outputs of each mutant with the design (a scratch bench, not kept in the project) saw no
difference for 2 and 95 over 22 seeds and for 25 over 4 seeds, while 103 and 29 differed.

Both draws were run again after the config_edge run joined the bench, with the same verdicts for
every mutant (29 of 30 and 19 of 20 for seed 1, 29 of 30 and 20 of 20 for seed 2, the same
survivors). That run checks configuration timing, which none of the three survivors touches.

Release 1.1 adds CLIP and the clip run. We ran both draws again on that RTL and bench
(``signoff run signoff/slic.toml --only coverage,mutants -j 4``, once more with ``--seed 2``).
The draws did not move. Seed 1 catches 29 of 30 and 19 of 20 with survivors 2 and 95, seed 2
catches 29 of 30 and 20 of 20 with survivor 25, and each run took about five minutes. Coverage
stays at 100% of lines and 99.8% of branches (655 of 656) in both.

Neither draw puts a mutant into the clip flags or the status path, so we planted seven faults
there by hand, each in a scratch copy of the RTL that is not kept: the select left out of the
flag's condition, the clamp taken at exactly 2047, the clamp taken at exactly -2048, the flag's
reset removed, lane 1's flag left out of the OR, and sample 0 or sample 3 left out of the flag.
The clip run fails on all seven, at the STATUS read that the fault changes, while the workload,
errors and config runs pass on them, because their traffic clips early and often.

Release 1.2 adds STALL and the stall run, and the bench now checks bit 3 of every STATUS read
against its own record of the output port. We ran both draws again on the patched RTL
(``--only lock,design,bench,coverage,mutants -j 4``, once more with ``--seed 2``). The verdicts did not move. Seed 1 catches 29 of 30 and 19 of 20 with survivors 2
and 95, and seed 2 catches 29 of 30 and 20 of 20 with survivor 25. Coverage is 100% of lines
(1,312) and 99.8% of branches (658 of 659) in both, and the stall flag's three new branches are
all reached.

Neither draw puts a mutant into the stall flag or its read term either, so we planted four faults
there by hand in scratch copies of the RTL, which are not kept: the flag set with ready high
instead of low, the valid term left out of the set condition, the flag's reset removed, and bit 3
read from the snapshot's CLIP bit. The stall run fails on all four, at the first STATUS read that
the fault changes. The clip run also fails on all four, and the core_reset run on all but the
missing valid term, while the backpressure run passes on all four, because its only read comes
after a stall.


A third draw (``--seed 3``) ran once on release 3.1's sources after the STALL window segments
joined the bench (``signoff run signoff/slic_3_1.toml --only lock,design,bench,coverage,mutants
--seed 3 -j 4``, 5 min 42 s). No test had been written against it. It caught 30 of 30 and 20 of
20, so it left no survivor. The sign-off proved mutant 23 (bit 3 of the reset value of the scale
unit's ``wr1_entry`` inverted) to change no output. It set aside by its rule mutant 20 (a lane
stage gate's test enable stuck at 0, which shows only in scan mode) and 106 (``core_reset``
inverted in the enable of the reader's read gate, ``u_read_control.u_read_gate``), whose changes
it found limited to scan mode or to a RAM's idle pins and unused reads, and drew others in their
place. The first run to fail was ``ingress_delay`` for 41 of the 50 caught, then
``clip``, ``backpressure``, ``config_edge`` and ``late_channel`` for two each and ``errors`` for
one. Coverage stayed at 1,312 of 1,312 lines and 658 of 659 branches.

Proofs
------

``scripts/mutant_proof.py`` tries to prove each survivor equal to the design. It copies the RTL
that ``design.json`` lists, writes the sign-off's change into the copy at the line that the
mutant check gives, and reads both versions with the same cut. Instances outside the part around
the mutant are cut away, so their outputs become inputs that both copies share, and their inputs
become outputs that are compared. The pool cut keeps the core-reset synchroniser,
``tone_ingress``, ``tone_buffer`` and ``read_control``. The core cut keeps every ``clk`` unit and
leaves out only the APB side. The SRAM macros are cut at their pins in the same way, so their
addresses, enables and write data are compared and their read data are shared. A proof over a
cut holds for any behaviour of what was cut away, which is more than the block needs, while a
difference may need inputs that the rest of the block never gives.

Each flip-flop behind a clock gate is clocked from the gate's clock with the gate's enable, which
holds ``scan_en`` at 0. Both copies start from zeros, so the synchroniser keeps the core in reset
for the first two cycles and every trace starts with a reset. Undefined values (an index out of
range) are 0 in both copies. The miter of the two copies then goes to ABC as an AIG, first
through ``dprove`` and then through ``pdr`` with a limit of 900 seconds, and when neither
answers, through a bounded search with ``bmc3`` under the same limit. Mutant 25, whose miter is
nearly six times larger, was run with a limit of 300 seconds (``--seconds 300``), which stops the
unbounded step as a whole after 1,200 seconds.

The flow was seen to fail on a bad input. On the pool cut, ``dprove`` finds mutant 103, which
the late-channel run catches, different eight cycles after the start, and it proves the unchanged
design equal to itself in under a minute. The proofs of the three
survivors did not finish.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Cut
     - Unbounded proof
     - Bounded search from reset
   * - 2
     - seed 1
     - pool, 2,460 flip-flops in the miter
     - ``dprove`` undecided after 215 s, ``pdr`` undecided in frame 12 after 900 s
     - no difference in 13 cycles, ``bmc3`` stopped at 900 s
   * - 95
     - seed 1
     - pool, 2,459 flip-flops in the miter
     - ``dprove`` undecided after 215 s, ``pdr`` undecided in frame 12 after 900 s
     - no difference in 13 cycles, ``bmc3`` stopped at 900 s
   * - 25
     - seed 2
     - core, 14,128 flip-flops in the miter
     - ``dprove`` stopped at 1,200 s without an answer, ``pdr`` not reached
     - no difference in 11 cycles, ``bmc3`` stopped at 300 s (19 cycles in ``dprove``'s own check)

So 2, 95 and 25 stay open, each with its argument above. The bounded searches reach only a few
cycles past the reset, which is far short of the 1,536 cycles that the writer needs to fill the
pool, so they add little to the random-traffic runs. For mutant 2 we also checked by hand the
condition under which the change can act at all, the reader claiming the writer's SRAM while a
word waits and no SRAM is free, on the design alone (about 350 flip-flops in its cone of influence).
``pdr`` reached frame 11 in 600 seconds without an answer, and ``bmc3`` found no such state in
19 cycles from reset. That check is not kept. A proof of these mutants will need invariants of
the pool written out by hand, such as that the SRAMs in use are exactly the chain from the
reader's SRAM to the writer's.

``scripts/formal.mk`` gives the proofs the make target ``mutant-proofs``, which CI does not run.
Each proof writes its copies, logs and AIG under ``build/formal/mutant_N``. The target fails while
any survivor is unproved, and also when mutant 103 is not found different or the unchanged design
is not proved.
