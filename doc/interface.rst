========================
Upwelling-SLIC interface
========================

The ``slic`` macro has three wide valid/ready streams on ``clk``, an APB slave on ``pclk``, a
reset for each clock and eight scan chains. Tones come in on ``tone_in``, the interferer channel
on ``chan_in``, and the cleaned tones leave on ``tone_out``. This document specifies what is seen
at these ports and in the registers, fully enough to verify the block from. The word formats and
the arithmetic are in *Upwelling-SLIC specification*, sections Number formats and Lane
arithmetic.


Ports
=====

The ports are declared in this order, which is also the pin order within each group on the die
edge. Stream signals are sampled and launched at the rising edge of ``clk``, and APB signals at
the rising edge of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low, asynchronous at the pin
   * - ``tone_in_data``
     - in
     - 96
     - ``clk``
     - tone word, even tone in bits 47:0
   * - ``tone_in_valid``
     - in
     - 1
     - ``clk``
     - word offered
   * - ``tone_in_ready``
     - out
     - 1
     - ``clk``
     - word taken at this edge if valid is high
   * - ``tone_in_first``
     - in
     - 1
     - ``clk``
     - word 0 of a symbol
   * - ``tone_in_last``
     - in
     - 1
     - ``clk``
     - final word of a symbol
   * - ``tone_in_carrier``
     - in
     - 2
     - ``clk``
     - carrier, sampled with ``first``
   * - ``tone_in_symbol``
     - in
     - 4
     - ``clk``
     - symbol index, sampled with ``first``
   * - ``chan_in_data``
     - in
     - 64
     - ``clk``
     - channel word of one RB
   * - ``chan_in_valid``
     - in
     - 1
     - ``clk``
     - word offered
   * - ``chan_in_ready``
     - out
     - 1
     - ``clk``
     - word taken at this edge if valid is high
   * - ``chan_in_first``
     - in
     - 1
     - ``clk``
     - RB 0 of a channel symbol
   * - ``chan_in_last``
     - in
     - 1
     - ``clk``
     - final RB of a channel symbol
   * - ``chan_in_carrier``
     - in
     - 2
     - ``clk``
     - carrier, sampled with ``first``
   * - ``chan_in_symbol``
     - in
     - 4
     - ``clk``
     - symbol index, sampled with ``first``
   * - ``tone_out_data``
     - out
     - 96
     - ``clk``
     - cleaned tone word
   * - ``tone_out_valid``
     - out
     - 1
     - ``clk``
     - word offered
   * - ``tone_out_ready``
     - in
     - 1
     - ``clk``
     - word taken at this edge if valid is high
   * - ``tone_out_first``
     - out
     - 1
     - ``clk``
     - word 0 of a symbol
   * - ``tone_out_last``
     - out
     - 1
     - ``clk``
     - final word of a symbol
   * - ``tone_out_carrier``
     - out
     - 2
     - ``clk``
     - carrier of the symbol, on each word
   * - ``tone_out_symbol``
     - out
     - 4
     - ``clk``
     - symbol index, on each word
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - write when high, read when low
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - access completes at this edge
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - the access failed and changed nothing
   * - ``scan_en``
     - in
     - 1
     - none
     - shift mode select and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - chain outputs, 0 in the RTL

Every stream input and output is registered next to its pin, except ``tone_out_ready``, which
pops the output word directly. ``tone_in_ready``, ``chan_in_ready`` and ``tone_out_valid`` are
their registers ANDed with the block's synchronised reset, so they are low while the logic is in
reset.


Streams
=======

Transfers
---------

A transfer happens at each rising ``clk`` edge at which valid and ready are both high. The block
takes whatever is on the pins at that edge. It makes no assumption about what a source does with
valid or data while ready is low, and its ready outputs do not depend on valid in the same cycle.
``first``, ``last``, carrier and symbol are sampled only at a transfer, and carrier and symbol only
with ``first``.

``tone_in_ready`` and ``chan_in_ready`` may be low in any cycle, for the reasons given in `Flow
between the streams`_, and a bench must accept any such pattern. No word that was taken is lost,
apart from the words that `Tone symbols`_ drops and those in flight at a core reset.

On the output, once ``tone_out_valid`` is high it stays high, with the word and its sideband
unchanged, until a transfer takes the word. Only a core reset drops it. The other ``tone_out``
signals carry meaning only while ``tone_out_valid`` is high.

Tone stream
-----------

