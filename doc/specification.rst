============================
Upwelling-SLIC specification
============================

Upwelling-SLIC is the symbol-level interference canceller of the LTE modem. It sits between the
FFT and the serving-cell demodulator and removes the dominant neighbor cell's QPSK control
channel from the received tones of both antennas. The modem has one canceller, which is
time-shared across up to four component carriers. The block is a flat ASAP7 hard macro with the
top module ``slic``. It runs at 1.0 GHz and holds about 40,000 placed cells and seven SRAM macros.
A 1.2 GHz speed grade (release 2.0) runs the same design with an 833 ps clock (see
`1.2 GHz speed grade`_).

What the block shows at its ports and registers, including the error cases and the resets, is
specified in *Upwelling-SLIC interface*. This document describes how the block is built.


Data flow
=========

Tones arrive two per cycle on a 96-bit valid/ready stream. The tone ingress writes them into a
tone buffer of six SRAMs. Once a symbol is complete, it is read back at one word (two tones) per
cycle. Lane 0 always takes the even tone of a word and lane 1 the odd tone, so both lanes work on
the same resource block (RB) of 12 tones, which is six words.

The channel estimator sends the interferer's channel and noise for each RB on a 64-bit stream,
and we keep them in the channel store. For each tone RB, the channel loader takes the matching
channel RB from the store and writes it into an entry of the working register file. The scale
unit then adds the RB's LLR scale, which it derives from the channel power and the noise. The
lanes read the entry twice for each word, once to combine and once to rebuild.

Each lane combines both antennas against the interferer channel and forms 8-bit LLRs for I and
Q. It maps them through a tanh table to soft QPSK symbols, rebuilds the interferer at each
antenna and subtracts it. The egress sends the cleaned words to the demodulator in the order in
which they arrived, together with the symbol's sideband.

A tone is cancelled only when its carrier is enabled, its symbol lies in that carrier's control
region, its RE position is set in the carrier's RE mask for that symbol, and its RB has a valid
channel. The first three conditions are decided once per symbol, when its first word arrives, and
travel with each word as one cancel bit per tone. The last one comes from the register-file
entry. Any other tone leaves unchanged, with the same latency.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Unit
     - Function
     - Planned region
   * - ``tone_ingress``
     - Two-entry skid buffer of the tone stream, symbol framing and length check, cancel mask,
       SRAM allocation and the registered write stage
     - north strip
   * - ``tone_buffer``
     - Six ``tone_sram`` wrappers (``u_tone_0`` to ``u_tone_5``), pool state and chain links,
       six-to-one read select and capture, and the ``context_fifo`` of the buffered symbols
     - SRAM row and north strip
   * - ``read_control``
     - Issues one word read per cycle when a symbol is complete, its RBs are ready and the
       pipeline advances, and claims each SRAM a cycle before its first read
     - logic region
   * - ``chan_ingress``
     - Input register and two-entry skid buffer of the channel stream, writes into the store,
       RB markers and tag queue
     - logic region
   * - ``chan_store``
     - Wrapper of the 128x64 channel SRAM, instance ``u_chan_store``
     - south edge
   * - ``chan_loader``
     - Pairs tone RBs with channel RBs, drives write port 0 and feeds the scale unit
     - beside the channel store
   * - ``scale_unit``
     - Channel power and noise reciprocal, drives write port 1
     - beside the channel store
   * - ``work_regfile``
     - ``RF_DEPTH`` x 64 standard-cell register file with two write and four read ports and one
       ready bit per entry
     - between the lanes
   * - ``lane`` (two)
     - Combine, LLR, tanh table (``tanh_rom``), rebuild, subtract and select
     - lane 0 north, lane 1 south
   * - ``word_pipe``
     - Sideband of each word (``first``, ``last``, carrier, symbol) from edge 1 to edge 11
     - beside the lanes
   * - ``tone_egress``
     - Output head register and three waiting words with their sideband, source of the
       pipeline's ``advance`` and ``advance_next``, and the stall flag
     - north-west corner
   * - ``apb_config``
     - APB slave and staging registers, with ``config_commit`` (committed copy), ``config_apply``
       (active copy), ``status_collect`` and ``status_fetch`` (STATUS) and their synchronisers
     - beside the west pins

Kit cells and macros are instantiated only inside the wrappers ``clock_gate``, ``sync_cell``,
``tone_sram`` and ``chan_store``. Each SRAM wrapper holds its macro as ``u_ram``. The regions are
where the floorplan plans each unit. They are not fenced, and the timing-driven placer decides
where the cells go. On route-5 the logic sits west of the SRAM row as planned (see
`Floorplan`_).


Number formats
==============

All samples are two's complement unless a field is marked unsigned. A tone holds one subcarrier
of both antennas, and a tone word holds two adjacent tones.

.. list-table:: Tone, 48 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 11:0
     - y0 I, antenna 0 in phase, signed 12-bit
   * - 23:12
     - y0 Q, antenna 0 quadrature, signed 12-bit
   * - 35:24
     - y1 I, antenna 1 in phase, signed 12-bit
   * - 47:36
     - y1 Q, antenna 1 quadrature, signed 12-bit

The tone word is 96 bits. Bits 47:0 hold the even tone, which lane 0 takes, and bits 95:48 the
odd tone, which lane 1 takes. Word ``w`` of a symbol holds tones ``2w`` and ``2w+1`` and belongs
to RB ``floor(w/6)``. The RE position of a tone is its tone index modulo 12, so the two tones of
word ``w`` sit at RE positions ``2(w mod 6)`` and ``2(w mod 6)+1``. For example, word 13 holds
tones 26 and 27 of RB 2, at RE positions 2 and 3.

.. list-table:: Channel word, 64 bits, one RB
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 11:0
     - h0 I, interferer channel at antenna 0, signed 12-bit
   * - 23:12
     - h0 Q, signed 12-bit
   * - 35:24
     - h1 I, interferer channel at antenna 1, signed 12-bit
   * - 47:36
     - h1 Q, signed 12-bit
   * - 63:48
     - noise N, unsigned 16-bit

.. list-table:: Register-file entry, 64 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0
     - h0, with I in bits 11:0 and Q in bits 23:12
   * - 47:24
     - h1, with I in bits 35:24 and Q in bits 47:36
   * - 59:48
     - LLR scale, unsigned 12-bit
   * - 60
     - channel valid
   * - 63:61
     - reserved, not stored, read as zero


Lane arithmetic
===============

The arithmetic is bit-exact with the Python reference model in ``model/``. We write ``>>`` for
an arithmetic shift right, which rounds towards minus infinity, and
``rnd(x, k) = (x + 2^(k-1)) >> k``, which rounds half up. ``satN(x)`` clamps ``x`` to the range
of a signed N-bit number, ``-2^(N-1)`` to ``2^(N-1)-1``. For a tone ``y = (y0, y1)`` and an entry
with channel ``h = (h0, h1)`` and scale, a lane computes the following.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Step
     - Operation
     - Width
   * - Combine
     - ``zI = h0I*y0I + h0Q*y0Q + h1I*y1I + h1Q*y1Q``

       ``zQ = h0I*y0Q - h0Q*y0I + h1I*y1Q - h1Q*y1I``
     - 26-bit signed, exact
   * -
     - ``zs = sat16(rnd(z, 10))`` for I and Q
     - 16-bit signed
   * - LLR
     - ``L = sat8(rnd(zs * scale, 12))`` for I and Q, scale unsigned
     - product 27-bit signed, result 8-bit signed
   * - Soft symbol
     - ``s = T[L]`` for I and Q
     - 8-bit signed, -127 to 127
   * - Rebuild
     - ``raI = haI*sI - haQ*sQ`` and ``raQ = haI*sQ + haQ*sI`` for antenna ``a``

       ``rra = rnd(ra, 7)``
     - 20-bit signed exact, 13-bit after rounding
   * - Subtract
     - ``y'aI = sat12(yaI - rraI)`` and ``y'aQ = sat12(yaQ - rraQ)``
     - 12-bit signed
   * - Select
     - ``y'`` if the tone's cancel bit and the entry's channel-valid flag are both 1, else ``y``
     - 48 bits

The combine is ``conj(h0)*y0 + conj(h1)*y1``. Each product of two 12-bit samples lies within
``+-2^22``, so ``|z| <= 2^24`` and ``|rnd(z, 10)| <= 16384``. The clamp to 16 bits therefore cannot
act with 12-bit inputs. It is kept because it belongs to the format, synthesis removes it, and
coverage should not expect to reach it. The clamps to 8 and to 12 bits do act, the first on any
strong RB and the second when a large rebuild meets a large tone of the opposite sign.

Each lane keeps a sticky clip flag, which is set when the 12-bit clamp acts on any of the four
samples of a tone whose select takes ``y'``, and which only the core reset clears. The flag sits
behind the edge 11 clock gate and is loaded at the edge that loads the lane's output register, so
only a word that moves into that register can set it. The two flags are ORed into CLIP in STATUS
(see *Upwelling-SLIC interface*, section Clipping).

The tanh table is

``T[L] = floor(127 * tanh(L / 32) + 0.5)`` for ``L`` from -128 to 127,

computed in IEEE double precision. It is odd, and ``T[-128] = -127``. A few entries are
``T[1] = 4``, ``T[16] = 59``, ``T[32] = 97``, ``T[64] = 122`` and ``T[100] = 127``. The table is
the combinational module ``tanh_rom`` (input ``llr[7:0]``, output ``soft_symbol[7:0]``), which
``scripts/gen_tanh_rom.py`` generates and which is committed together with its generator.

As an example, take ``h0 = (400, -300)``, ``h1 = (-200, 100)`` and noise 6000, and a tone that
carries the QPSK symbol ``1 + j`` through that channel, ``y0 = (700, 100)`` and
``y1 = (-300, -100)``. The scale unit gives scale 585 (see below).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - I
     - Q
   * - ``z``
     - 300000
     - 300000
   * - ``zs``
     - 293
     - 293
   * - ``L``, from 171405 before rounding
     - 42
     - 42
   * - ``s = T[42]``
     - 110
     - 110
   * - ``rr0`` from ``r0 = (77000, 11000)``
     - 602
     - 86
   * - ``y'0``
     - 98
     - 14
   * - ``rr1`` from ``r1 = (-33000, -11000)``
     - -258
     - -86
   * - ``y'1``
     - -42
     - -14

The soft symbol is 110/128 of a full symbol, so about 86% of the interferer is removed. With
noise 500 the LLR saturates at 127, ``s`` becomes 127 and the residue drops to ``(5, 1)`` and
``(-2, -1)``.

Keep noise 500, which gives scale 2509, and take twice that interferer with a strong extra sample
in y1 Q, ``y0 = (1400, 200)`` and ``y1 = (-600, 1950)``. Then ``z = (815000, 170000)``,
``zs = (796, 166)`` and ``L = (127, 102)``, both soft symbols are 127, ``rr0 = (695, 99)`` and
``rr1 = (-298, -99)``. The difference in y1 Q is 1950 + 99 = 2049, which the clamp takes to 2047.
The tone leaves as ``y'0 = (705, 101)`` and ``y'1 = (-302, 2047)``, and if it is cancelled, it sets
CLIP. With ``y1 Q = 1948`` the difference is exactly 2047, which is not a clamp.


Scale unit
==========

The scale unit turns each RB's channel and noise into the LLR scale. For a channel ``h`` and noise
``N`` it computes

.. code-block:: text

   P     = h0I^2 + h0Q^2 + h1I^2 + h1Q^2              unsigned, at most 2^24
   D     = rnd(P, 8) + N, set to 1 if that sum is 0   unsigned, below 2^17
   scale = min(4095, (floor(2^23 / D) + 1) >> 1)      unsigned 12-bit

