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

The cut is the sha256 of the cut's files (the top and the modules of the kept instances). The
whole run, with make's copies and the cut hashes, took 14 min 21 s on four cores (``--jobs 4``),
and release 3.1 alone 3 min 40 s. The CLIP flag of release 1.1 on is set only on a tone that is applied, and the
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
(600 s by default) leaves the release UNDECIDED. Each proof keeps its files in
``build/formal_lane``.