A tone symbol is a run of tone words. ``first`` marks word 0 and ``last`` the final word, and both
may be on one word. The carrier and symbol tags are sampled with ``first``. The words of a symbol
are stored, processed and sent out in order, and the output carries each stored word once, with
``first`` on word 0, ``last`` on the final stored word, and the symbol's carrier and symbol on
each word. Only a core reset can cut an output symbol short. The handling of malformed symbols
is given in `Tone symbols`_.

Channel stream
--------------

A channel symbol carries one word per RB, with ``first`` on RB 0 and ``last`` on its final RB, and
its carrier and symbol tags with ``first``. The channel stream carries one channel symbol for each
tone symbol, in the same order and with the same tags, whether or not that symbol is cancelled.
Channel RB ``k`` belongs to tone RB ``k``, which is tone words ``6k`` to ``6k+5``.

Flow between the streams
------------------------

The two streams are independent, and the block pairs them by their tags and markers only, never by
their timing. The tone stream may run up to two symbols ahead of the channel stream, because the
tone buffer holds two symbols of 600 words and more. An estimator must therefore send the channel
of symbol ``n`` without waiting for the tones of symbol ``n+2`` to be taken. A source that waits
longer can stall both streams for good.

Each input has a two-word skid buffer at its pins, so its ready output falls two words after the
logic behind it stops taking words. ``tone_in_ready`` falls when the tone buffer has no free SRAM
for the next word, when a symbol is about to close while the context FIFO already holds eight
closed symbols, or when a ``first`` waits for the channel stream (below). The reader takes a
symbol's context before its RBs are ready, so the symbol that it holds is not among the eight.
While the oldest buffered symbol waits for its channel, the reader reads nothing, and the writer
fills each SRAM to its end. With all six SRAMs free when that symbol begins, and the symbol running
on past its first SRAM before it closes, the tone buffer therefore stores exactly 1,536 words (six
full SRAMs) before it stops, unless a ``first`` is held for the channel stream earlier. Before
``tone_in_ready`` falls, the
port accepts those words, the two words that then wait in the skid buffer, and any words that are
dropped (see `Tone symbols`_). The reader closes the SRAM in which the next symbol starts as soon as
it takes that symbol, so a short symbol that closes inside its first SRAM leaves the rest of that
SRAM unused until it is read.

The channel stream may run ahead of the tone stream by up to 16 steps of the tag order (see
`Pairing`_), which is four symbols of one carrier. The block writes a channel symbol into the store
only while its tags are at most 16 steps newer than those of the newest tone ``first`` since the
core reset, whether that ``first`` waits at the head of the tone skid buffer or its symbol has
opened, or at most 35 steps older, and holds it at the pins until then. It also holds the channel stream while the store holds 128 RBs or the tag queue holds the tags of eight
channel symbols. A full tag queue holds back every channel word, not only a ``first``, until the
loader takes the oldest symbol's ``first`` from the store, so the eighth symbol's later RBs wait too.
After power-up and after every core reset, ``chan_in_ready`` stays low until a tone ``first`` has
reached the head of the tone skid buffer, and rises at the second edge after that. ``chan_in_ready``
also falls for single cycles when the loader reads the store while words arrive, and each ``first``
waits a cycle at the pins for its check, so a channel stream that offers a word in every cycle loses
one cycle per symbol.

The tone stream is held against the channel stream in the same way. A tone ``first`` opens its
symbol only while its tags are at most 16 steps newer than those of the newest channel ``first``
that the channel input has taken, or at most 28 steps older. Leads of 17 to 35 steps are held, and
the channel bound holds only leads of 17 to 28 steps, so the two bounds never hold each other. When the tone symbol's number is the lower of the two, the limit is
24 steps, because a source that numbers symbols 0 to 13 adds 8 steps to the tag distance at each
wrap. While a channel ``first`` waits at the pins, two or more wait in the store, or one waits in
the store behind its head, the limit is 28 steps, so that the loader gets a tone symbol against
which it can give up older channel symbols that fill the store. Until the channel input takes a
``first``, the tone stream is also held to 12 steps past an anchor: the first tone symbol after
power-up, after a core reset once a channel ``first`` has been taken since the anchor was set, or
after a core reset at which the sources restart their numbering (see `Pairing`_).
A held ``first`` waits at the head of the tone skid buffer, so ``tone_in_ready`` falls two words
later, and once the channel input takes the ``first`` that lets it in, ``tone_in_ready`` is high
again from just after the second edge after that transfer. The limits let in the tones of symbol ``n+1`` once channel symbol ``n-3`` has been taken
(one carrier), and the first four symbols of a carrier after the anchor with no channel at all. An
estimator that keeps to the rule above is therefore never held for good by the limits, also when it
loses up to two channel symbols of one carrier in a row, or eight with four carriers. The
``first`` of tone symbol ``n+2`` waits at most until the channel input has taken the ``first`` of
channel symbol ``n-2``.

