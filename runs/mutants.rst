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

``make mutant-proofs`` proves mutants 2 and 95 equal to the design on every release, finds
mutant 103 different, proves the design equal to itself, and proves the one unreached branch
unreachable. It runs ``scripts/mutant_proof.py`` and then the lanes' proof of mutant 25
(``LANE_PROOF`` in ``scripts/formal.mk``), which is not yet in the project, so the target prints
mutant 25 as undecided and fails. It fails on any verdict but the expected one, so an undecided
proof or a query stopped at its time limit fails it, and it joins the project checks of ``make
signoff`` once mutant 25 has its proof.

Each proof reads a release's patched RTL as make copies it, keeps a cut of the block and makes the
outputs of the instances cut away inputs, which both copies of a miter share. The pool cut keeps the
core-reset synchroniser, ``tone_ingress``, ``tone_buffer`` and ``read_control``, so the egress's
``advance`` signals, the register file's ready bits and frees, the configuration and the SRAMs' read
data are free inputs, and a proof holds whatever they do. The SRAM macros are cut at their pins,
whose addresses, enables and write data are compared. A flip-flop behind a clock gate is clocked
with the gate's enable, which holds ``scan_en`` at 0 as the functional mode does. From release 1.3
on each tone SRAM has a gate of its own, and its clock pin is compared as that gate's enable, since
the macro sees an edge exactly where the gate is enabled. Both copies start from zeros, so the
synchroniser holds the core in reset for the first two cycles.

Invariants
~~~~~~~~~~

The pool's invariants are assertions on the unchanged RTL, in ``tests/formal/pool_invariants.sv``,
which ``tests/formal/pool_bind.sv`` binds into ``slic``. The checker keeps a little state of its
own: each SRAM's rank in the chain (0 for the reader's), the count of SRAMs in use, a number for
every word stored since reset and each SRAM's first word number, and for every symbol the number
of the word after its last, in a copy of the context queue that is written where the queue is.
The assertions hold from the first core reset on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertions
     - What they say
   * - ``free_count``, ``rank_range``, ``rank_unique``
     - the SRAMs that are not free are counted by the checker and hold the ranks 0 to n-1, each
       once
   * - ``reader_first``, ``reader_left``, ``reader_count``, ``reader_address``, ``reader_word``,
       ``reader_inside``
     - the active reader's SRAM is in use with rank 0 and is never the writer's open SRAM, its
       remaining count, last-word flag and SRAM-end flag agree with its address, the SRAM's last
       address and its symbol's end, and the reader's next word lies in the rank-0 SRAM
   * - ``writer_last``, ``writer_open``, ``writer_idle``, ``writer_previous``, ``writer_word``
     - the writer's SRAM has the highest rank and holds a word once open, nothing is in use
       before the first store, the SRAM that the writer left last has the rank below its own,
       and the writer's next word follows the words of its SRAM
   * - ``origin_next``, ``span_order``, ``writer_span``
     - each SRAM's first word follows the last word of the SRAM ranked before it, with between
       1 and 256 words in each SRAM in between
   * - ``link_register``, ``link_next``
     - every SRAM in use but the writer's has a link that names the next SRAM in the chain, or
       that link is the one being written at this edge, from the writer's previous SRAM to its
       current one
   * - ``link_reached``, ``link_late``
     - once the reader can reach a link (it reads the last word of its SRAM inside a symbol) the
       link is written, and a link being written is never one that the reader's symbol needs
   * - ``symbol_run``, ``symbol_order``, ``run_last``, ``words_ahead``, ``open_count``
     - the symbol being read, each queued symbol in order and the open symbol start where the
       one before ends, in SRAMs in use and with counts that agree with their word numbers, up
       to the writer's next word
   * - ``queue_shape``, ``alloc_free``, ``release_first``
     - the context queue's count and pointers agree, the writer takes only a free SRAM and the
       reader frees only the rank-0 SRAM
   * - ``claim_room``
     - when the writer takes a claim, at most two SRAMs are in use, so one is free; this follows
       from the others within one cycle and is proved that way
   * - ``started``
     - before the first core reset there is only the initial state; the script adds and proves it