The scale is ``2^22 / D`` rounded half up and saturated at 4095. Any ``D`` up to 1024 saturates,
so only the 13 low quotient bits of ``2^23 / D`` are needed, which keeps the divider to 13
restoring steps on a 17-bit divisor. The smallest scale is 32, at ``D = 131071``. In the example
above ``P = 300000``, ``rnd(P, 8) = 1172``, ``D = 7172`` and ``scale = (1169 + 1) >> 1 = 585``.

The unit accepts one RB per cycle and is pipelined over 11 stages: an input register, one stage
for the squares and one for ``D``, seven divider stages of two quotient bits each, and the output
register, which rounds and saturates. An ``sc_valid`` in cycle ``t`` gives ``wr1_en`` in cycle
``t+11``, and the entry's ready bit is set at edge ``t+13``. Only write port 1 sets the ready bit,
so the loader sends ``sc_valid`` for every entry, including the entries that it marks invalid (see
`Channel store and pairing`_). These get their ready bit in the same way.


Pipeline and latency
====================

We count edges from the clock edge at which a tone SRAM samples the read address (edge 0). The
plan uses 12 of the 16 cycles that the requirements allow, which leaves four stages for deepening
the multiplies if wire delay calls for it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - tone SRAM samples the read address
   * - 1
     - read data selected (six to one) and captured at the edge of the logic region, with the
       word's sideband, its two cancel bits and its entry number, one copy per lane
   * - 2
     - lane input and the combine read (ports 0 and 1) captured
   * - 3 to 5
     - combine, eight 12x12 multiplies per lane and their sums
   * - 6 to 7
     - LLR multiply, rounding and clamp
   * - 8
     - tanh table, and the rebuild read (ports 2 and 3) captured from the entry number held at
       edge 7
   * - 9 to 10
     - rebuild, eight 12x8 multiplies per lane and their sums
   * - 11
     - subtract, clamp and select, and the clip flag
   * - 12
     - the egress output register drives ``tone_out_data``

The read-to-output latency is therefore 12 cycles. The bench cannot see the SRAM read, so we also
fix the ingress delay. When the last word of a symbol is accepted at edge ``A``, the reader is
idle, the symbol's first RB entry is ready and the egress has room, the first word of that symbol
is read at edge ``A+3`` and appears on ``tone_out_data`` at edge ``A+15``. At edge ``A+1`` the
framing closes the symbol, pushes its context and registers the write of the last word. At edge
``A+2`` the word is written into its SRAM while the reader takes the context. The bench measures
the latency as the output edge less the acceptance edge less 3.

Backpressure holds the whole pipeline at once. One registered signal, ``advance``, enables all
stages, and it is a one-cycle delayed copy of a second register, ``advance_next``. The egress
holds four words, a head register on the port and three waiting words behind it. The head pops
on ``tone_out_ready`` straight from the pin, because a valid/ready output must react to ready in
the same cycle, and the occupancy counters take that pop. ``advance_next`` is set when the words
held now, the word entering at this edge and the word that ``advance_next`` itself admits leave
room for one more, counted as if nothing left. So an entering word always finds room, and the
advance logic reads only registers and no copy of ``tone_out_ready``. With ready high the head
leaves every cycle, the sum stays at three, ``advance_next`` stays high and the output runs
without a gap. A tone SRAM read is issued only while ``advance_next`` is high, that is, when the
next cycle advances, because SRAM read data last one cycle. The read is thus issued from a
register.

The egress also keeps a sticky stall flag for STALL in STATUS (see *Upwelling-SLIC interface*,
section Output stalls). It is set at each edge at which ``tone_out_valid`` is high and
``tone_out_ready`` is low, and cleared at each edge at which ``core_reset`` is high, which takes
precedence. Because ``tone_out_valid`` already carries ``~core_reset``, the flag needs no term of
its own to ignore the edges inside the reset window. Take a back-to-back symbol with ready low at
edge ``E`` only. The head keeps its word at ``E``, where the flag is set, and the word entering at
``E`` waits behind it. The head word leaves at ``E+1``, and the symbol's last word leaves one edge
later than it would have without the dip.

The data registers of each stage sit behind a ``clock_gate`` that is enabled by ``advance`` and
the stage's valid bit, or by ``core_reset``, so the synchronous reset reaches the gated
registers too. The valid bits are clocked by ``advance`` alone, without a gate.

Both lanes always read the same entry, but each lane carries its own copy of the entry number from
edge 1 on. The four read ports thus stay four separate multiplexers, each placed beside its lane.
Synthesis must keep equal registers apart for this.


Throughput
==========

The output runs at one word, which is two tones, in each cycle from the first output word of a
run to its last, when all of the following hold:

- the tone input is continuous, with a word offered in each cycle and each symbol's first word
  right after the previous symbol's last word,
- each symbol has 6 to 100 RBs (36 to 600 words, a multiple of 6) and no length or pairing error,
- the channel stream offers a word in every cycle from the run's first tone word on,
- ``tone_out_ready`` stays high,
- the symbols follow up to four carriers in a fixed rotation, which is a pattern of one to four
  symbols repeated, and the run starts with the longest symbol of the pattern.

Examples are back-to-back 100-RB symbols, the pattern 100, 6, 50, alternating 100 and 50, and
100, 6, 6, 6. The guarantee holds for any ``RF_DEPTH`` from 8 to 24 and any configuration.

The reasoning is as follows. The reader starts a symbol only when it is complete, so after the
first symbol the writer runs ahead of the reader by that symbol's length plus the few words of
the ingress delay. Both then move one word per cycle, so this lead stays constant, and the reader
finds each later symbol complete as long as none is longer than the first. The tone buffer and the
register file must not stall the writer meanwhile, which the next two sections show.

Traffic outside these conditions still comes out correct, but may have gaps. A run that starts
with a short symbol has one gap when the first longer symbol arrives. The context FIFO holds
eight closed symbols, so a long symbol followed by eight or more 6-RB symbols can fill it and
hold the input for a while.

The bench prints ``FIGURE tones_per_cycle`` as twice the number of output words over the cycles
from the first to the last output word of the sustained run, both counted. It prints
``FIGURE tone_latency_cycles`` as the largest read-to-output latency seen without backpressure.


Tone buffer
===========

The six 256-word tone SRAMs form a pool. Each SRAM is free, open (being written) or closed. The
writer writes words at consecutive addresses of its current SRAM, and a new symbol continues in
the current SRAM right after the previous one. The writer leaves its SRAM when the SRAM is full
(after address 255) or when the reader claims it, which closes it. It records in the SRAM it left
the fill level, and a cycle after it takes the next SRAM it records that SRAM's number as the
link, so the data of a symbol form a chain of SRAMs. After leaving, the writer takes a new SRAM
only when it has a word to write, and then it takes the lowest-numbered free SRAM at address 0.

The reader reads a symbol from its start along the chain. It follows the link to the next SRAM
after the last filled word of each SRAM. An SRAM becomes free in the cycle after the read of its
last filled word is issued, and the writer may write it from that cycle on. An SRAM is never read
and written at the same edge, and reads have priority. The reader claims an SRAM one cycle before
it may first read it. That is the start SRAM of the next symbol, claimed when the reader takes
that symbol's context, or the next SRAM of the chain, claimed when the reader stands at the last
filled word of its current one. If the claimed SRAM is the writer's current SRAM, the writer leaves
it at that edge, and a word that it stores in the same cycle goes to a free SRAM instead, or waits
if none is free. The write stage is registered, so the last word written into the claimed SRAM
reaches it at the edge before the first possible read. Nothing is lost, since the fill level is
recorded.

The context FIFO holds eight closed symbols in a head register and seven entries behind it. An
entry is pushed when a symbol closes and is popped by the reader when it starts that symbol. Each
entry holds the carrier, the symbol index, the word count, the 12-bit cancel mask (cleared after a
length error), and the SRAM and address of the symbol's first word. The framing stops when the
writer needs an SRAM and none is free, or when a symbol would close into a full context FIFO.
``tone_in_ready`` falls once the two-entry skid buffer at the pins is full behind it.

The framing takes one step per word. A ``first`` while a symbol is open takes two steps, one that
closes the open symbol and one that opens the new one, so this error case alone has a one-cycle
bubble.

The chain rule is what sustains short symbols. With continuous input and output, the unread data
stay within the longest symbol plus two words, 602 words at most. Only the reader's current SRAM
can have been closed early, and the SRAMs after it up to the writer's are full, so 602 unread words
touch at most four SRAMs, and six leave margin for the cycle of delay in freeing. Take 100, 6, 6,
6 repeated. If each symbol took SRAMs of its own, the three short symbols would hold three SRAMs
while the 100-RB symbol was read from the other three. The next 100-RB symbol would then wait 148
cycles for a free SRAM, and the run would give 1,416 tones in 856 cycles, 1.65 tones a cycle. With
the chain rule the three short symbols share one SRAM with the start of the next long one, and
the run stays at 2.0.


Working register file
=====================

Each entry holds one RB (see `Number formats`_). Entry ``e`` serves RB ``n`` with ``e = n mod
RF_DEPTH``, where ``n`` counts all tone RBs since the core reset, across symbols. The loader can
therefore fill the next symbol's first RBs while the lanes finish the current one. ``RF_DEPTH`` is
a parameter legal from 8 to 24, and ``slic`` sets it to 24 (see `Depth and size`_). The entry
number is ``ENTRY_W = $clog2(RF_DEPTH)`` bits wide, and a depth that is not a power of two, such
as 24, needs counters that wrap explicitly.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - User
     - Fields
   * - write 0
     - ``chan_loader``
     - h0, h1 and flags
   * - write 1
     - ``scale_unit``
     - scale, and it sets the entry's ready bit
   * - read 0 and 1
     - combine of lanes 0 and 1
     - whole entry
   * - read 2 and 3
     - rebuild of lanes 0 and 1
     - whole entry

Write data are registered at the array and written one cycle later. A read compares its address
with both staged writes and returns the staged fields, so a read in cycle ``t`` sees a write
presented in cycle ``t-1``. The two write ports write different fields. Of the flags, only the
channel-valid bit is stored. Reads are combinational from a registered address and are captured
by the lane at the next advancing edge.

A ready bit for each entry sits beside the array. The scale write sets it, and the free of the
entry clears it. The free comes from lane 0 in the cycle of the advancing rebuild read of the
RB's last word, which is the sixth word or the symbol's last. In that cycle ``free_valid`` and
``free_entry`` are asserted, and ready clears at the edge that ends it. The loader writes an entry
only while fewer than ``RF_DEPTH`` entries are written and not freed, and it may present a new
write to a freed entry from the next cycle on. ``read_control`` issues the first word of RB ``n``
only when the entry's ready bit is set and fewer than ``RF_DEPTH`` RBs are issued and not yet
freed, so a stale ready bit of RB ``n - RF_DEPTH`` cannot be taken. The outcome wherever these
requests meet on one entry is listed in *Upwelling-SLIC interface*, section Shared resources.

The depth needed for throughput follows from how long an entry stays busy. The first word of an
RB is read at edge 0, its sixth at edge 5, and the rebuild read of the sixth comes in the cycle
that ends at edge 13, which frees the entry. The loader sees the room at edge 13, reads the
channel store at edge 14 and presents the write with ``sc_valid`` in the cycle after edge 15. The
scale unit sets the ready bit 13 edges later, at edge 28, so the next RB of that entry can be read
at edge 29 at the earliest. That RB is ``RF_DEPTH`` RBs later, and one RB comes every six cycles,
so ``6 * RF_DEPTH`` must be at least 29. Five entries would do, so every legal depth sustains two
tones a cycle.

The read path (address register, decode, a 24-to-1 multiplexer, the bypass select and the wire to
the lane register) must complete in one cycle and cannot be pipelined. The project's register-file
report times the read path from each port's address register and the bypass path from the register
file's staged writes, both on the routed block of route-5 with its extracted parasitics, in one
timer session for each corner, and every read and bypass path meets setup and hold at every corner.
Port 1, lane 1's combine read, is the worst at SS with +177.1 ps of setup slack, and it also has
the least hold slack, +50.4 ps on its bypass path at FF.