The loader waits at a tone symbol whose channel symbol was lost until the next channel ``first``
arrives, so the tones of that symbol and of every symbol up to the one that the estimator waits for
must fit the tone buffer and the context FIFO's eight closed symbols. With symbols of 100 RBs a single lost channel symbol can therefore stall
an estimator that waits for the tones of symbol ``n+1``.

The tone bound holds across core resets. The newest channel ``first`` taken and the anchor are kept
through a core reset, unless the sources restart their numbering at it (see `Pairing`_), and so is a tone ``first`` that waits at the head of the tone skid buffer (see
`Resets`_), so the tone source never gets past a ``first`` that the bound holds back, however many
core resets come. The channel bound needs nothing kept, because the channel input takes no word
after a core reset until the tone stream has shown where it stands.

Output stalls
-------------

The FFT side of the modem cannot be held for long, so the block records whether the demodulator
has held the output back. STALL in STATUS is set at every rising ``clk`` edge outside core reset
at which ``tone_out_valid`` is high and ``tone_out_ready`` is low, which is every edge at which a
cleaned word waits at the output. ``tone_out_ready`` low at an edge at which ``tone_out_valid`` is
low does not set it, so a demodulator that lowers ready only while no word is offered never sets
STALL. Only a core reset clears it.

The edge at which ``core_reset`` rises is the last one that can set STALL, and the next edge
clears it (see `Resets`_). ``tone_out_valid`` is low from just after that edge until the first
word after the reset reaches the output, so STALL stays clear up to that word even when
``tone_out_ready`` is held low all along, including the first edge after the reset ends.

As an example, take a 100-RB symbol that leaves back to back, with ``tone_out_ready`` low at one
edge while word 300 is on the port. Word 300 is held at that edge and taken at the next, the
symbol ends one cycle later than it would have, and STALL is set at that edge. Take also a
demodulator that keeps ready low while the block is idle and raises it with each word offered.
It never sets STALL, however long it keeps ready low.


Tone symbols
============

A symbol is open from the edge at which its ``first`` word is taken until the edge at which its
closing word is taken. A symbol has a length error when its word count is not a multiple of 6,
below 36 (6 RBs) or above 600 (100 RBs), or when it is closed by a new ``first``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Handling
   * - ``first`` while no symbol is open
     - opens a symbol with the sampled tags
   * - ``last``
     - closes the open symbol after this word
   * - ``first`` and ``last`` on one word
     - a symbol of one word, with a length error
   * - a word without ``first`` while no symbol is open
     - taken and dropped, LEN_ERR is set, no symbol is counted
   * - ``first`` while a symbol is open
     - the open symbol closes at its previous word with a length error, and the new symbol opens
   * - a word after the 600th of a symbol
     - taken and dropped, length error. LEN_ERR is set when the symbol closes. The symbol stays
       open until its ``last`` or a new ``first``. Its stored part ends with word 599, the 600th,
       which carries ``last`` on the output.

A symbol with a length error is still buffered, read and sent out with the same latency, and none
of its tones is cancelled. Its RBs, ``ceil(min(words, 600) / 6)`` of them, take part in pairing
like those of any other symbol, so the same symbol can also raise a pairing error. Each closed
symbol adds one to the symbol count in STATUS, and each length error sets LEN_ERR.


Pairing
=======

The loader pairs the RBs of each tone symbol, in order, with the RBs at the head of the channel
store. To realign the streams after a reset or a lost symbol, tags are ordered by the sequence
number ``seq = 4 * symbol + carrier``, modulo 64. For a tone tag ``t`` and a channel tag ``c``
let ``d = (seq(t) - seq(c)) mod 64``. The channel tag is equal when ``d`` is 0, older when ``d``
is 1 to 31, and newer when ``d`` is 32 to 63.