``symbol_run`` and ``symbol_order`` stand for each queue slot, the head and the open symbol, and
``origin_next``, ``span_order`` and ``writer_span`` for each SRAM, so the checker has 61
assertions, 63 queries with the base case and ``started``.

The proof is a 1-induction, one SMT query for each assertion: the step assumes every assertion
in one cycle and asks whether this one can fail in the next, and the base case asks whether any
fails in the first three cycles from zeros. The queries go to Bitwuzla, which ``make`` installs
from PyPI into ``build/formal/venv``. We chose this after two attempts gave no answer. A
k-induction of the whole set with Yices through SymbiYosys, and ABC's ``pdr`` on the same model,
gave no answer in 5 to 20 minutes, and Yices left 19 of the single queries without an answer in
two minutes each. The word numbers make
the queries arithmetic, and even a query in which every register holds its value took Yices more
than a minute, while Bitwuzla answered it in one second, because it replaces the next cycle's
registers by the previous cycle's before it searches.

Miters
~~~~~~

Each miter holds the design and the mutant and asserts a relation between their registers together
with equal outputs, so that the relation carries through the step. The design's copy assumes the
pool invariants, as the invariant proof of the same cut has proved them, and a miter is not run
until that proof has passed. For mutant 2 and for the design against itself every register of the
two copies is equal, the checker's own included; the invariant ``claim_room`` means that the
inverted term never decides a step. For mutant 95 every register is equal but the links and the
reader's SRAM and SRAM-end flag. The links are equal wherever the reader may still follow them
(``needed_links``, the checker's output), and the reader's SRAM and flag while it is active
(``reader_place``). The mutant writes the link of the writer's current SRAM every cycle, with the
lowest free SRAM. That link is not needed until the writer moves on, and then both copies write the
right one. After a symbol's last word the reader's SRAM and flag may follow such a link, but they
are used again only after the next symbol's load has set them. A miter whose step fails gets a
bounded search for a difference at the outputs from reset (ABC's ``bmc3``, 40 cycles); a difference
is a verdict of DIFFERS, and no difference leaves it UNDECIDED.

The mutants are found in each release's copy by their text, once in each file: mutant 95's
``if (link_pending)`` moves from line 171 to line 177 of ``tone_buffer.sv`` from release 1.3 on,
and mutants 2 and 103 stay at lines 290 and 103.

Mutant 25
~~~~~~~~~

``scripts/lane_proof.py`` proves mutant 25 of the second draw (an unpaired register-file entry
takes the channel store's read data instead of zero) equal to the design on every release. Its cut
keeps the core-reset synchroniser, ``chan_loader``, ``scale_unit``, ``work_regfile``,
``read_control``, ``tone_buffer`` without its context queue, both lanes and ``tone_egress``, whose
``advance`` the reader and the lanes depend on. The lanes read h and scale at their combine stage
and h again at their rebuild read, so the two copies do differ inside the cut. With lane 0's
stage-2 relation left unguarded, a bounded search from reset finds that stage holding different
channel words in both copies in cycle 21, after the combine stage read an unpaired entry.

The proof asserts a relation between the two copies and proves it together with equal outputs.
The relation is in ``tests/formal/lane_relation.sv``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers of the mutant
     - Differ from the design's only while
   * - the loader's channel word
     - it is not written as a paired entry
   * - h and noise of an entry, staged or in the array
     - the entry's channel-valid flag is clear
   * - each scale-unit stage and the staged scale
     - the flag of the entry that the stage carries is clear
   * - the scale of an entry
     - the entry is not ready or its flag is clear
   * - lane stages 2 to 7
     - the stage is empty or its entry's flag is clear
   * - lane stages 8 to 10
     - the stage's apply bit is clear
   * - every other register
     - never

The relation needs invariants of the design, which ``tests/formal/lane_invariants.sv`` asserts and
the same induction proves. The loader's write stages hold its latest entries in order, the ready
bits mark the oldest of its entries behind those, and its count agrees with both. The reader's
count is the RB ends in its word stages plus the RB being read, and each word stage up to the
rebuild read holds the entry of its RB. The loader and the reader free the same oldest entry, and
the reader holds only ready entries. So an entry is never written while a tone of it lies between
the combine and the rebuild read, and the flag that the apply bit takes is the one that guarded
the combine read.

The proof is a 1-induction on both copies started from zeros, with ``scan_en`` held at 0 by the
clock gates as in the other proofs and, from release 1.3 on, each tone SRAM's gate enable compared
at its clock pin. Every output bit of the cut is compared in every cycle, whether its valid is
set or not. The mutant's control registers, those whose next value reads no guarded register
through any path (1,650 of 5,521 bits a copy in release 1.0), are the design's in the step, and an
assertion proves that both copies give them the same next values. The step is split into 89 cases,
each a combinational miter that ABC proves with ``iprove``: one for each assertion or line of
assertions, and two for an assertion whose registers are computed from a guarded group through
the multipliers, the divider or the rounding, one with the group's guard and the copy's group tied
to the design's, and one without the guard. The ties let the two copies' multipliers merge. Without
them the SAT solver of Yosys gave no answer on the combine stage's step in ten minutes, and ABC's
``ind`` on the whole miter none in 78 minutes, when we stopped it. The mutation is found in each
release's copy of ``chan_loader.sv`` by its text, which must occur exactly once.

.. list-table::
   :header-rows: 1

   * - Releases
     - Cut
     - Verdict
     - Proof
   * - 1.0
     - ``d21e03145817``
     - PROVED
     - 201 s
   * - 1.1
     - ``ec743e1021d3``
     - PROVED
     - 215 s
   * - 1.2, 2.0
     - ``fd7fd9123aae``
     - PROVED
     - 225 s
   * - 1.3, 3.0, 3.1
     - ``50b3d7593512``
     - PROVED
     - 212 s
   * - 3.2
     - ``aad3a833bace``
     - PROVED
     - 256 s

The cut is the sha256 of the cut's files (the top and the modules of the kept instances). The
whole run, with make's copies and the cut hashes, took 14 min 21 s on four cores (``--jobs 4``),
and release 3.1 alone 3 min 40 s. Release 3.2's loader takes a held channel ``first`` as a head that
it never pops or reads, a new input of the cut that both copies share, and its proof took 256 s in
``make mutant-proofs FORMAL_RELEASES=3.2``. The CLIP flag of release 1.1 on is set only on a tone that is applied, and the
STALL flag of release 1.2 on only from the egress's control, so both copies agree on them.

``python3 scripts/lane_proof.py --faults`` sees the flow fail on planted faults in release 1.0,
in 9 minutes. The unchanged design is proved equal to itself. A relation that compares lane stage
2 whatever the entry's flag fails in the step at stage 2 of both lanes and from reset in cycle 21.
Write stages asserted one entry off fail in the step at that invariant. Lanes that apply the
rebuilt interferer whatever the entry's flag, in both copies, give a difference at
``tone_out_data`` in cycle 31 from reset (DIFFERS).

The proof does not cover scan shift (``scan_en`` at 1), nor initial states other than zeros in
both copies. The parts cut away may do anything, which covers more than the block does.

``python3 scripts/lane_proof.py [RELEASE ...] [--jobs N] [--seconds S]`` makes the releases'
copies, prints one line for each release with its verdict (PROVED, DIFFERS or UNDECIDED), its
seconds and its cut, and fails unless every release is proved. A solver run stopped at its limit
(600 s by default) leaves the release UNDECIDED. ``make mutant-proofs`` runs it after the pool's
proofs, on the same copies, with their jobs, limit and releases, and keeps its files in
``build/formal/lane``; ``make mutant-proof-faults`` runs its ``--faults``.

Results
~~~~~~~

One proof stands for the releases whose cut files (the top and the modules of the kept
instances) are byte-identical, by the sha256 of those files. Releases 1.1 and 1.2 change
``slic.sv`` and release 1.3 also ``tone_buffer.sv`` and ``tone_sram.sv``, so the pool has four
cuts. The figures below are from one ``make mutant-proofs`` on four cores, which took 8 min 35 s
(32.6 min of processor time, most of it in the four invariant proofs). Times are solver seconds,
summed over each proof's queries.

.. list-table::
   :header-rows: 1

   * - Pool cut
     - Releases
     - Invariants
     - Mutant 2
     - Mutant 95
     - Mutant 103
     - Design against itself
   * - ``b8d61c24e8e6``
     - 1.0
     - PROVED, 373 s
     - PROVED, 20 s
     - PROVED, 22 s
     - DIFFERS in cycle 7
     - PROVED, 23 s
   * - ``9df9ebf267cc``
     - 1.1
     - PROVED, 369 s
     - PROVED, 32 s
     - PROVED, 23 s
     - DIFFERS in cycle 7
     - PROVED, 20 s
   * - ``46d041ac002b``
     - 1.2, 2.0
     - PROVED, 389 s
     - PROVED, 23 s
     - PROVED, 27 s
     - DIFFERS in cycle 7
     - PROVED, 43 s
   * - ``1dca803f5d32``
     - 1.3, 3.0, 3.1
     - PROVED, 373 s
     - PROVED, 18 s
     - PROVED, 23 s
     - DIFFERS in cycle 7
     - PROVED, 31 s
   * - ``30ef481b32eb``
     - 3.2
     - PROVED, 613 s
     - PROVED, 31 s
     - PROVED, 28 s
     - DIFFERS in cycle 7
     - PROVED, 26 s

The largest invariant queries are ``reader_first``, ``release_first``, ``link_reached`` and the
``symbol_run`` of each slot, at 15 to 35 s each. ``make mutant-proofs FORMAL_RELEASES=3.1`` proves
release 3.1's cuts alone, which took 2 min 43 s with the solver's installation. Release 3.2 changes
``slic.sv`` and ``chan_loader.sv``, so it has a pool, loader and lane cut of its own. Its row
comes from ``make mutant-proofs FORMAL_RELEASES=3.2`` in a clean clone of ``387aa09``, which
proved every item of release 3.2 in 8 min 15 s on four cores beside other runs.

In a clean clone of ``d9b61af``, where ``make mutant-proofs`` first ran the lanes' proof and
joined the project checks, ``make mutant-proofs`` and ``make mutant-proof-faults`` both passed
on releases 1.0 to 3.1 (41 min 13 s together, beside a layout and a sign-off): every invariant,
loader pointer, mutant 2, 95 and 25 and the design against itself PROVED, mutant 103 DIFFERS in
cycle 7, and every planted fault caught, the lanes' four as expected.

The unreached branch
~~~~~~~~~~~~~~~~~~~~

The coverage's one unreached branch is the else arm of the read index's clamp in
``chan_loader.sv`` (line 151, ``desc_read_ptr < DESC_W'(DESC_DEPTH)``). The pointer is reset to 0
and wraps from 8 to 0, so the arm is unreachable. ``tests/formal/loader_invariants.sv`` asserts
that both descriptor pointers stay below 9 from the initial state on, bound by
``tests/formal/loader_bind.sv``, and the proof keeps the synchroniser and ``chan_loader`` alone. It
is PROVED on the loader's five cuts (``f5c37637274f`` for 1.0, ``ae3592c3a4d7`` for 1.1,
``c528ecc7ed01`` for 1.2 and 2.0, ``48c484e35f06`` for 1.3, 3.0 and 3.1, ``6ba910026cfa`` for 3.2)
in 2 s each.

Seen to fail
~~~~~~~~~~~~

``make mutant-proof-faults`` plants a fault for each assertion in a scratch copy of the checker
(a wrong invariant) or of release 1.0's RTL, and asks for that assertion alone. Every one fails
there, in 3 min 32 s in all. A failed step means that the assertion can no longer be proved, and
a failure from reset is a trace of at most 24 cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Assertion
     - Planted fault
     - Fails
   * - ``free_count``
     - the checker's count misses releases
     - in the step
   * - ``rank_range``
     - ranks asserted below the count less one
     - in the step
   * - ``rank_unique``
     - every new SRAM ranked first
     - in the step
   * - ``reader_first``
     - the reader's SRAM asserted to rank second
     - in the step
   * - ``reader_left``
     - ``tone_ingress``: the writer keeps an SRAM that the reader claims
     - in the step
   * - ``reader_count``
     - ``read_control``: the last word flagged one word early
     - in the step
   * - ``reader_address``
     - ``read_control``: the SRAM end flagged one word early
     - in the step
   * - ``reader_word``
     - the checker's reader number misses SRAM ends
     - in the step
   * - ``reader_inside``
     - the reader's next word asserted to be its SRAM's first
     - in the step
   * - ``writer_last``
     - the writer's SRAM asserted to rank second last
     - in the step
   * - ``writer_open``
     - ``tone_ingress``: a new SRAM's next address left at 0
     - in the step
   * - ``writer_idle``
     - the idle writer asserted to be in SRAM 1
     - from reset
   * - ``writer_previous``
     - ``tone_ingress``: the new SRAM recorded as the predecessor
     - in the step
   * - ``writer_word``
     - the checker's writer number counts steps that store nothing
     - in the step
   * - ``origin_next``
     - a new SRAM's first word numbered one late
     - in the step
   * - ``span_order``
     - at most 255 words asserted in an SRAM
     - in the step
   * - ``writer_span``
     - at most 128 words asserted in an SRAM
     - in the step
   * - ``link_register``
     - ``tone_buffer``: the link written from the new SRAM
     - in the step
   * - ``link_next``
     - ``tone_buffer``: every link names its own SRAM
     - in the step
   * - ``link_reached``
     - a link asserted due at a symbol's last word too
     - in the step
   * - ``link_late``
     - the reader's symbol asserted never to end one word before the writer
     - in the step
   * - ``run_last``
     - the last symbol asserted to end at the reader
     - in the step
   * - ``open_count``
     - ``tone_ingress``: a symbol capped at 601 words
     - in the step
   * - ``words_ahead``
     - the reader's symbol asserted never to end at the writer
     - from reset
   * - ``queue_shape``
     - ``context_fifo``: the write pointer without its wrap
     - in the step
   * - ``alloc_free``
     - ``tone_ingress``: the writer takes an SRAM with none free
     - in the step
   * - ``release_first``
     - ``read_control``: the next symbol's SRAM released
     - in the step
   * - ``symbol_run``
     - ``tone_ingress``: a closed symbol's count without its last word
     - in the step
   * - ``symbol_order``
     - every symbol asserted to end before the writer's next word
     - in the step
   * - ``claim_room``
     - a claim asserted with one SRAM in use at most
     - in the step
   * - ``started``
     - the checker unsettled again
     - in the step
   * - ``read_pointer``
     - ``chan_loader``: the read pointer without its wrap
     - from reset
   * - ``write_pointer``
     - ``chan_loader``: the write pointer without its wrap
     - from reset
   * - outputs equal
     - release 1.3's ``tone_sram``: the SRAM clock gate enabled by writes alone, in one copy of
       the design against itself
     - from reset, cycle 5

Mutant 103 is found different in cycle 7 on every cut, and the design is proved equal to itself.
The lanes' proof of mutant 25 is not part of these figures.

We also gave the project's equivalence checker (``tools/``) mutant 2 against the design, as gate
netlists of release 1.0's pool cut, in its mode that compares two designs after a reset with
their registers free. It stopped after 9 minutes, at its budget of 600 s, without an answer. It
found no relation between the copies and named the inverted step term as the suspect. It would
need the pool's invariants, which it does not find by itself, so it does not serve these proofs.