.. list-table:: Worst slack of the register-file read ports on route-5, mode func, ps
   :header-rows: 1
   :widths: 12 10 10 17 17 17 17

   * - Corner
     - Port
     - Lane
     - Read setup
     - Bypass setup
     - Read hold
     - Bypass hold
   * - SS
     - 0
     - 0
     - 190.4
     - 306.6
     - 185.4
     - 131.1
   * - SS
     - 1
     - 1
     - 177.1
     - 251.8
     - 182.7
     - 115.6
   * - SS
     - 2
     - 0
     - 231.7
     - 294.8
     - 216.5
     - 165.7
   * - SS
     - 3
     - 1
     - 230.0
     - 283.2
     - 181.1
     - 124.1
   * - TT
     - 0
     - 0
     - 420.3
     - 497.3
     - 123.2
     - 86.2
   * - TT
     - 1
     - 1
     - 398.7
     - 456.6
     - 121.4
     - 75.1
   * - TT
     - 2
     - 0
     - 448.5
     - 493.5
     - 150.7
     - 111.6
   * - TT
     - 3
     - 1
     - 446.8
     - 490.6
     - 121.4
     - 80.1
   * - FF
     - 0
     - 0
     - 544.8
     - 604.6
     - 88.4
     - 61.0
   * - FF
     - 1
     - 1
     - 523.4
     - 571.5
     - 84.9
     - 50.4
   * - FF
     - 2
     - 0
     - 567.1
     - 605.5
     - 110.9
     - 80.4
   * - FF
     - 3
     - 1
     - 564.9
     - 601.2
     - 86.8
     - 53.5

The same report splits the placed cells of route-5 by the register data inputs that each cell
feeds. The register file takes 1,061.0 um2, which is 0.41 of the 2,558.7 um2 of both lanes.

.. list-table:: Placed area of the register file and the lanes on route-5
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells
     - Area (um2)
   * - register file, storage and writes
     - 2,038
     - 633.2
   * - register file, read ports and bypass
     - 3,170
     - 427.8
   * - lane 0
     - 8,430
     - 1,277.9
   * - lane 1
     - 8,452
     - 1,280.8
   * - shared by several of these units
     - 194
     - 17.6
   * - feeding no register data input (clock tree, ties, port buffers)
     - 6,125
     - 527.1


Depth and size
--------------

The requirements planned about 50,000 placed cells with a 16-entry register file, and allowed a
depth of 8 to 24 once synthesis gave the area. We synthesized the whole top at five depths (the
depth sweep in the run records, section Register-file depth).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - ``RF_DEPTH``
     - 8
     - 12
     - 16
     - 20
     - 24
   * - Synthesized cells
     - 29,765
     - 30,647
     - 31,254
     - 32,015
     - 32,855
   * - Registers
     - 6,650
     - 6,938
     - 7,196
     - 7,484
     - 7,740

Each step of four entries adds about 800 cells, because the lanes, at about 8,000 cells each,
dominate the block and not the register file. The first placement at depth 16 (place-1) held
about 38,400 cells, so no depth in range comes near 50,000 placed cells. We took the largest
depth, 24, and corrected the planned size to about 33,000 synthesized and 40,000 placed cells.
The design was neither padded nor cut to reach the old figure. The synthesized netlist of
route-5 has 32,881 cells with 7,747 registers, and the routed block of route-5 has 42,247 placed
cells. The sign-off limits carry a ceiling of 100,000 cells.


Channel store and pairing
=========================

The channel store is a circular buffer of 128 RBs in the ``fakeram7_128x64`` SRAM. The stream
fills it through a two-entry skid buffer. Because the channel word is full, the ``first`` and
``last`` markers of each RB are kept in flip-flops beside the store, and the carrier and symbol
tags of up to eight channel symbols in a tag queue. The store always writes from the head of the
skid buffer. No word is written while the store holds 128 RBs or the tag queue holds eight
channel symbols. A full tag queue holds back every channel word, not only a ``first``, so that a
word's own marker stays out of the write enable. ``chan_in_ready`` falls once the skid buffer is
full behind a held word. The store has one port, and the loader gets it first. When the loader
reads, a waiting stream word stays in the skid buffer for that cycle, and ``chan_in_ready`` may
fall for a cycle.

The ingress also bounds how far the channel stream runs ahead. It keeps the tags of the newest
tone ``first`` since the core reset, from the head of the tone skid buffer (``head_waits``,
``head_tags``) or, failing that, from ``ld_open`` (see below), and a channel ``first`` is written only
while its tags are at most ``LEAD`` = 16 steps newer than those, modulo 64, or at most ``REACH`` = 35
steps older. Leads of 17 to 28 steps are held. The check is registered, so each ``first`` spends
one cycle in the head of the skid buffer before it can be written, and a newer tone ``first`` only
shortens the lead. Until there is a tone ``first`` after power-up or a core reset, the skid buffer's
ready register stays low, so that a channel source cannot move on across core resets while the tone
source stands still. With an empty store, a ``first`` that its check has held back is also loaded
into the head registers, marked held. A ``first`` is not shown before its check. The loader may end
a tone symbol against it as against a newer head, waits at RB 0 while its tags are equal, and never
pops or reads it. Without this a tone symbol whose channel symbol was lost could wait for good, with
the tone buffer full and the channel stream held back. Since the bound holds back only a ``first``
more than 16 steps newer than the newest tone ``first``, a held head is newer than every tone symbol
that the loader can be working on.

The tone ingress bounds the other direction. It keeps the tags of the newest channel ``first`` that
the channel skid buffer has taken, and a tone ``first`` opens its symbol only while its tags are at
most ``LEAD`` = 16 steps newer, modulo 64, or at most ``REACH`` = 28 steps older, or at most ``WRAP_LEAD`` = 24
steps newer when its symbol number is below the reference's, or at most ``WAIT_LEAD`` = 28 steps
newer while the channel skid buffer holds a ``first`` or the tag queue holds one that the loader
cannot take in the same cycle (two or more, or one behind the head of the store). The waiting
allowance lets the loader have a tone symbol against which it can discard older channel symbols that
fill the store, as after lost tone symbols with 100-RB channel symbols. The tone bound holds leads up
to 35 steps, so that the next symbol after one let in at 28 steps is held too, and the channel bound
holds leads of 17 to 28 steps, so for the same two ``first`` words at most one of them holds, and the
two bounds never hold each other.

Until the channel skid buffer takes a ``first``, the tone ingress also holds the tone stream to
``FIRST_LEAD`` = 12 steps past an anchor, the first tone symbol opened after power-up or after a core
reset. A core reset moves the anchor only if a channel ``first`` has been taken since it was set, so
core resets with no channel symbol between them cannot move the tone stream on.
The checks are registered with the head's framing flags. They are formed for both skid slots and
for the pins, against the reference that the registers will hold, and the next head picks one, so a
``first`` that is let in opens without a lost cycle and the throughput stays at one word a cycle.
Every term still holds in the cycle after it is formed, except that a channel ``first`` lifts the
anchor a cycle late, which can let in one more symbol within the anchor's 12 steps.

The tone bound's reference and the anchor are kept across core resets and are cleared by
``power_reset``, which is ``core_reset`` while ``presetn``, through a synchroniser of its own in
``clk``, is low as well. A core reset also keeps the tone ``first`` at the head of the skid buffer
with the word behind it, or a ``first`` behind a head that is not one, moved to the head, and clears
the skid slots' cancel masks. The tone source therefore never gets past a ``first`` that the bound
holds back, and no number of core resets widens the distance between the streams.

Sources that restart their numbering at a core reset would leave the kept reference to judge
symbols of the new numbering, which can hold the tone stream for good. The tone ingress therefore
keeps the tags of the newest tone ``first`` taken at the pins as well, and after a core reset at
which no tone ``first`` is kept, compares the first tone ``first`` that the pins take with them. A
source that goes on with its numbering lowers the symbol number only at a wrap, and then sends it at
most ``RESUME_LEAD`` = 12 steps later, which is the next symbol of any carrier. A lower symbol number
further on means a restart. The
reference is then dropped and the anchor set to that ``first``, as after power-up. The head's check
counts the restart from the next cycle, which keeps the tone pins out of the check's timing, so that
``first`` waits one cycle longer at the head. The channel input takes no
``first`` before this one reaches the head of the tone skid buffer, so no channel ``first`` of the
old numbering comes between. A restart 0 to 12 steps after the last ``first`` reads as a source that
goes on, and a kept ``first`` belongs to the old numbering, so in both cases the kept reference
still judges the stream. A source that goes on with a higher symbol number is never taken for a
restart, however many symbols it has lost at the reset (*Upwelling-SLIC interface*, section
Pairing).

The sizes follow
from the estimator's rule and the tag order in *Upwelling-SLIC interface*, sections Flow between the
streams and Pairing. 16 steps let in the tones of symbol ``n+1`` once channel symbol ``n-3`` has been
taken, which leaves room for two lost channel symbols of one carrier, 24 do the same across the 8
extra steps of a wrap of a source that numbers 0 to 13, and 12 do the same from the anchor. A held
``first`` is at most one symbol beyond its limit, at most 32 steps newer for the tone stream and 28
for the channel stream, and a stream that keeps its numbering is never more than 28 steps behind the
other's reference, so every lead that the flow allows reads right in both checks. The loader then compares tags at most 28 steps
apart after any number of core resets, within the 31 steps that its order resolves.

The tone ingress tells the loader about each symbol with three registered one-cycle pulses:
``ld_open`` with the symbol's carrier and symbol index, ``ld_rb_done`` when RB ``k`` of the open
symbol is complete and is not its last RB, and ``ld_close`` when the symbol closes with its last RB
complete. ``ld_rb_done`` for RB ``k`` follows the acceptance of word ``6k+6``. When one cycle
holds several events, the loader takes them in the order ``ld_rb_done``, ``ld_close``,
``ld_open``. For that reason the close of a one-word symbol is sent one cycle after its open. RB 99
is always completed by ``ld_close``, since words past 600 are dropped. The loader handles an RB
only once it knows whether the RB is its symbol's last, and it may lag the ingress by all the
symbols in the tone buffer while the register file is full. It therefore keeps these events as
symbol descriptors in a queue of nine, one deeper than the context FIFO, because the reader takes
a context when it starts a symbol, before the loader may be done with it.