The loader handles RB ``k`` of a tone symbol ``T`` only once it knows whether ``k`` is the last RB
of ``T``, which is after word ``6k+6`` is taken or when ``T`` closes within RB ``k``. It waits,
and never guesses, while the channel RB it needs has not arrived. An RB that is paired gets its
channel RB in its register-file entry, with channel valid set. Any other RB is unpaired. Its
entry gets a zero channel with channel valid clear, it still passes through the scale unit and
becomes ready like any other, and its tones leave uncancelled with the normal latency.

.. list-table:: RB 0 of ``T``
   :header-rows: 1
   :widths: 40 60

   * - Head of the store
     - Outcome
   * - not a ``first``
     - the head RB is discarded and the head is examined again, so channel RBs are discarded up
       to the next ``first``. Each discard is a pairing error, unless the RB belongs to a
       channel symbol that was already given up (an older one, or one whose ``last`` marker was
       missing at the previous tone symbol's last RB).
   * - a ``first`` with equal tags
     - RB 0 is checked against the head's ``last`` marker by the first three rows of the next
       table
   * - a ``first`` with older tags
     - that channel symbol is discarded up to the next ``first`` and the head is examined again.
       This is no pairing error, because its tones were lost before they reached the block.
   * - a ``first`` with newer tags
     - ``T`` is unpaired. All its RBs are invalid, no channel RB is consumed, pairing error.

.. list-table:: RB ``k`` of ``T`` while ``T`` is paired so far
   :header-rows: 1
   :widths: 40 60

   * - Head of the store
     - Outcome
   * - ``last`` set exactly when ``k`` is the last RB of ``T``
     - paired, the head is consumed
   * - ``last`` set, ``k`` not the last RB of ``T``
     - RB ``k`` and the rest of ``T`` are invalid, the head is consumed (it ended its channel
       symbol), pairing error
   * - ``last`` clear, ``k`` the last RB of ``T``
     - RB ``k`` is invalid, the head and the rest of its channel symbol up to the next ``first``
       are discarded, pairing error
   * - a ``first`` (only after a malformed channel symbol)
     - RB ``k`` and the rest of ``T`` are invalid, no channel RB is consumed, pairing error

After a pairing error in ``T``, the rest of ``T`` is invalid, consumes no channel RB and does not
wait for channel words. Each pairing error sets PAIR_ERR.

Take carrier 0 with tone symbols 5 and 6 buffered, and channel symbol 5 not yet sent. A core
reset drops the buffered tones and empties the store. The tone stream resumes with symbol 7 and
the channel stream with symbol 5. For tone 7, ``d = (28 - 20) mod 64 = 8``, so channel 5 is older
and is discarded, channel 6 likewise, and channel 7 is paired. From tone 7 on both streams are
aligned again. Had the channel stream been ahead instead, channel 7 would be newer than tones 5
and 6, both would leave uncancelled, channel 7 would stay in the store, and tone 7 would pair.

While the store is empty, a channel ``first`` that waits at the pins for the tone stream (see `Flow
between the streams`_) counts as the head of the store for RB 0 of a tone symbol. If it is newer,
the tone symbol is unpaired as in the table, and if its tags are equal, RB 0 waits for it. The
loader never consumes it there. So a tone symbol whose channel symbol was lost or dropped never
waits for a channel symbol that the block holds back.

The two bounds keep the sources within reach of the order across core resets. Every tone symbol
that opens is at most 28 steps newer than the newest channel ``first`` taken, and every channel
symbol written at most 16 steps newer than the newest tone ``first``. The tone bound's reference
and a waiting tone ``first`` survive a core reset, and the channel input waits for the tone stream
after it, so the first channel symbol that the loader sees after a reset is at most 28 steps older
and at most 16 steps newer than the tone symbols around it, whatever came before. The tone symbols
before the first channel symbol after a reset leave uncancelled, the older channel symbols are
discarded, and from then on the streams pair again.

Sources that restart their numbering at a core reset leave the kept reference meaningless. The
block tells a restart by the first tone ``first`` that it takes after a core reset at which the
tone skid buffer keeps no ``first``. A source that goes on with its numbering lowers the symbol
number only at a wrap, and its next ``first`` then lies at most 12 steps after the newest tone
``first`` taken before the reset, which covers the next symbol of any carrier. A ``first`` with a
lower symbol number than that one and more than 12 steps after it restarts the tone bound as at
power-up: the kept reference is dropped, and the anchor moves to that ``first`` and holds the tone
stream to 12 steps past it until the channel input takes a ``first``. The channel input waits for
the tone stream, so the two restarted streams stay within reach of each other and pair from the
channel source's first symbol. Any other ``first`` goes on with the kept reference, so tone symbols
that a source going on has lost at the reset stay within reach as the next paragraphs give.

A restart at a ``first`` 0 to 12 steps after the newest tone ``first`` before the reset cannot be told
from a source that goes on, and the kept reference judges it. With one carrier numbered 0 to 13 this
is a restart at symbol 0 after symbol 13 or symbol 0. The restarted streams then pair as long as the
newest channel ``first`` taken before the reset is at most 8 steps older than the newest tone
``first``. The other way round, a source that goes on across a wrap of its numbering and loses
symbols at the reset, so that its next ``first`` lies more than 12 steps on, is taken as restarted.
A ``first`` that a core reset keeps belongs to the numbering before the reset, so the kept reference
judges the stream after such a reset as well.

Symbols lost before the block stay within reach as long as the next ``first`` of the tone stream
that arrives is at most 35 steps newer than the newest channel ``first`` taken, and the next of the
channel stream at most 28 steps newer than the newest tone ``first``. With one carrier and a tone
stream 16 steps ahead, that is three lost tone symbols in a row, and with a channel stream 16 steps
ahead, two lost channel symbols.

The tags count symbols modulo 16. A source that numbers symbols 0 to 13 and then wraps adds 8
steps at each wrap between the two streams, so a distance across a wrap reads 8 steps larger by the
tags, which the limits above allow for.

Cancellation
============

When a symbol's ``first`` word is taken, its 12-bit cancel mask is fixed from the active
configuration as it was before that edge:

``m = (enable[c] && symbol < length[c]) ? mask[c][symbol] : 0``

with ``c`` the symbol's carrier. A tone at RE position ``p`` is cancelled when ``m[p]`` is 1, the
symbol has no length error, and its RB was paired. Symbol indices 4 to 15 are not cancelled,
since the control region is at most four symbols long.

A configuration written and committed over APB applies to the symbols whose ``first`` word is
taken after the core has copied it. For verification, symbols whose ``first`` word is taken before
the COMMIT write completes use the old configuration, those taken after PENDING reads 0 again use
the new one, and those in between may use either. The same holds for the defaults after an APB
reset and for the reload after a core reset.

Clipping
--------

Each of the four samples of a cancelled tone (I and Q of both antennas) leaves as
``sat12(y - rr)``, as given in *Upwelling-SLIC specification*, section Lane arithmetic. The clamp
acts on a sample when ``y - rr`` lies outside -2048 to 2047. A difference of exactly 2047 or -2048
passes unchanged and is not a clamp. When the clamp acts on any sample of a tone that leaves
cancelled, the block sets CLIP in STATUS, so that software can see that cancellation clipped.
That points at an interferer estimate or an input level out of range. A clamp on a tone that
leaves uncancelled does not set CLIP. The tones of an unpaired RB meet a zero channel, so no clamp
acts on them at all.

A tone sets CLIP at the edge at which it enters the last pipeline stage, edge 11 in
*Upwelling-SLIC specification*, section Pipeline and latency. That edge comes at least one edge
before its word can be taken from ``tone_out``, with or without backpressure. A tone that a core
reset drops before that edge never sets CLIP. The specification's section Lane arithmetic works
through a tone that clips.


Latency and throughput
======================

The ingress delay from a symbol's last accepted word to its first read, the read-to-output
latency of 12 cycles, and the traffic on which the output sustains two tones per cycle are given
in *Upwelling-SLIC specification*, sections Pipeline and latency and Throughput. Backpressure
adds to the latency and loses nothing.


Registers
=========

The APB slave has zero wait states. An access has a setup phase (``apb_sel`` high,
``apb_enable`` low) and then an access phase (both high), and it completes at the first rising
``pclk`` edge of the access phase at which ``apb_ready`` is high. ``apb_ready`` is high whenever
the APB logic is not in reset, so an access normally completes one cycle after its setup phase.
Registers are 32 bits wide, with no byte strobes. ``apb_addr[11:2]`` selects the register.
Unwritten bits read as 0, and write data in them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534C4943
   * - 0x004
     - COMMIT
     - RW
     - A write with bit 0 = 1 requests a commit, and one with bit 0 = 0 does nothing. Bit 0
       reads as PENDING.
   * - 0x008
     - STATUS
     - RO
     - bit 0 PAIR_ERR, bit 1 LEN_ERR, bit 2 CLIP, bit 3 STALL, bits 31:16 symbol count
   * - 0x100 + 0x10 * c
     - CARRIER_CFG[c]
     - RW
     - bit 0 enable, bits 5:4 control-region length less 1
   * - 0x104 + 0x10 * c
     - CARRIER_MASK01[c]
     - RW
     - bits 11:0 RE mask of symbol 0, bits 27:16 RE mask of symbol 1
   * - 0x108 + 0x10 * c
     - CARRIER_MASK23[c]
     - RW
     - bits 11:0 RE mask of symbol 2, bits 27:16 RE mask of symbol 3

``c`` runs from 0 to 3, so the carrier registers sit at 0x100 to 0x108, 0x110 to 0x118, 0x120 to
0x128 and 0x130 to 0x138. Bit ``p`` of an RE mask stands for RE position ``p``. Every RW field
resets to 0, which turns cancellation off and sets a length of 1. PENDING is the exception and
reads 1 after an APB reset until the defaults have been sent.

PAIR_ERR, LEN_ERR, CLIP (see `Clipping`_) and STALL (see `Output stalls`_) are sticky and only a
core reset clears them. The symbol count is the number of tone symbols closed by the ingress since
the core reset, modulo 2^16. STATUS is a snapshot of these, refreshed about every six ``pclk``
cycles, and a read returns a snapshot at most 12 ``pclk`` cycles old. That is, it returns the
status as it stood at some ``clk`` edge within the 12 ``pclk`` cycles before the read completes.
An APB reset keeps the snapshot, so a read that completes within 12 ``pclk`` cycles after
``presetn`` rises may return the status from as early as 12 ``pclk`` cycles before ``presetn``
fell. A bit that did not change over that span reads exactly, and a bit that changed within it may
read either value. A read that completes 12 ``pclk`` cycles or more after a clipped word was taken
from ``tone_out``, or after an edge that set STALL, therefore returns that bit set, unless a core
reset came in between.

.. list-table:: Access results
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Result
   * - read of a listed address
     - register value, no error
   * - read of any other address
     - ``apb_slverr``, read data 0
   * - write to any other address, to ID or to STATUS
     - ``apb_slverr``, nothing changes
   * - write to a CARRIER register or to COMMIT while PENDING is 1
     - ``apb_slverr``, nothing changes
   * - write to a CARRIER register while PENDING is 0
     - staging register written
   * - write to COMMIT with bit 0 = 1 while PENDING is 0
     - commit
   * - write to COMMIT with bit 0 = 0 while PENDING is 0
     - nothing, no error

``apb_slverr`` is low outside the access phase of a failing access, and ``apb_rdata`` carries
meaning only in the access phase of a read. PENDING as it reads in the access-phase cycle decides
the outcome of a write.

A commit copies the staging registers into the committed copy and sets PENDING at the edge that
completes the write, so the read that follows the COMMIT write directly returns PENDING as 1. The
core takes the committed words into its active configuration at its next symbol boundary and
acknowledges. A symbol boundary is a cycle in which the framing, the ingress logic that takes words
from the skid buffer, has no symbol open. The framing lags the port while words wait in the skid
buffer, which lasts as long as the tone buffer or the context FIFO is full, and a ``first`` that
closes an open symbol leaves one boundary cycle before the new symbol opens. The tone ingress is
idle when the framing has no symbol open and no word waits in the skid buffer. An idle ingress
takes the words at once, and a back-to-back stream offers one boundary between each ``last`` word
and the next ``first``. PENDING is 1 from the COMMIT write, or from a reset or a reload request (see
`Resets`_), until the request and the acknowledge of that handshake are both low again. With the
tone ingress idle, PENDING reads 0 within 10 ``pclk`` cycles of the edge that completed the COMMIT
write.

A driver configures the block by writing the CARRIER registers, writing 1 to COMMIT, and reading
COMMIT until PENDING is 0. For example, to cancel the first two symbols of carrier 1 at the
even RE positions, it writes 0x11 to 0x110, 0x05550555 to 0x114 and 1 to 0x004.


Resets
======

Each reset alone affects only its own domain, except for what the configuration handshake carries
across. Both resets need their clocks running. Apart from that, ``pclk`` may stop at any time, and
``clk`` while PENDING is 0. The block goes on where it stopped when the clock returns, and the
figures in ``pclk`` cycles in this document assume both clocks running. To be sure of a reset, its
pin must be held low for at least three cycles of its own clock (3 ns for ``rst_n`` in ``func``,
30 ns for ``presetn``). Such a pulse always spans two rising edges, and a pulse that does is always
seen. A shorter pulse, such as a ``presetn`` pulse shorter than one ``pclk`` period, can be missed.
When it is seen, it acts as a full reset of at least one cycle, never as a partial one. At power-up
both resets are held low for at least three edges of each clock, and they may be released in either
order.

Edges below are rising edges of the reset's own clock, numbered from 1 after the pin changes.
Which of two edges applies depends on where the pin change falls against the clock. The earlier
one applies whenever the pin changes clear of the setup and hold window of an edge, which is how
the testbench drives the pins. The logic is in reset from the edge at which the synchronised reset
rises until the edge at which it falls, and the ports behind it take no transfer in between.

.. list-table:: Core reset window, ``clk`` edges
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - ``core_reset`` rises after ``rst_n`` falls. ``tone_in_ready``, ``chan_in_ready`` and
       ``tone_out_valid`` are low from just after this edge.
     - 2 or 3
   * - last edge at which a stream transfer can complete (input words taken are dropped, an
       output word taken is delivered)
     - the edge at which ``core_reset`` rises
   * - the registers take their reset values
     - each edge after that while ``core_reset`` is high
   * - ``core_reset`` falls after ``rst_n`` rises. ``tone_in_ready`` is high from just after this
       edge, unless two kept words fill the tone skid buffer. ``chan_in_ready`` stays low until a
       tone ``first`` reaches the head of the tone skid buffer, and is high from just after the
       second edge after that, two edges after this one for a kept ``first``.
     - 2 or 3
   * - first edge at which a stream transfer can complete
     - 3 or 4

.. list-table:: APB reset window, ``pclk`` edges
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - ``apb_reset`` rises after ``presetn`` falls, and ``apb_ready`` is low from just after
       this edge
     - 2 or 3
   * - last edge at which an access can complete
     - the edge at which ``apb_reset`` rises
   * - ``apb_reset`` falls after ``presetn`` rises, and ``apb_ready`` is high from just after
       this edge
     - 2 or 3
   * - first edge at which an access can complete
     - 3 or 4

An access that reaches its access phase while ``apb_ready`` is low waits, and completes at the
first edge after the reset ends, against the reset registers. A read of ID held in this way
through a ``presetn`` pulse thus completes at the third edge after the release, or at the fourth
when the release meets an edge.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - words taken and not yet sent
     - dropped, a symbol being sent is cut without ``last``, and output resumes with a ``first``,
       except a tone ``first`` that waits in the tone skid buffer (see below)
     - kept
   * - newest channel ``first`` taken and the tone stream's anchor
     - kept, unless the first tone ``first`` after the reset restarts the numbering (see `Pairing`_)
     - kept
   * - tone buffer, channel store, register file, pipeline
     - emptied
     - kept running
   * - active configuration
     - defaults (cancellation off) until the reload copy
     - kept until the core copies the defaults at a symbol boundary
   * - committed configuration and staging registers
     - kept
     - defaults
   * - PENDING
     - reads 1 from within 3 ``pclk`` edges of the core entering reset until the reload has been
       sent
     - reads 1 from the reset until the defaults have been sent
   * - PAIR_ERR, LEN_ERR, CLIP, STALL, symbol count
     - cleared, seen in STATUS within 12 ``pclk`` cycles
     - kept in the core, and STATUS keeps its snapshot through the reset
   * - APB port
     - keeps working
     - ``apb_ready`` low during the window

After a core reset with the tone ingress idle, PENDING reads 0 again within 15 ``pclk`` cycles
of the rise of ``rst_n``. After an APB reset with the tone ingress idle, PENDING reads 0 again
within 9 ``pclk`` cycles of the rise of ``presetn``, and at power-up within 9 ``pclk`` cycles of
the later release. With ``presetn`` rising clear of an edge, ``apb_reset`` falls at edge 2. The
committed copy is cleared once more at edge 3, where no request may rise, so the request rises at
edge 4. The core copies and acknowledges within four ``clk`` cycles, the acknowledge is seen after
edge 6 and drops the request at edge 7, and its fall is seen after edge 9, which clears PENDING.
When ``rst_n`` is released last, the request is either up already as the core leaves reset, and
PENDING clears after ``pclk`` edge 6 of that release, or it rises by edge 4 of the ``presetn``
release.

In the first cycle after a core reset ends, a tone or output transfer completes normally, and a
symbol opened then uses the defaults unless the reload copy happens before its ``first`` word.

A core reset keeps the tone ``first`` at the head of the tone skid buffer, whose symbol has not
opened, together with the word behind it. When the head is not a ``first`` but the word behind it
is, that ``first`` alone is kept. A source that goes on after the reset with the rest of its cut
symbol thus completes the kept symbol, and the ``first`` then waits for the tone bound as before the
reset (see `Flow between the streams`_). A kept tone symbol leaves uncancelled, whatever the
configuration when it opens. The kept words, the newest channel ``first`` taken and the anchor are
cleared only when ``core_reset`` and the APB reset are active together, as at power-up. For that
the core has a second synchroniser on ``presetn``, in ``clk``.

STATUS holds no reset value at power-up and is valid from its first refresh, within 12 ``pclk``
cycles after both resets end.


Shared resources
================

This section gives the outcome, or says that the order is free, wherever two requests can meet on
one address or resource inside the block. Only the effects on the streams are visible at the
ports, and these rules are what the bench checks against.

Register-file entry
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests on entry ``e``
     - Outcome
   * - loader write (port 0) and scale write (port 1) in one cycle
     - both take effect, since they write different fields
   * - a write presented in cycle ``t-1`` and a read in cycle ``t``
     - the read returns the new fields through the bypass
   * - a write and a read presented in the same cycle
     - the read returns the old fields
   * - two to four reads in one cycle
     - all return the same entry, the order is free
   * - the free of ``e`` and the rebuild read that causes it
     - the read returns the entry, and the ready bit clears at the edge that ends the cycle
   * - a loader write to ``e`` before its free
     - cannot happen, the loader waits while ``RF_DEPTH`` entries are written and not freed
   * - a scale write setting ready and the free of ``e`` in one cycle
     - cannot happen, the scale write of ``e`` follows its loader write, which follows the free
   * - ``read_control`` issuing RB ``n`` while ``e`` still holds RB ``n - RF_DEPTH``
     - cannot happen, it waits while ``RF_DEPTH`` RBs are issued and not freed

Channel store port
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - loader read and stream write in one cycle
     - the loader reads, the stream word waits in the skid buffer, ``chan_in_ready`` may fall for
       a cycle
   * - loader read of the head and stream write of the tail at one address
     - cannot happen, the head equals the tail only when the store is empty
   * - discard by the loader and stream write in one cycle
     - both take effect, a discard moves the head without using the SRAM

Tone SRAMs
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - the reader's claim of the writer's open SRAM, a cycle before its first read, and a word
       to be stored in that cycle
     - the claim goes ahead and closes the SRAM, and the word goes to the lowest-numbered free
       SRAM at address 0, or waits if none is free
   * - a read and a write of one SRAM at one edge
     - cannot happen, because the claim comes a cycle ahead of the read and the write stage is
       registered
   * - several free SRAMs
     - the writer takes the lowest-numbered one
   * - an SRAM freed and the writer needing one
     - the SRAM can be written from the cycle after the read of its last filled word is issued

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - the core's copy and a ``first`` taken at the same ``clk`` edge
     - the symbol uses the configuration from before the copy
   * - a reload after a core reset and a commit
     - one copy of the committed words serves both, and PENDING reads 0 by the later of the two
       figures for a commit and for a core reset (see `Registers`_ and `Resets`_)
   * - a commit completing at the ``pclk`` edge at which the synchronised reload flag rises
     - the commit goes ahead, one copy serves both
   * - the acknowledge clearing PENDING at the edge that completes a write
     - the write fails, PENDING in the access-phase cycle decides
   * - an APB reset while the core waits for a boundary to copy
     - the request falls first, and the committed copy returns to the defaults at least one
       ``pclk`` cycle later, so the core copies either the whole old words or, after the reset,
       the whole defaults

Backpressure
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``tone_out_ready`` low while ``tone_out_valid`` is high
     - the word and sideband are held, none is lost or repeated, and STALL is set
   * - ``tone_out_ready`` low while ``tone_out_valid`` is low
     - nothing, STALL is not set
   * - ``tone_out_ready`` low for single cycles at any phase
     - each dip delays the output by one cycle and loses nothing
   * - ``tone_out_ready`` low for a long time
     - the pipeline stops, the tone buffer and the channel store fill, and the input ready
       outputs fall. When ready returns, everything resumes without loss.
   * - a core reset while a word is held
     - the word is dropped with the rest, and STALL is cleared