For each tone RB the loader checks the channel RB at the head of the store by its markers and
tags, and either pairs it, discards channel RBs, or writes an invalid entry. The rules, including
the order of the tags that realigns the two streams after a reset, are given in
*Upwelling-SLIC interface*, section Pairing. The loader discards a channel RB by advancing the
head, one RB per cycle, without reading the SRAM. It reads the SRAM only for an RB that it
pairs. A pairing error sends ``pair_error_pulse`` to the status. When an RB's channel symbol ends
late (its ``last`` marker is clear at the tone symbol's last RB), the loader drops only that head
RB at once. The rest of that channel symbol is dropped without a further error while the next tone
symbol looks for its ``first``, which gives the same entries and status.

The loader writes one entry for each tone RB, partial and erroneous ones too, so all entries are
freed and the RB count stays in step. For a paired RB it writes h0 and h1 with channel valid set
and sends h0, h1 and the noise to the scale unit. For an unpaired RB it writes zeros for h0 and h1
with channel valid clear, and sends zero channel and zero noise to the scale unit, which then
writes the scale 4095 and sets ready.


Configuration
=============

Configuration holds, for each of the four carriers, an enable, the control-region length of 1 to 4
symbols, and a 12-bit RE mask for each of symbols 0 to 3, 204 bits in all. It exists in three
copies. The staging registers in the ``pclk`` domain are what APB writes change and reads return.
A commit copies them into the committed copy, also in the ``pclk`` domain, which changes only at a
commit or after ``presetn``. The active copy in the ``clk`` domain is what the tone ingress uses.

A commit raises a four-phase request into ``clk`` one ``pclk`` cycle after the committed copy is
written. The core copies the committed words into its active copy in a cycle in which the tone
ingress is at a symbol boundary, which is a cycle in which its framing logic has no symbol open,
and then raises the acknowledge. An idle ingress is at a boundary, so an idle core copies and
acknowledges at once, and a back-to-back stream has one boundary cycle between its symbols.
PENDING stays 1 until the handshake is idle again, with request and acknowledge both low.

Each symbol takes the configuration that was active before the edge that accepted its first word,
including a ``first`` accepted at the edge of a copy. Words can wait in the skid buffer, so the
framing may lag the port by a word or two. The ingress therefore looks the cancel mask up in the
cycle after the acceptance, from a copy of the active words that follows them one cycle late and
changes only after a boundary cycle.

A core reset sets a reload flag in ``clk`` that stays set until the committed words have been
copied again, and it returns the active copy to the defaults. The ``pclk`` side synchronises the
flag and asks for a send whenever it reads 1, the handshake is idle and no send is already
wanted, so a core reset of any width restores the committed configuration. The flag still reads 1
at the edge that raises the request, so a send is not asked for again there, and each reload
takes one round of the handshake. The core clears the flag at the edge of the copy, and one copy
serves a commit and a reload together.

An APB reset drops the request at its first reset edge. The committed copy returns to the
defaults one ``pclk`` cycle later, from a flip-flop that follows the synchronised reset, when the
core, which sees the request fall within three ``clk`` cycles, can no longer be copying. No
request is raised in that clearing cycle. After the reset ends, a new request sends the defaults.
Each reset alone returns the handshake to idle on its own side. The ``pclk`` side raises a new
request only after it has seen the acknowledge low, so a stale acknowledge is not taken for a new
one.

Status crosses the other way by a request and acknowledge handshake of its own. The ``pclk`` side
raises a request whenever the acknowledge is low. The core loads the sticky bits (the lanes' clip
flags ORed into one, and the egress's stall flag) and the symbol count into a hold register and
acknowledges, and the ``pclk`` side captures the hold register into the STATUS snapshot as it
drops the request. One round takes about six ``pclk`` cycles. The hold register and the handshake
flip-flops in ``clk`` take no core reset, so that a core reset cannot change the hold register
while ``pclk`` samples it. The snapshot keeps its value across an APB reset, which only pauses the
loop. After an APB reset the request stays low for one more ``pclk`` cycle, because an
acknowledge of a request that the reset cut short may still be in the synchroniser, and a new
request raised against it would sample the hold register while it is being loaded.

The delayed clear of the committed copy and the extra cycle of the status request both assume
that at least three ``clk`` cycles fit into one ``pclk`` cycle. That holds in ``func`` (1 ns
against 10 ns). In ``shift`` both clocks run at 10 ns, but shift mode does not run the function.

The timing of these handshakes as seen over APB, and the registers themselves, are specified in
*Upwelling-SLIC interface*, sections Registers and Resets.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - everything except the APB slave
   * - ``pclk``
     - 10 ns in both modes
     - APB slave, staging and committed configuration, STATUS snapshot

The two clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both clocks in both modes. Timing is closed at SS, 0.63 V and 100 C, and hold also at FF.

Both resets are active low and asynchronous at their pins. Each passes through a two-flop
``sync_cell`` in its own domain, which has no reset of its own. The logic then uses active-high
synchronous resets, ``core_reset = ~rst_n_sync`` in ``clk`` and ``apb_reset = ~presetn_sync`` in
``pclk``. ``presetn`` also has a synchroniser in ``clk``, and ``power_reset = core_reset &
~presetn_core_sync`` clears the few registers that a core reset alone keeps (see `Channel store and
pairing`_). No flip-flop in the design has an asynchronous reset. The control flip-flops are reset
synchronously, so a reset needs its clock running. The synchronisers, the status crossing (see
`Configuration`_) and the data registers that are always written before they are read, such as
the skid-buffer and FIFO entries and the channel markers, take no reset. ``tone_in_ready``,
``chan_in_ready`` and ``tone_out_valid`` are their registers ANDed with ``~core_reset``, so
they fall in the cycle in which ``core_reset`` rises, while the registers themselves are reset
one edge later. The windows in edges and what each reset alone does are given in
*Upwelling-SLIC interface*, section Resets.

Clock gates are the module ``clock_gate`` (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``), which wraps ``ICGx1_ASAP7_75t_L``. Its ``test_enable`` is tied to ``scan_en``
everywhere, so all gates are open in shift mode. Besides the pipeline stages, the register-file
entries and the configuration copies load through clock gates enabled by their writes or by the
reset.

The clock enters on the west edge. The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12``) with a skew bound of 40 ps, and its wires are estimated on M5, where it is routed. The
SRAM clock pins are taken off ``clk`` before the tree is built, because the tree builder would
otherwise give the seven macros a tree of their own and clock them well ahead of the registers.
Joining each pin to the leaf net of the nearest ungated register (route-1) clocked the SRAMs
about 500 ps after the registers that drive them. So after the tree is built, each SRAM clock pin
gets a ``BUFx8`` of its own beside it, and the seven buffers share one ``BUFx12`` driver
(``sram_clock_driver_0``). The driver stands beside the tree buffer of the ungated net that feeds
it, so that the long wire to the SRAMs hangs on the driver and not on the tree. Hung on the tree
one by one, those wires delayed the registers below their trunk net by 20 to 28 ps, and the
channel ingress's port registers lost their hold margin (see the run record *Hold at the ports
and the ECO stage*). The feeding net is chosen by trial among the ungated nets that arrive early
enough. A trial costs the SRAMs' mean arrival off its target, the registers' mean latency less
30 ps, plus twice the largest delay that the hookup adds at any register. The SRAMs are clocked a
little early on purpose, because their read data are the late side of their paths and their
inputs need hold margin. The constraints are then read again against the built tree, and timing
is repaired at the slow and fast corners together with a hold margin of 10 ps. After routing, an
ECO stage repairs the routed block again on its extraction, to 75 ps of setup and 13 ps of hold
margin at the slow and fast corners, and routes only the nets that it changed.

The registers on port paths must see the clock within 30 ps of its mean arrival, because the port
budgets count from that mean, and the clock-pin slew at the typical corner must stay at or below
60 ps. On route-5 the sign-off measured a skew of 18.5 ps at SS, port registers within 9.5 ps of
the mean, and 23.0 ps of clock slew at the typical corner. The mean latency at SS is 267.8 ps on
``clk`` and 118.2 ps on ``pclk`` (sign-off). The SRAM clock pins arrive at 234.1 ps on average,
33.7 ps ahead of the registers (the project's final report on route-5). The latencies at every
corner are given in *Upwelling-SLIC integration notes*, section Clocks.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 36 18 46

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - pin to ``clk``
     - ``sync_cell``
   * - ``presetn``
     - pin to ``pclk``, and pin to ``clk`` for ``power_reset``
     - ``sync_cell``
   * - configuration request, status request
     - ``pclk`` to ``clk``
     - ``sync_cell``
   * - configuration acknowledge, status acknowledge, reload flag
     - ``clk`` to ``pclk``
     - ``sync_cell``
   * - committed configuration, 204 bits
     - ``pclk`` to ``clk``
     - held stable by the request, bounded to 1 ns
   * - status hold register, 20 bits
     - ``clk`` to ``pclk``
     - held stable by the handshake, bounded to 1 ns

A data bus that crosses with a handshake is loaded no later than the signal that announces it.
The committed words are written one ``pclk`` cycle before the configuration request rises, and
the status hold register is loaded at the edge at which the status acknowledge rises. Each bus
stays stable until the handshake moves on. The receiver takes it only after the announcing signal
has passed its two-flop synchroniser, which is at least one receiver cycle later. The constraints
bound these data paths to one ``clk`` period, 1 ns, with no hold check, which is shorter than any
of these margins.


Cycle budget
------------

At SS the 1,000 ps cycle leaves about 820 ps for logic and wire between two flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - LVT flip-flop clock to output (about 65) and setup (about 20)
     - -85
   * - scan multiplexer at the flip-flop input
     - -18
   * - 5% OCV on the data path and the unshared clock path
     - about -45
   * - left for logic and wire
     - about 820

The ports have less. A tone input has 1,000 less 450 ps outside less 30 ps uncertainty, so 520 ps
from the pin to its register, and a channel input 470 ps. A ``tone_out`` output has 570 ps from
the clock to the pin, and ``tone_out_ready`` has 570 ps from the pin to the egress head, through
the pop logic. The SRAM read stage starts from 218 ps clock to data in the typical-only SRAM model,
240 ps with its 10% derate, which leaves about 650 ps for the six-to-one select and up to 150 um
of wire to the logic region. The APB ports have 4 ns outside of a 10 ns cycle.


Modes and scan
==============

The block has two modes. In ``func`` (``scan_en`` = 0) it runs as described here. In ``shift``
(``scan_en`` = 1) the flip-flops form scan chains, the clock gates are open and both clocks
run at 10 ns.

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``pclk``
ones, so no chain mixes clocks. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0. Every flip-flop is swapped for its scan twin
after the floorplan, and the chains are stitched by location after global placement. The 7,747
flip-flops of the route-5 netlist form chains 0 to 6 of 1,044 ``clk`` flip-flops each and chain 7
of 439 ``pclk`` flip-flops, and the scan shift check passed through all eight of them.

Each chain takes one horizontal band of its flip-flops and runs east along the band's upper half
and back west along its lower half, so that both ends lie near the scan ports on the west edge.
A chain never ends on a synchroniser's first stage or a port register. The stitch runs from each
flip-flop's inverted output to the next scan input, so a chain of odd length inverts. Chain 7
inverts and chains 0 to 6 do not. Each chain ends in a ``BUFx2`` of its own at its last flip-flop,
which drives the ``scan_out`` port. The flow buffers the ports while ``scan_out`` is still tied
low, so without this buffer a port would meet a flip-flop output directly (route-2).
``scan_en`` gets a buffer tree of its own, built by repair.

The scan ports have 40% of their chain's clock period outside, which is 4 ns in shift mode and
400 ps for chains 0 to 6 in ``func``, because the last flip-flop of a chain drives its
``scan_out`` in functional mode too. The SRAMs are not on the chains, and their contents are lost
during a shift, so both resets must be applied before the block returns to ``func``.


Floorplan
=========

The die is a rectangle twice as wide as it is high, and the core is placed inside it at a margin
of 2.16 um (eight rows of 0.27 um, or 40 sites) on each side, so its corner lies on the row and
site grid. The die, not the core, is fixed at 2:1. Standard cells and macros start at 54% of the
core area.

The outline was derived from the cell area of a synthesized netlist and then frozen. The
macros take 8,788 um2, that is six tone SRAMs of 16.72 x 84.00 um (8,427 um2) and the channel
store of 16.72 x 21.60 um (361 um2). The cells of the synthesized netlist of route-3 cover
5,112 um2 by their footprints, so at 54% the core needs (5,112 + 8,788) / 0.54 = 25,740 um2. A
die of height ``H`` and width ``2H`` with the margins gives a core of
``(2H - 4.32) x (H - 4.32)``, which yields ``H`` = 116.69 um. Rounding the core height to whole
row pairs of 0.54 um gives the outline below, with a starting utilization of 54.05%. The netlist
that route-5 was built from starts at 54.09% in that outline (floorplan check).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Die
     - Core
   * - width x height (um)
     - 233.28 x 116.64
     - 228.96 x 112.32
   * - area (um2)
     - 27,210
     - 25,717
   * - rows
     -
     - 416

Any netlist from about 5,030 to 5,150 um2 of cells gives this same outline. Before the depth was
chosen the outline followed the 16-entry netlists (231.12 x 115.56 um on place-7). Since the first
synthesis at ``RF_DEPTH`` = 24 every netlist has stayed in that range, and this outline is the
one frozen with the RTL. The floorplan script now holds the outline fixed, so a later netlist
changes the starting utilization instead, and the floorplan check in CI holds that to 54% within
half a point.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place
     - Contents
   * - SRAM row
     - east 136.32 um, flush with the south and east core edges, 84 um high
     - ``u_tone_0`` to ``u_tone_5`` from west to east, as three facing pairs. The west SRAM of a
       pair is R180 with its pins east, the east one is MX with its pins west, and both have
       their read data at the top. The 12.0 um channel between them carries the pins of both
       macros and their hold buffers, under a soft blockage so that only those cells go there,
       with a tap in each row segment. Pairs abut back to back, with a placement blockage over any
       gap.
   * - channel store
     - south edge, against the west end of the SRAM row, R0
     - ``u_chan_store``, pins facing west into the logic region
   * - logic region
     - west 92.64 um, full height
     - lanes, register file, loader and scale unit beside the channel store, APB slave beside
       the west pins, egress towards the north-west corner
   * - north strip
     - 136.32 x 28.32 um above the SRAM row
     - tone input registers, write-data distribution into the three channels, read-data
       collection towards the logic region

Rows stop 1.0 um short of every macro, a halo that keeps cells clear of the macro edges. A pair
with its channel is 16.72 + 12 + 16.72 = 45.44 um wide, so the row is 136.32 um and leaves
92.64 um for the logic region. The channel width comes from the pins. Each macro uses 203 signal
pins (96 write data, 96 read data, 8 address, chip enable, write enable and clock) on M4 along its
facing edge, and its 32 unused write-data bits are tied to zero. About 406 signals of a pair run
north through the channel. M3 and M5 give 583 vertical tracks across 12 um, before M7 and the
routes over the macros on M5 to M7, which the macros do not block. The channel rows are narrower
than the 14 um at which stock tap insertion stops, so the floorplan script gives every row segment
that has no tap one at its west end.

Nearly all of the standard-cell area lands in the logic region and the north strip. The placer
runs at a target density of 0.50, because at 0.62 it packed the logic into clusters with empty
bands between them (place-3). On route-5 after placement the logic region is 42.8% full and the
north strip 41.7%, and in the three channels the cells other than taps take 0.5 to 1.2% of the
area (floorplan check and placement figures).

The north edge carries the three streams. From west to east come ``tone_out_*``, ``chan_in_*`` and
``tone_in_*``, each group in the port order of *Upwelling-SLIC interface*, with buses in ascending
bit order. The 286 north pins are spread evenly over the width of the core, at about 0.80 um
pitch on M5. The 106 ``tone_out`` pins lie over the logic region, the 74 channel pins over the
west end of the SRAM row and the 106 tone input pins over the rest of it. Tones thus enter at the
north-east, go down into the SRAM channels, come back west into the lanes and leave at the
north-west. The west edge carries scan, APB, the clocks and the resets, 102 pins on M4 at about
1.10 um pitch, in the order of the pin-order file. Each pin sits on a routing track of its layer.
The pin-order file is written once and then treated as fixed.

Signals use M1 to M7 only, and M8 and M9 carry power.


Power grid
==========

The block has one supply pair, ``VDD`` and ``VSS``. Rails run on M1 and M2 along each cell row.
Vertical M5 straps cover the core, and horizontal M6, vertical M7, horizontal M8 and vertical M9
straps follow, so each layer from M5 up runs at right angles to the one below and is joined to it
by vias at the crossings. The M9 straps are the block's power pins. Each pattern of a VDD and a
VSS strap is centred on the core, so that both core edges lie within half a pitch of a strap.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 34

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - cell rails on each row
   * - M5
     - vertical
     - 0.216
     - 2.7
     - straps over the core, and straps of each SRAM's own
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and power pins

The SRAMs block M1 to M4 only. Each macro gets M5 straps of its own, laid from the macro's edge at
the same pitch, which cross its horizontal M4 supply pins and meet the core's M6 straps above. The
core's M5 straps stop 0.5 um short of the macros, because on the first synthesized floorplan core
straps that lay partly over a macro's edge got no vias there, in 109 places (place-4). The cut
pitches of the M6 to M7 and M8 to M9 via arrays (0.078 and 0.114 um) keep those arrays within the
kit's spacing rules. The straps take 16% of the M5 tracks, 11% of M6 and 20% of M7, and M8 and M9
carry nothing else.

The grid is denser than first planned. The plan had coarser pitches above M5 (M6 at 10.8 um, M7
to M9 at 21.6 um, and M5 straps of 0.12 um every 5.4 um). On the placed design of place-3, with
the timer's vectorless cell power of 58 mW and the macro figures below, that grid dropped 31 mV on
``VDD`` and 37 mV on ``VSS`` in an estimate fed at the M9 pins, more than twice the budget. Most of
the drop lay in the M5 straps and in the vias where each M5 strap meets M6. Halving the M6 and M7
pitches and doubling M8 and M9 brought it to about 20 mV, wider M5 straps at 2.7 um to under 9 mV,
and M7 at 5.4 um to 7.0 and 7.4 mV. The power-grid sizing record in the run records has the steps.

Static IR drop must stay within 2% of 0.63 V, 12.6 mV on each rail, at the SS corner, measured from
the M9 pins. The sign-off analysis takes the power of the sustained workload on the final netlist,
and it adds 6 mW to each tone SRAM and 2 mW to the channel store on top of their typical Liberty
power. On route-5 the block drew 71.6 mW, of which 57.8 mW in the SRAMs (19.8 mW from Liberty and
38 mW added), and the worst static drop was 3.68 mV (0.58%) on ``VSS`` and 3.07 mV (0.49%) on
``VDD``, both at the channel store. The drop in the modem's grid up to our M9 pins is outside this
budget (see *Upwelling-SLIC integration notes*, section Power grid connection).


Threshold voltages
==================

Synthesis maps to LVT, which is the flavour of the flip-flops, the clock tree and nearly all logic.
SLVT is used only by timing repair on critical paths and must stay at or below 35% of cells. On
route-5 it holds 1.3% of the cells (533 of 42,247, SLVT share check). The plan gave RVT to the APB
domain and other slow logic, but the layout flow loads LVT and SLVT only. With RVT loaded, the
repair that the flow runs at the floorplan moved 22,653 cells to RVT to save power, and the lanes'
rebuild adders then missed by 377 ps (place-1). Without RVT, repair can only make a cell faster. No
power recovery to RVT has been run.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - cycle at SS
     - 1,000 ps less 30 ps uncertainty, 5% OCV, flip-flop overhead and 18 ps for the scan
       multiplexer, about 820 ps of logic and wire
   * - placed timing at trial
     - worst slack no worse than -50 ps at SS
   * - latency, SRAM read to output
     - 12 cycles planned, 16 at most
   * - throughput
     - 2.0 tones per cycle on the traffic named in `Throughput`_
   * - cells
     - about 33,000 synthesized and 40,000 placed at ``RF_DEPTH`` = 24 (see `Depth and size`_),
       of which the register file is about 5,200 placed (1,464 storage flip-flops, four 64-bit
       24-to-1 multiplexers, bypass and write enables)
   * - SLVT
     - at most 35% of cells
   * - IR drop
     - 12.6 mV on each rail at SS
   * - clock
     - port registers within 30 ps of the mean arrival, clock-pin slew at most 60 ps at the
       typical corner

These limits are the specification's, and the sign-off configuration holds the locked ones.


1.2 GHz speed grade
===================

The modem's faster part needs the canceller at 1.2 GHz, and release 2.0 is the speed grade built
for it. It is release 1.2's design closed with ``clk`` at 833 ps at SS, 0.63 V and 100 C, in the
same outline with the same pins and a layout of its own. Releases 1.0, 1.1 and 1.2 stay as they
are.

The grade runs release 1.2's RTL, which is release 1.0's with the patches of releases 1.1 and 1.2,
and it has no RTL change of its own. Its function is that of release 1.2, STATUS with CLIP and
STALL included, bit-exact and cycle for cycle at the ports, and the same testbench and vectors
check it. Every cycle count in this specification therefore holds as written. The read-to-output
latency is 12 cycles, the ingress delay 3 cycles and the throughput 2.0 tones per cycle. No
register stage was added anywhere, neither in the scale unit nor in the lanes nor on a port path.
An entry's ready bit is set at the same edge as in release 1.2 when the channel arrives late (see
`Scale unit`_), and ready after reset and the first word after a core reset keep their edges at
the ports. Only the length of a cycle changes, so the 12 cycles from read to output take 10.0 ns.
The handshakes of `Configuration`_ need at least three ``clk`` cycles in a ``pclk`` cycle, and at
833 ps there are twelve.

Constraints
-----------

The grade has constraints of its own, ``grade/constraints/slic.sdc``. They are the constraints of
the 1.0 GHz part with ``clk`` at 833 ps in modes ``func`` and ``layout``, and with the crossing
and reset-pin bounds at one ``clk`` period, 833 ps. ``pclk`` stays at 10 ns, and mode ``shift``
runs every clock at 10 ns. The uncertainty (30 ps setup, 8 ps hold), the 5% OCV and the 10% SRAM
derate are unchanged.

The port budgets keep their absolute values (tone input 450 ps, channel input 500 ps, tone output
400 ps, APB 4 ns), because the neighbours are the same blocks. The stream ports thus lose the whole
167 ps of the shorter cycle. A tone input has 833 less 450 less 30 ps, which is 353 ps from the
pin to its register, a channel input 303 ps, and a ``tone_out`` output 403 ps from the clock to
the pin. Between two flip-flops the budget of `Cycle budget`_ leaves about 660 ps for logic and
wire at 833 ps.

The sign-off configuration is ``signoff/slic_1200mhz.toml``, with the locked limits
``signoff/slic_1200mhz.limits.toml``. These hold the clock at 0.833 ns, the static IR drop to 2%
and the die to 27,210 um2, and they scale the SRAM power with the clock (see below). The
configuration holds the grade's ports, pin shapes, pin order and outline to those of eco-2, and
sets a hold goal of +10 ps.

Layout
------

The grade is laid out from synthesis on, with the settings of ``grade/flow/config.mk``. Synthesis
at 833 ps gives 34,287 cells, 7,754 of them registers. The floorplan, the pins, the SRAM row, the
taps and the power grid are made by release 1.2's scripts, so the outline, every signal pin and
the M9 power pins are those of release 1.2. The netlist starts at 54.61% of the core in that
outline (floorplan check), against 54% for release 1.0's netlist. For the grade the floorplan
check reports this figure and does not hold it to 54%. Four layouts were built (run record
*Layout runs of the 1.2 GHz speed grade*), and the fourth, grade-4, is released. It differs from
the flow of the 1.0 GHz part in the following points.

- The 470 registers of the tone ingress, the channel ingress and the tone egress that lie within
  four cells of a north pin are set next to their pins before global placement and held there
  through it, then released for legalization (``grade/flow/port_registers.tcl``). On grade-1
  timing-driven placement pulled them towards the logic that they feed. The tone ingress's
  ``ready_q`` sat 232 um from ``tone_in_valid``, and a tone input path missed by 3.2 ps at
  placement. Registers moved to their pins only after global placement (grade-2) left the
  handshake logic behind and made the port paths worse. Held through global placement, they let
  the placer put that logic between pin and register.
- The clock tree is built with a skew bound of 20 ps instead of 40 ps. At 40 ps the worst register
  paths of grade-3, in the scale unit's squares and the lanes' rebuild multiply, lost 38 to 48 ps
  to skew between clock-gate branches of different depth. With the tighter bound the sign-off's
  worst setup slack at SS went from +26.4 to +33.0 ps.
- Repair takes SLVT on critical paths as on the 1.0 GHz part, and at 833 ps it takes more. SLVT
  holds 6.4% of the cells, against 1.2% on release 1.2 and the limit of 35%.
- The spare cells are placed in their 12 clusters before the clock tree
  (``grade/flow/cts_prepare.tcl`` and ``grade/flow/spares.tsv``), with the kinds and counts of
  release 1.1, 331 spares and 78 tie cells. The grade has used none of them.
- Repair on the routed block takes hold to a margin of 13 ps, as on route-5, and repairs setup
  only on the paths under 15 ps at SS, which leaves the sign-off's own extraction some room.

The worst setup paths of grade-4 start at operand bits of the scale unit's squares and of a lane's
LLR multiply, which fan out to their partial products (+33.0 and +39.0 ps at SS). They meet the
clock, so their registers were not duplicated and the RTL stays as it froze at grade-1.

The specification's SRAM power of 6 mW for each tone SRAM and 2 mW for the channel store (see
`Power grid`_) is given at 1.0 GHz and is almost all switching power. The grade's limits scale it
with the clock to 7.2 mW and 2.4 mW, 45.6 mW for the seven SRAMs, which the sign-off adds on top
of their typical Liberty power in the power check and in the IR analysis alike. This makes the IR
analysis harder than the specification's figures would, and like those figures it is an estimate.

Figures of the grade
--------------------

The figures of release 2.0 below come from the release 2.0 sign-off (``make signoff`` on grade-4
in a clean clone of the release commit ``55c5b49``), or from the project's check named beside them
on the same layout. Every check of that sign-off passed. Release 1.2's figures are those of its release run (`Measured figures`_).

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - Release 2.0
     - Release 1.2
     - Source on release 2.0
   * - ``clk`` period in ``func``
     - 833 ps
     - 1,000 ps
     - constraints
   * - latency, SRAM read to output, and throughput
     - 12 cycles, 2.0 tones per cycle
     - 12 cycles, 2.0 tones per cycle
     - ``test=workload``, in the sign-off
   * - setup slack in ``func`` at SS, TT, FF
     - +33.0, +130.8, +168.0 ps
     - +79.4, +239.3, +292.6 ps
     - sign-off
   * - hold slack at SS, TT, FF, both modes
     - +33.3, +20.9, +13.5 ps
     - +25.6, +17.5, +12.3 ps
     - sign-off
   * - clock skew at SS
     - 16.5 ps
     - 18.4 ps
     - sign-off
   * - power on the sustained workload at SS
     - 86.4 mW
     - 71.7 mW
     - sign-off, power check
   * - of which SRAMs, standard cells
     - 69.1 mW (45.6 mW added), 17.3 mW
     - 57.8 mW (38 mW added), 13.9 mW
     - sign-off, power check
   * - static IR drop at SS, fed at the M9 pins, ``VSS`` and ``VDD``
     - 4.39 mV (0.70%), 3.67 mV (0.58%)
     - 3.68 mV (0.58%), 3.07 mV (0.49%)
     - sign-off, IR check
   * - SLVT share
     - 6.4%
     - 1.2%
     - SLVT share check
   * - placed cells
     - 44,887
     - 42,867
     - sign-off
   * - starting utilization
     - 54.61%
     - 54.09%
     - floorplan check
   * - register-file read setup slack at SS, bypass hold slack at FF
     - +98.1 ps, +42.3 ps
     - +177.1 ps, +50.6 ps
     - register-file report

The worst drop on both rails lies at the channel store, as on release 1.2. The register-file read,
which cannot be pipelined, is worst on port 2 at SS, and its bypass on port 3 at FF.


Low-power 1.0 GHz part
======================

The modem's power budget for the canceller is cut, and release 1.3 is the low-power part built
for it. It is release 1.2's design at 1.0 GHz, in the same outline with the same pins and a layout
of its own, with the block's power on the sustained workload at most 60 mW at SS, 0.63 V and
100 C. Release 1.2 takes 71.67 mW there. Every other target of this specification holds
unchanged, and releases 1.0, 1.1, 1.2 and 2.0 stay as they are.

SRAM clock gates
----------------

Most of release 1.2's power that the design controls is at the SRAM clock pins. The kit's SRAM
views charge 1.345 pJ at each rising and each falling clock edge whatever ``ce_in`` is, which is
2.69 mW a macro at 1.0 GHz, and all seven clocks ran free. In release 1.3 each SRAM wrapper
(``tone_sram``, ``chan_store``) has a clock gate of its own, ``u_clock_gate``, enabled by the
macro's ``ce`` and with ``scan_en`` as its test enable like every other gate. A macro therefore
sees a clock edge only where it is read or written. ``ce_in`` stays on ``ce``, so each edge that
reaches a macro is an enabled one. The change is the patch ``lowpower/rtl/sram_clock_gates.patch``
on release 1.2's patched sources, and nothing changes at the ports: the locked bench and vectors
pass with the latency of 12 cycles, the ingress delay of 3 cycles and 2.0 tones per cycle.

A stopped SRAM clock leaves ``rd_out`` holding the last word read, where the SRAM model makes it
unknown after an edge with ``ce`` low. Both consumers of read data take them only in the cycle
after the read, so this changes nothing. The tone buffer's edge-1 capture is enabled by
``advance & read_valid_0`` and a read is issued only ahead of an advancing edge, and the channel
loader takes ``store_rdata`` into ``entry_word`` in the cycle after its paired read. Since the
model's guard no longer fires, ``make check-read-window`` gives it back on the free clock in a
check copy of the sources and runs every bench run and both four-state starts on it.

In shift mode the gates are open, and the SRAMs see every shift edge with whatever ``ce`` the
chains hold, as in release 1.2. In capture the gates follow ``ce``.

Constraints and layout
----------------------

Release 1.3 takes the constraints of the 1.0 GHz part unchanged. Its sign-off configuration is
``signoff/slic_1_3.toml`` with the locked limits ``signoff/slic_1_3.limits.toml``, which are the
1.0 GHz limits with the power goal of 60 mW. The configuration holds the ports, pin shapes, pin
order and outline to those of eco-2, and sets a hold goal of +10 ps.

The layout is built from synthesis on with the settings in ``lowpower/flow/``. Synthesis gives
33,120 cells, 7,754 of them registers and seven more clock gates than release 1.2. The floorplan,
pins, SRAM row, taps and power grid are made by release 1.2's scripts, and the netlist starts at
54.08% of the core in that outline (floorplan check). Placement, repair and routing follow the
1.0 GHz part's flow, with the clock tree bounded to 40 ps of skew, hold repaired to 10 ps after
the tree and to 13 ps on the routed block, and setup repaired on the routed block on paths under
75 ps. As on the speed grade, the 472 registers of the three stream units that lie within four
cells of a north pin are held next to their pins through global placement. Without that, the
first layout put the tone ingress's control inputs 60 to 110 um from their first cells, and the
hand-off model read hold at ``tone_in_symbol[1]`` 10.2 ps above the sign-off at FF (run record
*Layout runs of the low-power 1.0 GHz part*). The spare cells stand in release 1.1's 12 clusters with its kinds and counts
(``lowpower/flow/spares.tsv``), placed before the tree, and none is used.

The gated SRAM clocks are hooked up by ``lowpower/flow/cts_prepare.tcl`` and
``lowpower/flow/cts_repair.tcl``. Before the tree the seven gates' clock pins are taken off
``clk``, so that the tree builder neither balances the gates into the register tree nor gives the
macros a tree of their own. After the tree each gate is set beside its macro's clock pin, where it
drives the macro's own ``BUFx8``. A gate that drove the 25 fF pin and its wire itself would give
about 270 ps of transition at SS, over the macro's limit of 227 ps. The seven gates hang on one
trunk driven by a ``BUFx12``, whose source is the ungated tree net that brings the SRAMs' clock
arrival, gate and buffer included, closest to the registers' mean arrival less 30 ps. The SRAMs
are clocked a little early because their read data are the late side of their paths and their
inputs need hold. On the release's layout that source is ``clknet_1_0__f_clk``, one level below
the root, and the SRAMs arrive at 229.4 to 269.2 ps for a target of 255.8 ps at SS with placement
estimates.

Power
-----

The workload (nine symbols of 100 RBs) writes and reads 5,400 tone words each and 900 channel
words each, 12,600 enabled SRAM edges in 6,917 cycles (``make sram-enables``). At 2.69 pJ an
edge this gives 4.90 mW at the SRAM clock pins, against 18.83 mW with the clocks free. Two tone
SRAMs see no edge on this workload, because the writer takes the lowest-numbered free SRAM and
four are always enough. The first placement's power by item (``make placed-power``) confirmed
the SRAM figure exactly, and the routed block's power is the sign-off's. By item, at SS on the
workload:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (mW)
     - Release 1.2
     - Release 1.3, first placement
     - Release 1.3, lp-2
   * - SRAMs, specified power
     - 38.00
     - 38.00
     - 38.00
   * - SRAM clock pins
     - 18.83
     - 4.90
     - 4.90
   * - SRAM leakage and data pins
     - 0.95
     - 0.96
     - 0.95
   * - clock network
     - 2.61
     - 0.57
     - 2.73
   * - flip-flops
     - 5.52
     - 5.57
     - 5.45
   * - hold buffers
     - 0.69
     - none yet
     - 0.69
   * - other logic
     - 4.53
     - 4.69
     - 4.55
   * - standard-cell leakage
     - 0.55
     - 0.53
     - 0.58
   * - block
     - 71.67
     - 55.21
     - 57.85

The standard-cell classes hold no leakage here, which the last standard-cell row gives. The first
placement has ideal clocks and no hold buffers, so its clock network and hold rows are not
comparable. The clock network of lp-2 takes a little more than release 1.2's, because the seven
gates and the trunk toggle at every edge as the seven buffers' trunk did, and the gates add their
own clock pins. Leakage is 0.58 mW at SS, so no threshold voltage was changed for it.

Figures of the low-power part
-----------------------------

The figures of release 1.3 below come from the sign-off of lp-2, or from the project's check named
beside them on the same layout. Release 1.2's figures are those of its release run (`Measured
figures`_).

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - Release 1.3
     - Release 1.2
     - Source on release 1.3
   * - power on the sustained workload at SS, TT, FF
     - 57.85, 60.24, 65.36 mW
     - 71.67, 74.07, 79.14 mW
     - sign-off (SS), final report
   * - setup slack in ``func`` at SS, TT, FF
     - +80.7, +249.3, +295.2 ps
     - +79.4, +239.3, +292.6 ps
     - sign-off
   * - hold slack at SS, TT, FF, both modes
     - +33.3, +21.4, +13.8 ps
     - +25.6, +17.5, +12.3 ps
     - sign-off
   * - setup slack of the SRAM clock-gate enables at SS
     - +175.7 ps
     - no gates
     - path classes
   * - SRAM clock pins against the registers' mean arrival at SS
     - 26 to 58 ps early
     - about 30 ps early by design
     - SRAM clock report
   * - static IR drop at SS, worst rail
     - 2.18 mV (0.35%)
     - 3.68 mV (0.58%)
     - sign-off, IR check
   * - SLVT share
     - 1.8%
     - 1.2%
     - SLVT share check
   * - placed cells
     - 43,178
     - 42,867
     - sign-off
   * - starting utilization
     - 54.08%
     - 54.09%
     - floorplan check

The SRAM clock-gate enables keep less setup slack than the plan's 220 ps, because the gates take
their clock from the shared trunk ahead of the registers that launch ``ce``. Hold at the enables is
easy for the same reason.


Compact part
============

The modem's next floorplan gives the canceller less room, and release 3.0 is the compact part built
for it: release 1.3's function and power (CLIP, STALL, each SRAM clock gated by its enable),
bit-exact and cycle for cycle at the ports, closed at 1.0 GHz at SS, 0.63 V and 100 C, with at most
60 mW on the sustained workload at SS, in a die of at most 23,300 um2 that is still twice as wide
as it is high. The pins keep their names, order, edges, layers and tracks' layers; only their
positions along each edge change. Every other target of this specification holds unchanged. The
compact part is a new footprint, not a drop-in replacement for releases 1.0 to 2.0, and releases
1.0, 1.1, 1.2, 2.0 and 1.3 stay as they are.

Compact outline
---------------

A die of height ``H`` and width ``2H`` with the margins of 2.16 um has a core of
``(2H - 4.32) x (H - 4.32)``, and the core height is held to whole row pairs of 0.54 um. 191 pairs
give a core of 210.60 x 103.14 um (382 rows) and a die of 214.92 x 107.46 um, 23,095 um2. It is the
largest such outline under the limit, since 192 pairs give 216.00 x 108.00 um, 23,328 um2. The
synthesized netlist (release 1.3's, 5,120.7 um2 of cells) and the macros' 8,788 um2 start at 64.0%
of the core, which the floorplan check reports (``make check-floorplan RELEASE=3.0``), against 54%
in release 1.3's outline. The outline is fixed in ``compact/flow/outline.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Die
     - Core
   * - width x height (um)
     - 214.92 x 107.46
     - 210.60 x 103.14
   * - area (um2)
     - 23,095
     - 21,721
   * - rows
     -
     - 382

Compact floorplan
-----------------

The floorplan keeps the data flow of section `Floorplan`_: tones enter at the north-east, go down
into the SRAM channels, come back west into the lanes and leave at the north-west, and channel
words enter north of the channel store. What differs is the channels' width and the store's place,
chosen on four candidates, each taken through placement, the clock tree and global route (run
record *Floorplan candidates of the compact part*).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place
     - Contents
   * - SRAM row
     - east 130.32 um, flush with the south and east core edges, 84 um high
     - ``u_tone_0`` to ``u_tone_5`` as three facing pairs, oriented as in release 1.3 (west
       macro R180, east macro MX, read data at the top), with 10.0 um channels under soft
       blockages
   * - channel store
     - against the west end of the row, its top at the row's top (65.72 to 82.44 um, 64.56 to
       86.16 um), R0
     - ``u_chan_store``, pins facing west, beside the first channel-input pins
   * - logic region
     - west 80.28 um, full height, less the store (7,919 um2)
     - lanes, register file, loader, scale unit and capture in its south half, APB slave beside
       the west pins, egress towards the north-west corner
   * - north strip
     - 130.32 x 19.12 um above the SRAM row (18.1 um inside the row's halo)
     - tone input registers, write data into the three channels, read data back west

A pair with its channel is 16.72 + 10 + 16.72 = 43.44 um wide, so the row is 130.32 um and leaves
80.28 um for the logic region. A 10 um channel gives 486 tracks on M3 and M5 for the 406 signals of
a pair, before the routes over the macros on M5 to M7; at 12 um (cp-a) the logic region was 74.28
um wide and global route left overflow at the mouth of channel 0, and at 9 um (cp-d) 437 tracks are
left before the grid's M5 straps. With the store on the south edge (cp-b) three gcell edges stayed
over capacity in the north strip; with the store at the row's top it left none (cp-c).

The placer's target density follows from the usable rows (design review, CP-1). The rows outside
the macros, their 1 um halos and the soft-blocked channels come to 10,180 um2 in this floorplan,
taps included, and the placed cells with their scan flops to 5,868 um2, or 0.58 of them on average.
The target density is 0.64, which leaves the placer room above the average without the clusters
and empty bands that a high target gave on route-5's first placements (place-3). On the release's
layout after placement the logic region is 56.4% full, the north strip 57.3%, and the channels 3.1,
3.2 and 2.9% besides taps (placement figures, the specification's definitions). No padding was
needed: no report asked for it.

The pins are those of section `Floorplan`_, spread evenly over the new core: the 286 north pins at
0.736 um on M5 and the 102 west pins at 1.011 um on M4, each on a track of its layer, in the order
of the pin-order file. The ``tone_out`` pins lie over the logic region (2.2 to 80.2 um), the
channel pins over the row's west end (80.2 to 134.7 um), and the tone input pins over the rest. The stream port registers are held
at their pins through global placement as in releases 2.0 and 1.3.

The power grid is the pattern of section `Power grid`_, each layer centred on the new core, so
that both core edges lie within half a pitch of a strap; the M9 straps keep their width of 1.6 um,
their pitch of 10.8 um and their layer, and there are 20 of each supply instead of 21.

Clock tree, hold and spares
---------------------------

The gated SRAM clock hookup is release 1.3's (section *Constraints and layout* of the low-power
part), in ``compact/flow/cts_prepare.tcl`` and ``compact/flow/cts_repair.tcl``: each gate beside its
macro driving the macro's own ``BUFx8``, the seven gates on one ``BUFx12`` trunk whose tree net is
chosen with the gate's and buffer's delay against the SRAM target. ``make sram-clocks`` reports the
transition at the seven SRAM clock pins and their insertion delay and skew to the registers at SS,
TT and FF. Hold is repaired to 10 ps after the tree and to 13 ps on the routed block, and setup on
the routed block on paths under 75 ps, as in release 1.3. Hold buffers are counted by class (scan,
SRAM inputs, ports, other) in the floorplan record.

Release 1.1's spare table holds absolute centres from route-5, three of which fall outside the
compact logic region or die (design review, CP-2). The compact part has its own table,
``compact/flow/spares.tsv``, with release 1.1's 12 clusters, kinds, masters and counts, and centres
taken from its own placement: each cluster's centre is the mean place of its unit's cells, the
lanes' meeting point the mid-point of both lanes, moved off the macros, their halos and the SRAM
row (``make compact-spare-table``, ``scripts/spare_centres.py``). ``make check-spares
RELEASE=3.0`` holds the routed block to the table and the table to release 1.1's kinds and counts.

Compact abstract
----------------

The compact abstract keeps release 1.3's 388 signal pins in name, direction, use, edge, layer and
order along each edge, and the M9 straps of ``VDD`` and ``VSS`` in width, pitch and layer. Its
size, pin positions and strap count differ. ``make check-abstract RELEASE=3.0`` compares it with
release 1.3's abstract on exactly those items and reports the size and every pin's shift; it fails
on the planted fault ``abstract_pins_swapped``.

Compact sign-off
----------------

The compact part's sign-off configuration is ``signoff/slic_compact.toml`` with the locked limits
``signoff/slic_compact.limits.toml``, release 1.3's limits with the die area at most 23,300 um2.
It has no frozen comparison, since the outline changes; the function is held by the locked bench
at RTL and on the synthesized and routed netlists, and by the equivalence of the routed netlist
with the RTL. It sets a hold goal of +10 ps.

Figures of the compact part
---------------------------

The figures of release 3.0 below come from the sign-off of cp-c in the release run, or from the
project's check named beside them on the same layout; release 1.3's are those of its release run.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - Release 3.0
     - Release 1.3
     - Source on release 3.0
   * - die area
     - 23,095 um2 (limit 23,300)
     - 27,210 um2
     - sign-off
   * - power on the sustained workload at SS, TT, FF
     - 57.86, 60.19, 65.27 mW
     - 57.85, 60.24, 65.36 mW
     - sign-off (SS), final report
   * - setup slack in ``func`` at SS, TT, FF
     - +75.4, +242.5, +307.3 ps
     - +80.7, +249.3, +295.2 ps
     - sign-off
   * - hold slack at SS, TT, FF, both modes
     - +33.1, +20.7, +13.2 ps
     - +33.3, +21.4, +13.8 ps
     - sign-off
   * - static IR drop at SS, worst rail
     - 2.05 mV (0.32%)
     - 2.18 mV (0.35%)
     - sign-off, IR check
   * - SLVT share
     - 3.6%
     - 1.8%
     - SLVT share check
   * - placed cells, utilization
     - 43,134, 71.0%
     - 43,178, 60.2%
     - sign-off
   * - starting utilization
     - 64.03%
     - 54.08%
     - floorplan check
   * - worst register-file bypass hold
     - +22.2 ps at FF
     - +43.7 ps at FF
     - register-file report


Hold and clock recovery
=======================

Release 3.1 is the compact part with its hold buffers and clock tree recovered, a drop-in
replacement for release 3.0 in the modem's compact floorplan: the same function, sources,
constraints, bench and budgets, the same die, pins and M9 power pins, and at most 6,350 um2 of
standard cells against release 3.0's 6,539.6 um2. Release 3.0 carried 6,985 hold buffers, 4,677 of
them on scan paths. Its chains were stitched by place after global placement, before the clock
tree, so neighbours in a chain hung on different clock leaves and gates, and the 5% derate of the
clock levels that the two ends of a hop do not share was paid in buffers: a hop on one leaf
carried 0.01 buffers, one across three to five unshared levels 1.15, while the two ends' arrivals
mostly lay within 2 ps (run record *Scan hops and hold buffers of the compact part*; design review,
HR-1).

Chains on the clock tree
------------------------

After the clock tree and before hold repair, ``recovery/flow/scan_order.tcl`` reads the stitched
chains from the scan ports and connects the scan inputs again; no cell moves. Chains 0 to 6 share
the ``clk`` flip-flops in seven bands of equal length from the south, cut on the leaves' centres
(1,044 or 1,045 each), and chain 7 keeps the 441 ``pclk`` flip-flops. In each band the chain runs
east through the upper half and back west through the lower half. From its last flip-flop it goes
to the nearest leaf ahead of it, takes that leaf's gate's other leaves in the half by nearest
neighbour (a gate's leaves more than 30 um apart along the band count as two places), and each
leaf's flip-flops by nearest neighbour; a tie within a micron goes to the earlier clock arrival.
No chain ends on a synchronizer's first stage or a port register, each keeps its own scan-out
buffer, and a chain inverts when it has an odd number of flip-flops.

Clock tree
----------

The tree builder gave the committed-configuration gate of ``pclk`` (an ``ICGx2`` with 204
flip-flops) a ``BUFx12`` of its own above its leaf buffers, a level that no other ``pclk`` gate
has, and those flip-flops arrived 10 to 20 ps after the rest at SS. ``recovery/flow/pclk_tree.tcl``
takes such a buffer out and lets the gate drive its leaves from the buffer's place, and then gives
each ``pclk`` gate the size and threshold voltage that leave its flip-flops the least spread. The
seven SRAM clock pins keep release 1.3's gated hookup; the driver's size is chosen with its net,
against the registers' mean less 30 ps, moved 10.3 ps later on the estimate for its bias on the
trunk (release 3.0's routed block).

Repair
------

From the clock tree on, repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the
tree's don't-use pattern ``*xp*`` kept out with the weak logic cells; the list of release 3.1 bars
those by their prefixes. Hold is repaired to 10 ps after the tree and after global route, as
before, and to 11 ps on the routed block, where release 3.0 took 13 ps: its sign-off read the
worst hold 0.2 ps below the stage's own figure. Setup is repaired on the routed block on the paths
under 75 ps at SS, as in release 3.0.

Targets of release 3.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.1, at most or at least
   * - standard-cell area (sign-off)
     - 6,539.6 um2
     - 6,350 um2 (locked goal)
   * - hold buffers on scan paths, in all (``scripts/hold_classes.py``)
     - 4,677, 6,985
     - 1,170, 3,500
   * - ``pclk`` flip-flops' arrival spread at SS
     - 22 ps
     - 10 ps
   * - SRAM clock pins' mean ahead of the registers' mean at SS
     - 47.3 ps (aim 30)
     - within 10 ps of the aim
   * - hand-off timing model against the sign-off at setup
     - 19.8 ps below
     - 15 ps
   * - power at SS
     - 57.86 mW
     - 57.86 mW

Every other target holds as for release 3.0: hold at least +10 ps at SS, TT and FF in both modes,
setup met at every corner, SLVT at most 35%, static IR drop within 2%. The sign-off configuration
``signoff/slic_3_1.toml`` includes the locked ``signoff/slic_3_1.limits.toml`` (release 3.0's limits
with the standard-cell area goal), holds the ports, pin shapes, pin order and outline to release
3.0's routed block, and sets a hold goal of +10 ps.

Measured on rc-7, the release's layout, in its sign-off from a clean clone of ``310dc04``: 6,282.1
um2 of standard cells, 2,829 hold buffers of which 572 on scan paths (``scripts/hold_classes.py``),
the ``pclk`` flip-flops spread over 8.4 ps at SS, the SRAM clock pins' mean 27.2 ps ahead of the
registers' at SS, the hand-off model within 10.4 ps of the sign-off, 57.36 mW at SS, setup +82.0 ps
at SS and hold +12.9 ps at FF (run record *Release 3.1*).


Measured figures
================

Release 1.2 is eco-2, the routed layout of release 1.1 (eco-1) with one change made in metal
alone from eco-1's spare cells. It adds the STALL status bit and adds, removes, resizes or moves no
cell, fill or tap. The release 1.2 run (``make signoff`` on eco-2 in a clean clone) ends in
``SIGNOFF PASS``, and every one of the project's own checks passes. The sign-off timed eco-2 with
extracted parasitics, one corner at a time, and 5% OCV. The figures below come from that run, from
its sign-off wherever it recorded them and from the project's own checks on the same layout
otherwise, and each names the check that made it. Release 1.1's figures, from eco-1's own release
run and checks, stand beside them for comparison.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - Release 1.2
     - Release 1.1 (eco-1)
     - Source on release 1.2
   * - synthesized cells, registers
     - 33,155, 7,754
     - 32,969, 7,751
     - sign-off (synthesis of the release 1.2 RTL)
   * - cells added, removed, resized, moved by the change
     - 0, 0, 0, 0
     - 620, 0, 0, 0
     - sign-off, frozen check
   * - spare cells wired by the change
     - 11
     - -
     - spare check
   * - nets routed again
     - 37
     - 547
     - sign-off, frozen check
   * - placed cells, cell area
     - 42,867, 6,549 um2
     - 42,867, 6,549 um2
     - sign-off
   * - macro area
     - 8,788 um2
     - 8,788 um2
     - the macros' footprints
   * - die, core
     - 233.28 x 116.64 um, 228.96 x 112.32 um
     - the same
     - sign-off
   * - starting utilization
     - 54.09%
     - 54.09%
     - floorplan check of release 1.0
   * - utilization after routing
     - 60.0%
     - 60.0%
     - sign-off
   * - setup slack in ``func`` at SS, TT, FF
     - +79.4, +239.3, +292.6 ps
     - +79.4, +238.6, +292.4 ps
     - sign-off
   * - setup slack in ``shift`` at SS, TT, FF
     - +839.4, +892.2, +920.7 ps (note 1)
     - +841.0, +893.6, +921.7 ps
     - sign-off
   * - hold slack at SS, TT, FF, both modes
     - +25.6, +17.5, +12.3 ps (note 2)
     - +26.2, +16.9, +13.4 ps
     - sign-off
   * - total negative slack
     - 0
     - 0
     - sign-off
   * - clock skew at SS, port registers off the mean at SS
     - 18.4 ps, 9.5 ps
     - 18.4 ps, 9.5 ps
     - sign-off
   * - clock slew at the typical corner
     - 30.4 ps (note 3)
     - 28.6 ps
     - sign-off
   * - mean clock latency at SS, ``clk`` and ``pclk``
     - 267.9 ps, 118.4 ps
     - 267.9 ps, 118.2 ps
     - sign-off
   * - power on the sustained workload at SS
     - 71.7 mW
     - 71.7 mW
     - sign-off, power check
   * - of which SRAMs, standard cells
     - 57.8 mW (19.8 mW from Liberty, 38 mW added), 13.9 mW
     - the same
     - sign-off, power check
   * - power on the sustained workload at TT, FF
     - 74.1 mW, 79.1 mW
     - 74.1 mW, 79.1 mW
     - final report
   * - static IR drop at SS, fed at the M9 pins, ``VSS`` and ``VDD``
     - 3.68 mV (0.58%), 3.07 mV (0.49%)
     - 3.68 mV (0.58%), 3.07 mV (0.49%)
     - sign-off, IR check
   * - SLVT share
     - 1.2%
     - 1.2%
     - SLVT share check
   * - register-file read and bypass setup slack at SS
     - +177.1 ps, +251.8 ps
     - +177.1 ps, +251.8 ps
     - register-file report
   * - register-file read and bypass hold slack at FF
     - +84.9 ps, +50.6 ps
     - +84.9 ps, +50.6 ps
     - register-file report
   * - register-file area against both lanes
     - 1,061 um2 against 2,578 um2
     - 1,061 um2 against 2,578 um2
     - register-file report
   * - scan shift through all eight chains
     - passed
     - passed
     - scan shift check
   * - scan chain lengths
     - 4 x 1,044, 1 x 1,045 and 2 x 1,046 on ``clk``, 1 x 441 on ``pclk``
     - 4 x 1,044 and 3 x 1,045 on ``clk``, 1 x 440 on ``pclk``
     - scan shift check
   * - spare cells
     - 331 and 78 ties in 12 clusters, 11 wired as marked, 320 with inputs tied and outputs open
     - 331 and 78 ties, all with inputs tied and outputs open
     - spare check
   * - routed netlist against the synthesized netlist
     - all 141 outputs, 7,754 registers and 908 SRAM inputs proved equal
     - all 141 outputs, 7,751 registers and 908 SRAM inputs proved equal
     - sign-off
   * - routed netlist against the RTL
     - 141 outputs proved, 6,999 of 7,754 register next states proved, the rest equal in 64 random
       runs of 20,000 cycles
     - 141 outputs proved, 6,996 of 7,751 register next states proved, the rest equal in 64 random
       runs of 20,000 cycles
     - sign-off
   * - routed netlist against the RTL, project's equivalence job
     - equivalent, with the three used spare flops named as their registers
     - equivalent
     - ``make equivalence-final``
   * - testbench on the synthesized and the routed netlist
     - all twelve runs pass from four start states
     - all eleven runs pass from four start states
     - sign-off
   * - line and branch coverage, mutants caught
     - 100%, 99.8%, 29 of 30
     - 100%, 99.8%, 29 of 30
     - sign-off
   * - throughput, sustained workload
     - 2.0 tones per cycle
     - 2.0 tones per cycle
     - ``test=workload``, in the sign-off
   * - latency, SRAM read to output
     - 12 cycles
     - 12 cycles
     - ``test=workload``, in the sign-off
   * - length of the sustained run
     - 6,919 cycles
     - 6,919 cycles
     - ``test=workload``, in the sign-off
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - sign-off

Notes to the table:

#. The crossing bound from ``status_hold`` to ``status_snapshot`` sets the setup slack of mode
   ``shift``. It is timed with ``set_max_delay -ignore_clock_latency`` at 1 ns, and release 1.1's
   bit 18 and release 1.2's bit 19 each arrive through one inverter.
#. The worst hold path is new, from ``tone_out_ready`` into the stall flag at FF.
#. At the clock pin of the spare flop that holds ``status_hold[19]``.

The register-file report times the read path from each port's address register and the bypass path
from the register file's staged writes on the routed block of release 1.2, with the hand-off SPEF
of each corner, in one timer session for each corner. Every read and bypass path meets setup and
hold at every corner. Against route-5 (`Working register file`_) no setup figure moved by more than
0.1 ps, and the hold figures grew by up to 0.8 ps. Against release 1.1 only the read hold of port 1
at SS moved, by 0.1 ps. Port 1, lane 1's combine read, is still the
worst at SS with +177.1 ps of setup slack, and it has the least hold slack, +50.6 ps on its bypass
path at FF.

.. list-table:: Worst slack of the register-file read ports on release 1.2, mode func, ps
   :header-rows: 1
   :widths: 12 10 10 17 17 17 17

   * - Corner
     - Port
     - Lane
     - Read setup
     - Bypass setup
     - Read hold
     - Bypass hold
   * - SS
     - 0
     - 0
     - 190.4
     - 306.6
     - 185.4
     - 131.4
   * - SS
     - 1
     - 1
     - 177.1
     - 251.8
     - 182.8
     - 115.8
   * - SS
     - 2
     - 0
     - 231.7
     - 294.8
     - 216.6
     - 165.7
   * - SS
     - 3
     - 1
     - 230.0
     - 283.2
     - 181.9
     - 124.1
   * - TT
     - 0
     - 0
     - 420.3
     - 497.3
     - 123.3
     - 86.5
   * - TT
     - 1
     - 1
     - 398.7
     - 456.6
     - 121.4
     - 75.3
   * - TT
     - 2
     - 0
     - 448.4
     - 493.5
     - 150.8
     - 111.6
   * - TT
     - 3
     - 1
     - 446.8
     - 490.6
     - 121.7
     - 80.1
   * - FF
     - 0
     - 0
     - 544.7
     - 604.6
     - 88.4
     - 61.2
   * - FF
     - 1
     - 1
     - 523.4
     - 571.5
     - 84.9
     - 50.6
   * - FF
     - 2
     - 0
     - 567.1
     - 605.5
     - 110.9
     - 80.4
   * - FF
     - 3
     - 1
     - 564.9
     - 601.2
     - 87.2
     - 53.5

The same report splits the placed cells by the register data inputs that each cell feeds. The
register file is unchanged at 1,061.0 um2, which is 0.41 of the 2,577.5 um2 of both lanes. Release
1.1 gave each lane 100 cells (9.4 um2) for its clamp detectors and clip flag. Release 1.2 adds no
cell, and on eco-2 the last row reads 6,493 cells and 564.2 um2, because two of its wired spares
now feed a register's data input. The other rows are as on eco-1.

.. list-table:: Placed area of the register file and the lanes, release 1.1 and 1.0
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Unit
     - Cells, 1.1
     - Area, 1.1 (um2)
     - Cells, 1.0
     - Area, 1.0 (um2)
   * - register file, storage and writes
     - 2,038
     - 633.2
     - 2,038
     - 633.2
   * - register file, read ports and bypass
     - 3,170
     - 427.8
     - 3,170
     - 427.8
   * - lane 0
     - 8,530
     - 1,287.3
     - 8,430
     - 1,277.9
   * - lane 1
     - 8,552
     - 1,290.2
     - 8,452
     - 1,280.8
   * - shared by several of these units
     - 194
     - 17.6
     - 194
     - 17.6
   * - feeding no register data input (clock tree, ties, port buffers, spares)
     - 6,495
     - 564.4
     - 6,125
     - 527.1

The four-state start in both release orders and the testbench's twelve runs in four states ran on
the release 1.2 RTL together with the checks of eco-2, and all pass. So do the path-class report,
whose classes on eco-2 stand beside eco-1's in the run record *Timing of route-5 by path class*
(section Releases 1.1 and 1.2), and the final report, which gives the power at TT and FF above.

The SRAM macros have typical-only timing and power models, which sign-off derates by 10%. The
slack of every path that touches an SRAM and the SRAM power, which includes the 6 mW for each
tone SRAM and 2 mW for the channel store given in `Power grid`_, are therefore estimates, and so
are the total power and the IR drop that rest on them. The equivalence checks compare the netlists
with ``scan_en`` at 0 and leave the scan outputs out. The DRC deck ran on 58 of the die's 288
windows, and on release 1.2 its count leaves out the 79,753 markers of the 12 rules that stock
ASAP7 blocks break too, which sign-off does not judge. ASAP7 has no LVS deck, so the sign-off
traced the GDS's metal and vias to the cells' pins without extracting devices, and it takes the
SRAMs as their LEF pins in both.
