Specification
=============

ULBP turns transport blocks from the MAC's uplink buffer into scrambled PUSCH
codeword bits for the modulator, for all four aggregated carriers of the
handset modem. It attaches the transport-block CRC, segments the transport
block into LDPC code blocks, sends them to the LDPC encoder, takes the encoded
codewords back, rate-matches and interleaves them, multiplexes coded UCI into
the allocation and scrambles the result. Two rate-matching engines run
contexts in deadline order, and a URLLC grant can preempt a running context.

The ports and registers are in :doc:`interface`. Clauses cited below are of
TS 38.212 (multiplexing and channel coding) and TS 38.211 (physical channels
and modulation), Release 15.

Data flow
---------

1. L1 software sends a grant descriptor. The scheduler checks it, writes it
   into both engines' context stores, and queues the context in deadline order.
2. An engine takes the earliest context. It asks the segmenter for one code
   block at a time.
3. The segmenter fetches the code block's transport-block bits from the MAC
   buffer, adds CRC and filler bits, and sends the code block to the LDPC
   encoder.
4. The codeword returns into the engine's codeword slot that the context owns.
5. Before the context's first output word, the engine fetches the context's
   coded UCI streams into the same slot.
6. The engine selects the bits of the code block from the circular buffer,
   interleaves them, multiplexes them with the coded UCI, scrambles the
   result and sends it to the modulator, 64 bits a word.

Segmentation
------------

Let A be ``tbs`` and a\ :sub:`0` to a\ :sub:`A-1` the transport block.

- The transport-block CRC is CRC16 when A <= 3,824, else CRC24A (clause
  6.2.1). With L its length, b = a followed by its L parity bits, B = A + L.
- With C = 1 there is no code-block CRC, and the code block is b followed by
  K - K' fillers. With C > 1 each code block *r* carries the K' - 24 bits
  b\ :sub:`r(K'-24)` to b\ :sub:`(r+1)(K'-24)-1`, then their CRC24B, then
  K - K' fillers (clause 5.2.2).
- The CRC generators are those of clause 5.1: CRC24A 0x864CFB, CRC24B
  0x800063, CRC16 0x1021 (bit 23 or 15 implied), register starting at 0,
  message bits taken in order from bit 0, and the parity bits appended from the
  highest remainder bit down.
- A code block is sent as K bits on ``cb_``, with fillers as 0.

The segmenter requests exactly the words that hold the code block's
transport-block bits (the last code block's CRC bits come from the segmenter).
It aligns the words to the block's first bit and runs the transport-block CRC
and CRC24B over the aligned block, 64 bits a cycle, then the block's last
bits in bytes and single bits. Each bit of the transport block therefore
enters the transport-block CRC once, in the code block that carries it.

The segmenter keeps, for each of the four codeword slots, the context's next
code-block index and its running transport-block CRC remainder. Code block
*r* starts at bit *r* (K' - 24) of b. The segmenter computes this start from
one bit of *r* a cycle, so sizing takes one cycle for block 0 and ten for any
later block. A displaced context keeps its slot, so a code block that finishes
after its context was displaced updates the right state, and the context
continues from it when it resumes.

Codeword slot map
-----------------

Each engine has two codeword slots of 256 entries of 128 bits. A context owns
one slot from its start to its last output word. Entry *e* of the slot holds
``cw_`` beats 2 *e* (bits 63:0) and 2 *e* + 1 (bits 127:64) of the current
codeword, for the entries 0 to U - 1, where U = ceil(Ncb / 128). Beats beyond
bit Ncb are dropped. When a codeword ends on an even beat 2 *e*, that beat fills
both halves of entry *e*. The upper half then lies beyond bit N, where bit
selection never reads.

UCI region
^^^^^^^^^^

Entries U to 255 hold the coded UCI. Stream *s* is HARQ-ACK (*s* = 0), CSI
part 1 (1) or CSI part 2 (2), of G\ :sub:`s` bits (``g_ack``, ``g_csi1``,
``g_csi2``), which take n\ :sub:`s` = ceil(G\ :sub:`s` / 128) entries. Stream
entry *k* holds bits 128 *k* to 128 *k* + 127 of the stream, from bit 0 of the
slot entry. The engine lays the region out in one of two ways when the
context starts, and any size of coded UCI is accepted.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - Whole layout
     - Ring layout
   * - Used when
     - n\ :sub:`0` + n\ :sub:`1` + n\ :sub:`2` <= 256 - U
     - n\ :sub:`0` + n\ :sub:`1` + n\ :sub:`2` > 256 - U
   * - First entry of stream *s*
     - U + n\ :sub:`0` + ... + n\ :sub:`s-1`
     - U + 16 *s*
   * - Slot entry of stream entry *k*
     - first entry + *k*
     - first entry + (*k* mod 16)
   * - Fetched before the first output word
     - every stream, whole
     - stream entries 0 to 15 (pieces 0 and 1)
   * - Fetched later
     - nothing
     - pieces 2, 3 and so on, as the ring frees

U is at most 198, so the three rings of 16 entries (2,048 bits each) always
fit. The whole layout is the usual case. Its streams are in the slot before
the multiplexer starts, so the throughput target holds.

The multiplexer reads the stream entries from the slot into a buffer of two
entries a stream when ``LANES`` is 32, and three when it is larger. A pass
takes at most ``LANES`` bits of a stream, from the stream's first entry in the
buffer and the one after it, and frees the first entry once its last bit is
used. A stream reads its next entry as soon as a place in its buffer is free.
When every place holds an entry or awaits one, the stream reads one entry more
once the pass at take leaves at most ``LANES`` bits in the first entry, and
that entry takes the place that the first entry frees. If it returns while the
first entry is still in use, it is dropped and read again after the first
entry is freed. A stream that uses its bits slowly can therefore read an entry
twice.

A read returns three cycles after the multiplexer decides on it, or four when
a write takes the slot port first. Codeword writes come every other cycle at
most, and in the whole layout no UCI write goes to the running slot. A stream
at full rate first needs the new entry in the pass taken five cycles after the
decision, so one cycle of delay, from a write or from a read of another
stream, does not stop the multiplexer. Two such delays for one read stop it
for a cycle.

Pieces and refill
^^^^^^^^^^^^^^^^^

In the ring layout a stream is fetched in pieces of eight entries. Piece *j*
holds stream entries 8 *j* to 8 *j* + 7, which are 32-bit words 32 *j* to
32 *j* + 31 of the stream, and uses the ring half that piece *j* - 2 used. The
engine requests words on the ``uci_`` port as follows (W\ :sub:`s` =
ceil(G\ :sub:`s` / 32) is the stream's word count):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Request
     - Offset
     - Words
   * - Whole layout, stream *s*
     - 0
     - W\ :sub:`s`
   * - Ring layout, pieces 0 and 1 of stream *s*
     - 0
     - min(64, W\ :sub:`s`)
   * - Ring layout, piece *j* >= 2 of stream *s*
     - 32 *j*
     - min(32, W\ :sub:`s` - 32 *j*)

Let c\ :sub:`s` be the position of stream *s* at the first word not yet in the
modulator port register, that is the number of its bits that the words in the
port register and before it have used. A bit of CSI part 2 that HARQ-ACK
replaces on a reserved RE counts as used, although it is not sent. Piece
*j* >= 2 is due once c\ :sub:`s` >= 1,024 (*j* - 1), that is once every bit
of piece *j* - 2 has been used, and never earlier. A ring entry is therefore
written again only after the last bit that it held can no longer be needed,
even by a context that is displaced and resumes from the state of its port
register. A piece that becomes due while the context's last words are on
their way to the modulator may or may not be requested, and none of its bits
is sent. The context ends once every piece that was requested has arrived.

The engine has one request on the port at a time. It first requests the
streams of a starting context in the order HARQ-ACK, CSI part 1, CSI part 2,
leaving out empty streams. After that it requests due pieces, taking the
streams in turn, from the one after the stream of its last piece. A request
counts as issued, and its piece as fetched, from the cycle in which the engine
decides on it, which is no later than the cycle in which ``uci_req_valid``
rises. A request that is presented is never withdrawn, so the port sees every
request exactly once. The multiplexer reads a stream entry from the slot only
once the engine has written it. A stream entry is written once while its
context runs, so every word of a stream is requested at most once.

A ring stream arrives over the 32-bit ``uci_`` port, which both engines
share, so the throughput target is not promised in the ring layout. A word whose
bits are in a piece not yet written waits for it. Take an encoder that takes
each request in the cycle in which it is presented, sends the first beat L
cycles later and then one beat a cycle. A request of *w* words then keeps the
port and the engine's fetch for at least L + *w* + 1 and at most L + *w* + 4
cycles. A piece of 1,024 bits therefore takes at least L + 33 cycles, so the
words whose UCI bits come from one ring stream are sent at no more than
16 / (L + 33) words a cycle, and at half that while the other engine fetches
too. Words whose UCI bits lie in pieces that are already written are
not slowed.

From the cycle in which a piece becomes due until its last entry is written,
at most four requests of its own engine pass the port (the one in service, at
most one piece of each other stream, then the piece itself), and before each
of them at most one request of the other engine, which can be a whole-layout
stream of up to 1,020 words. The wait is therefore at most
4 (L + 36) + 4 (L + 1,024) cycles.

Preemption and the record
^^^^^^^^^^^^^^^^^^^^^^^^^

A displaced context keeps its slot, and with it every ring entry that still
holds a bit that has not been used. A piece whose request has been issued
counts as fetched. If its context is displaced while it arrives, the engine
still receives the whole piece and writes it into the displaced context's
slot, and the preempting context's first UCI request waits for the piece's
last beat. The first requests of a starting context are handled as one job:
once the engine has started on them, it issues and receives all of them, also
when the context is displaced in between. The preempting context's first UCI
request then waits for the rest of that job, at most three requests and 1,020
words. A context displaced before the engine started on its first requests
keeps no UCI in the slot and makes them when it resumes. A context ends only
once its last requested piece has arrived, in the same way as it waits for its
codewords.

Record word 1 keeps the engine's progress of the displaced context:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 191:0
     - Multiplexer and scrambler state at the first word not yet in the port
       register, with the counts c\ :sub:`s`, when bit 247 is set. Otherwise
       bits 30:0 hold the context's c\ :sub:`init` when bit 254 is set.
   * - 215:192
     - UL-SCH bit index at which the last requested code block starts.
   * - 236:216
     - UL-SCH bits that have entered the port register. The UL-SCH of one
       codeword is below 2\ :sup:`21` bits (14 symbols of 3,276 REs at
       32 bits), so 21 bits hold it.
   * - 244:237
     - Code blocks requested.
   * - 245
     - The last requested code block was loaded into the banks.
   * - 246
     - Bank half of the even code blocks.
   * - 247
     - The multiplexer had started.
   * - 253:248
     - Pieces requested in the ring layout, modulo 4, two bits a stream
       (249:248 HARQ-ACK, 251:250 CSI part 1, 253:252 CSI part 2).
   * - 254
     - The context had been loaded and its multiplexer had not started, so
       bits 30:0 hold its c\ :sub:`init`.
   * - 255
     - 0.

When the context resumes, the engine restores the number of pieces requested
of each ring stream as *P* = *h* + ((*p* - *h*) mod 4), with *p* the saved
field and *h* = floor(c\ :sub:`s` / 1,024), because *P* - *h* is always 0, 1
or 2. The stream entries in the slot are then the first min(n\ :sub:`s`, 8 *P*),
so the resumed context requests no piece again and reads no entry that was
not written. A context displaced before its multiplexer started has requested
min(2, ceil(G\ :sub:`s` / 1,024)) pieces, whatever the field holds.

Rate matching
-------------

Code block *r* has E\ :sub:`r` = ``e_small`` for *r* < C0 and ``e_small`` +
NL x Qm otherwise, the two values that clause 5.4.2.1 gives. With K = 22 Zc or
10 Zc, the filler bits sit at d indices K' - 2 Zc to K - 2 Zc - 1. Bit
selection (clause 5.4.2.1) takes e\ :sub:`k` for *k* = 0 to E - 1 from
d\ :sub:`(k0 + j) mod Ncb` for *j* = 0, 1, 2 and so on, skipping filler
indices. The row-column interleaver (clause 5.4.2.2) gives
f\ :sub:`i + j Qm` = e\ :sub:`i E/Qm + j` for *i* < Qm and *j* < E/Qm. The
UL-SCH bits are f of code block 0, then of code block 1, and so on (clause
5.5).

Interleaving runs through eight bank memories, in two halves. A half holds E up
to 32,768 bits, or 24,576 bits at Qm = 6. A code block with a larger E is read
row by row straight from the codeword slot (direct mode). The two ways give the
same bits.

Bit selection reads the slot one 128-bit entry at a time into the slot's read
register and takes at most ``LANES`` bits of a row a cycle. A take that lies
inside the entry last read uses the read register again. A take that straddles
two entries finds the lower bits in its row's tail, which holds the top
``LANES`` bits of the row's last entry, and reads only the upper entry. A UCI
read replaces the read register, so the next take inside that entry reads it
again. In direct mode each row keeps only its run to the filler start or to
Ncb, and its position in the slot is that end less the run.

Interleave banks
----------------

Bit selection cuts each row of a code block into 64-bit row words, and the
reader takes the rows column by column from the banks. Each bank holds 128
words, 64 in each half. Word *w* of row *i* in half *h* is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Qm
     - Bank
     - Address
   * - 1
     - *w* mod 8
     - 64 *h* + floor(*w* / 8)
   * - 2
     - 4 *i* + (*w* mod 4)
     - 64 *h* + floor(*w* / 4)
   * - 4
     - 2 *i* + (*w* mod 2)
     - 64 *h* + floor(*w* / 2)
   * - 6, 8
     - *i*
     - 64 *h* + *w*

A context with short code blocks (see Code-block sequencing) places every
block in one half *H*, the half of its even code blocks or, beside a displaced
context, its fixed half. Each row is one row word (*w* = 0), and code block
*r* takes address 64 *H* + (*r* mod 64) in the banks of the table, so the
half holds up to 64 loaded blocks and a displaced context keeps them all.

A row word leaves bit selection into the banks' write register and is written
from there, at the earliest in the next cycle. Reads have priority. The staged
word is written in the first cycle in which its bank has no read that could
start, so the reader never waits for a write. Bit selection stages a new word
only once the staged word is free to go, so the banks take the words in the
order in which bit selection made them.

A code block counts as loaded once its last row word is written, and only then
can the reader start on it. While the reader works through one half, the next
code block is loaded into the other half, and its words wait only for reads of
their own bank.

In direct mode the banks hold the row words a short way ahead of the reader.
Bit selection makes them in runs of two words per row: words *w* and *w* + 1
of row 0, then of row 1, and so on to row Qm - 1, then words *w* + 2 and
*w* + 3. The reader starts a direct-mode block once 32 words of every row are
written, or once bit selection has made the whole block, and reads a column
from the cycle after the column's last row word is written. Bit selection
makes no row word 48 or more words ahead of the reader's word. A bank entry
is reused only by a word at least 64 words later, so it is always read before
it is written again.

A preemption or the end of a context drops the staged word together with the
rest of bit selection. The block that was loading is loaded again when the
context resumes. A block that had counted as loaded was written in full, so a
displaced context keeps it in its output half. A direct-mode block whose next
code block has been requested was written in full too. When the first unsent
bit of a displaced context lies in such a block, the context keeps that
block's half in the same way, and on resume the reader takes the block's last
columns from the banks as in bank mode, so the codeword that has replaced it in
the slot is never needed.

UCI multiplexing
----------------

The allocation has ``symbols`` OFDM symbols *l* = 0 to ``symbols`` - 1,
symbol S + *l* of the slot with S = ``first_symbol``. Symbol *l* carries DMRS
when ``dmrs_mask`` bit S + *l* is set. Let Q = NL x Qm, the bits of one
resource element (RE), and M = 12 x ``prbs``.

- A symbol without DMRS has M REs, numbered 0 to M - 1 in subcarrier order.
  All of them are available for UCI at first.
- A DMRS symbol has no UCI REs. It has M / 2 UL-SCH REs when ``dmrs_data`` is
  1 and none otherwise.

Each stream takes REs from a list of REs per symbol, in subcarrier order, by
one spacing rule. For G bits from symbol l\ :sub:`start`:

.. code-block:: text

   remaining = G
   for l = l_start, l_start + 1, ... while remaining > 0 and l < symbols:
       n = REs in the list of symbol l
       if n == 0: continue
       if remaining >= n * Q: d = 1, m = n
       else: d = floor(n * Q / remaining), m = ceil(remaining / Q)
       take the REs at list positions 0, d, 2d, ... (m of them)
       remaining = remaining - m * Q

HARQ-ACK starts at the first non-DMRS symbol after the first DMRS symbol of
the allocation. An allocation with HARQ-ACK must hold a DMRS symbol followed
by a symbol without DMRS, otherwise the HARQ-ACK is not placed. CSI part 1 and
part 2 start at symbol 0.

When ``g_ack_reserved`` is 0, the streams are placed in the order HARQ-ACK,
CSI part 1, CSI part 2 (clause 6.2.7, steps 2 to 4). Each list holds the REs of
the symbol that no earlier stream took. Every RE that no stream takes carries
UL-SCH.

When ``g_ack_reserved`` is not 0, the HARQ-ACK has one or two bits and
``g_ack`` may be anything from 0 to ``g_ack_reserved``. The REs are then placed
in four steps (clause 6.2.7, steps 1 and 3 to 5):

1. From the HARQ-ACK start symbol, the spacing rule with G = ``g_ack_reserved``
   over all UCI REs of each symbol chooses the reserved REs R(*l*) of the
   symbol. They stay available to CSI part 2.
2. CSI part 1 takes REs by the spacing rule from the REs of each symbol that
   are not reserved.
3. CSI part 2 takes REs by the spacing rule from the REs that CSI part 1 left,
   reserved REs included. Every RE that neither CSI part took carries UL-SCH,
   reserved REs included, and the UL-SCH bits of the allocation (the sum of E)
   are counted at this step.
4. From the HARQ-ACK start symbol, the spacing rule with G = ``g_ack`` over
   each list R(*l*) chooses the REs that carry HARQ-ACK. Each of them carries
   the next Q HARQ-ACK bits in place of the Q UL-SCH or CSI part 2 bits that
   step 3 gave it. Those bits are not sent, and their stream goes on after
   them as if they had been sent.

For example, with one symbol of 12 REs at Q = 2 and ``g_ack_reserved`` = 4,
REs 0 and 6 are reserved. One HARQ-ACK bit coded to ``g_ack`` = 2 takes RE 0,
so UL-SCH bits 0 and 1 are not sent and RE 1 carries UL-SCH bits 2 and 3.

The output is the REs in symbol order and, within a symbol, in subcarrier
order, each RE with the next Q bits of its stream. If the allocation ends
before a stream is placed, the rest of the stream is not sent. Frequency
hopping and PT-RS are not supported.

Multiplexer datapath
^^^^^^^^^^^^^^^^^^^^

The multiplexer works on slices of ``LANES`` output bits, one or two slices to
a 64-bit word. Each cycle it takes one pass through its pipeline. A pass
covers lanes *o* to *f* - 1 of one slice, which hold the end of one symbol and
at most the start of the next symbol with data. Normally *o* is 0 and the
pass fills the slice. Where a slice touches three or more symbols (a symbol
of fewer than ``LANES`` bits), the pass stops at the end of the second symbol
and further passes fill the slice from lane *o* = *f*.

Within a pass the streams are placed level by level. Each level has a list,
which is the pass's lanes that the levels above left, in lane order, and
picks some of them for its stream by the stream's pattern.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - ``g_ack_reserved`` = 0
     - ``g_ack_reserved`` > 0
   * - 0
     - HARQ-ACK from all lanes of the pass
     - reserved REs from all lanes of the pass
   * - 1
     - CSI part 1 from the lanes left by level 0
     - CSI part 1 from the lanes left by level 0
   * - 2
     - CSI part 2 from the lanes left by level 1
     - CSI part 2 from all lanes that CSI part 1 left
   * - rest
     - UL-SCH
     - UL-SCH, and HARQ-ACK over a pattern of its own among the lanes of the
       pass, in place of the bits below it

Patterns
""""""""

When a context is loaded or resumes, the plan applies the spacing rule once
per symbol to each stream, and to the reserved REs. A stream takes no RE of a
symbol, all REs of its list, or REs spread at d >= 1 (the symbol in which its
bits run out, so at most one symbol a stream). For the spread symbol, the plan
keeps the period P = *d* Q bits, the end E = ((*m* - 1) *d* + 1) Q bits of its
last run, and a pattern register of ``LANES`` bits that holds runs of Q ones
every P bits from bit 0, filled one bit a cycle. With reserved REs, HARQ-ACK
takes every *d*\ :sub:`A`-th reserved RE, and the reserved REs are every
*d*\ :sub:`R`-th RE of the symbol, so its pattern over all lanes has
P = *d*\ :sub:`A` *d*\ :sub:`R` Q and E = ((*m*\ :sub:`A` - 1)
*d*\ :sub:`A` *d*\ :sub:`R` + 1) Q.

Each stream's generator keeps a running position in its own list: the bits to
the start of its next run and the bits to the end of its last run in the
symbol. For a pass, it shifts the pattern register by the first of them to
mark its runs in the current symbol's part of its list, marks that part whole
where the stream takes all of the symbol, places the next symbol's pattern
from its start behind the symbol boundary, and ends the marks at the end of
the last run. It then steps its position by the length of its list in the
pass. When the pass ends beyond the next run start, the bits from that start to
the end of the pass are rounded up to the next run start of the unshifted
pattern register (to P when P is ``LANES`` or more), so no RE needs a division
and the shift stays out of the step.

Lanes and data
""""""""""""""

Level 0 marks its picks directly in the lanes of the pass. The picks of CSI
part 1 are then placed among the lanes that level 0 left, and those of CSI part
2 among the lanes of level 2, so that every lane of the pass knows its stream.
UL-SCH has the lanes of level 2 that CSI part 2 left. With reserved REs,
HARQ-ACK's pattern marks its lanes directly as well, and those lanes keep their
place in level 2.

Each stream's next bits are then deposited in its lanes, in order. A deposit
network has log2(``LANES``) levels of halves. Each half of a part takes the
stream's bits from where the lower half's lanes end, so it is steered by the
number of picked lanes in each half, quarter and so on, and no lane needs a
count of its own. The counts that steer the parts of 16 lanes or more are
taken in the stage before, from the same mask, and registered with it, because
a count of 32 lanes ahead of the network's multiplexers does not fit in one
cycle. The two placements use the same network on the pattern bits. A lane's
placeholder marks follow from its stream and from its position in the word.

With reserved REs, a HARQ-ACK lane takes the HARQ-ACK bit in place of the CSI
part 2 or UL-SCH bit that was deposited there, and that bit is used up with
the pass.

A pass uses from each stream as many bits as it has lanes, and from UL-SCH
the lanes that CSI part 2 left, counting those that HARQ-ACK replaces. The
multiplexer takes a pass only when every stream holds those bits. UL-SCH bits
wait in a buffer of 192 bits, in banks of ``LANES`` bits, which takes a beat
from bit selection while it keeps room for ``LANES`` more bits. Once the
UL-SCH bits of a context (the sum of E) are used up, every later UL-SCH lane
takes 0, to the end of the allocation.

Pipeline
""""""""

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - pass
     - The pass sequencer gives the lanes *o* to *f* - 1, the symbol
       boundary and the symbols of the next pass. Level 0 looks up its modes
       of the two symbols.
   * - 1, 2
     - Level 0 marks its lanes, and they are counted before the symbol
       boundary and in all, which gives the list of level 1. CSI part 1 looks
       up its modes.
   * - 3, 4
     - The lanes of level 1 are found and counted. CSI part 1 marks its list
       and is counted for the list of level 2. Its marks are placed in the
       lanes. CSI part 2 and HARQ-ACK look up their modes.
   * - 5, 6
     - The lanes of level 2 are found and counted. CSI part 2 marks its list
       and is counted, and with reserved REs HARQ-ACK marks its lanes and is
       counted. The CSI part 2 marks are placed in the lanes.
   * - take
     - The pass's counts are checked against the sources, which then give
       their next bits. Each stream's lanes are counted for its deposit.
   * - deposit
     - Each stream's bits are deposited in its lanes.
   * - word
     - Placeholder marks, scrambling, and the word into the output queue.

The stages up to take advance together, and stop while the pass at take
lacks bits of a source or the stages behind it are stopped. The stages behind
take stop only while the output queue of two words is full. Both conditions
come from registers. ``modN_ready`` reaches only the port register, the output
queue and the committed state, never a stage of the pipeline.

Saved state
"""""""""""

The committed state describes the first word that has not entered the port
register. It is stepped by each word that enters the port register and is
saved in bits 191:0 of record word 1. When a context is loaded, the committed
state takes the record (or zero for a new context) in the load cycle and
keeps it until the first word enters the port register, so the plan, the
stream fetch and the pass sequencer start from it. The scrambler starts from
c\ :sub:`init`, or takes x\ :sub:`1` and x\ :sub:`2` from the record, in the
same cycle. On resume, the plan finds each stream's running position from the
committed state: the stream's position in its list is the saved position in
the symbol less the bits that the levels above it placed in that symbol before
it, and one division by P gives the distance to the next run.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 3:0
     - Symbol *l* of the next output bit.
   * - 20:4
     - Position of the next output bit within the symbol, in bits.
   * - 36:21
     - HARQ-ACK bits placed (c\ :sub:`0`).
   * - 52:37
     - CSI part 1 bits placed (c\ :sub:`1`).
   * - 68:53
     - CSI part 2 bits placed (c\ :sub:`2`).
   * - 84:69
     - Reserved-RE bits passed over, with ``g_ack_reserved`` > 0.
   * - 108:85
     - UL-SCH bits placed, counting those that HARQ-ACK replaced.
   * - 139:109
     - Scrambler register x\ :sub:`1` at the next output bit.
   * - 170:140
     - Scrambler register x\ :sub:`2` at the next output bit.
   * - 171
     - The last output bit, for a y placeholder at bit 0 of the next word.
   * - 173:172
     - Words sent modulo 3, which gives the phase of the 64QAM marks.
   * - 191:174
     - 0.

Scrambling
----------

The scrambling sequence c is the length-31 Gold sequence of TS 38.211 clause
5.2.1 with c\ :sub:`init` = n\ :sub:`RNTI` x 2\ :sup:`15` + n\ :sub:`ID`
(clause 6.3.1.1), over the whole multiplexed codeword from bit 0. The engine
forms c\ :sub:`init` from the carrier registers when it first loads the
context. A resume takes it from record word 1 when the multiplexer had not
started, and the saved scrambler registers otherwise. A context displaced
before its first load has bits 254 and 247 of record word 1 clear, and it runs
as a new context when it resumes, so its first load is then. Bit *i* goes out as
b\ :sub:`i` XOR c\ :sub:`i`, except at placeholders: an x placeholder goes out
as 1, a y placeholder as the output bit before it.

Placeholders are marked by position *k* within a coded UCI stream, for
Qm >= 2 (with Qm = 1 there are none). With the pattern 1 (one-bit code, clause 5.3.3.1), *k* mod Qm = 1 is
y and *k* mod Qm >= 2 is x. With the pattern 2 (two-bit code, clause 5.3.3.2),
*k* mod Qm >= 2 is x.

Contexts and scheduling
-----------------------

Deadline *a* beats deadline *b* when (*a* - *b*) mod 2\ :sup:`20` >= 2\ :sup:`19`.
Contexts in flight must lie within 2\ :sup:`19` slots of each other.

- Waiting contexts are kept in deadline order; on equal deadlines the lower
  context number goes first.
- An engine with no running and no displaced context takes the earliest
  waiting context; engine 0 first when both can.
- A URLLC descriptor in the grant input register that passes its checks
  starts at once on an engine that holds nothing after the check cycle (no
  running and no displaced context, or one whose only context ends in that
  cycle), if it beats every waiting context. It takes the preempt start,
  displaces nothing and is not counted in ``ENGINEn_PREEMPT``. Engine 0 goes
  first when both can.
- Otherwise such a descriptor, if its deadline beats the running context of
  an engine that holds no displaced context, preempts, unless no other
  context waits and an engine holds nothing after the check cycle. An engine
  that holds nothing takes the earliest waiting context, so a waiting
  context that beats the descriptor does not keep it from preempting. Among
  the engines it can preempt it takes the one whose running context has the
  latest deadline, engine 0 on a tie. Otherwise it waits in deadline order.
- No engine takes a waiting context or resumes a displaced one while a
  descriptor is checked, nor while an accepted descriptor that did not start
  in its check cycle is written to the context stores. That descriptor
  enters the waiting table first and competes in deadline order.
- When a context ends on an engine that holds a displaced context D, the
  earliest waiting context W starts there if W is URLLC, beats D, and the
  other engine is not free. Otherwise D resumes.
- A context ends when the modulator has taken its last beat and every
  codeword requested for it has arrived up to its ``cw_last``. Its context
  number can be used again once ``CONTEXT_DONE`` shows the end, and no late
  beat of the old context can reach the new one's slot.
- A context whose allocation has no resource element sends no beat, and ends
  once the codewords requested for it have arrived.

Preemption
----------

The displaced context keeps, on its engine, its codeword slot (with its coded
UCI and any codeword still arriving for it), the output half of the banks,
and its record in the context store. The preempting context takes the other
slot and the other half. A code block that the displaced context was loading
into that half is dropped and loaded again from its slot when it resumes.

Words already in the port register are sent. Words behind it are discarded,
and the saved record describes the first word that was not yet in the port
register, so the resumed stream is bit-exact whatever ``modN_ready`` does.

The preempt sequence is counted from T0, the cycle in which beat 1 of the
preempting descriptor is in the grant input register, to T1, the cycle in
which the engine issues its first read request to the codeword slot of the new
context. T1 - T0 is at most 10 cycles, and is kept in ``ENGINEn_PREEMPT``. In
these cycles the preempt decision is made (T0), the displaced context's record
is written, and the engine is loaded from the grant input register. The new
context's first code-block request goes to the segmenter ahead of any other.
The requirement's limit of 10 cycles is read as this count, because the new
context can have no codeword at T0: its first code block must still pass the
MAC buffer, the segmenter and the LDPC encoder. The read request waits for
the slot entry that it addresses.

A URLLC descriptor that starts at once on an engine that holds nothing runs
the same sequence with no record to write, and reads its first codeword at
the same T1 - T0. It is not kept in ``ENGINEn_PREEMPT``.

The displaced context's record is written once its output state is final,
which is within the T0 to T1 window unless the modulator holds ``modN_ready``
low with a word in the port register. The record write then follows when that
word leaves. The new context does not wait for it, so T1 is not affected.

A resumed context that is displaced again before its multiplexer is loaded
keeps its record, because the multiplexer state there is still the one to
resume from. The code blocks that it requested since its resume are held in
the engine, and its next resume takes them in place of the record's counts,
so it asks for no code block twice.

When a displaced context resumes, its next word is in the port register
(``modN_valid`` high) at most R cycles after the context that ran before it
ends, that is, after the latest of that context's last word, its last
codeword beat and its last UCI beat. The bound holds when every code block with bits in that word
already had bits in an earlier word of the resumed context (or the word holds
UCI only), and when no codeword or UCI beat of the resumed context arrives
after that end. A word that starts a code block can also wait for that block
to be loaded again and for its codeword.

R is the sum of the steps of a resume. Let L be ``LANES``, S the allocation's
symbols (``symbols``), n the number of levels of the UCI placement whose
stream has bits (HARQ-ACK or the reserved REs, CSI part 1, CSI part 2 and,
with reserved REs, HARQ-ACK) and h = 13 when ``g_ack_reserved`` > 0, else 0.
Every division and shift-and-add sum below takes one cycle a bit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - The engine reports the end, and the scheduler starts the resume.
     - 4
   * - The engine reads record words 0 and 1, derives the sizes and finds
       the resume column with a 21-bit division. With short code blocks
       (see Code-block sequencing) it first steps back from the last
       requested block to the one that holds the first unsent bit, one block
       a cycle (*k* blocks, at most 62).
     - 37, or 38 + *k* with short code blocks
   * - The plan scans each level's symbols (1 + S a level). Each level's
       spread symbol takes a 12-bit division, a 12-bit sum and four products,
       then L cycles to fill its pattern (29 + L). HARQ-ACK over reserved REs
       scales its spacing (h). Each level then locates the resume position
       with one more 12-bit division (15 a level).
     - P = 67 + 4 S + n (29 + L) + h
   * - The first pass runs through the multiplexer pipeline into the port
       register.
     - 13

The resume of a word in a bank-mode block therefore takes at most R = 54 + P
cycles, and R = 117 + P with short code blocks. In direct mode, bit selection
rebuilds the rows of the resumed block while the plan runs. It sets up the Qm
rows in 44 + 3 Qm cycles (two 21-bit divisions and three cycles a row), then
writes the W = Qm min(32, ceil(E / (64 Qm))) row words that the reader needs
ahead of it, one every 64 / L cycles, with at most 2 Qm extra cycles where
rows cross the filler bits or the end of the buffer. The reader and the
pipeline then take 19 cycles. A word with bits of a direct-mode block is
therefore in the port register within R = max(54 + P, 104 + 5 Qm + 64 W / L)
cycles.

For example, a context of 14 symbols with HARQ-ACK and both CSI parts in bank
mode resumes within 456 cycles at L = 64 and 360 cycles at L = 32. A
direct-mode block at Qm = 8 with rows of 32 words or more and no UCI resumes
within 400 and 656 cycles.

Code-block sequencing
---------------------

An engine requests code block *r* + 1 of a context only when code block *r*
is loaded into the banks and every bit of the code blocks before *r* has
entered the port register, unless the context has short code blocks. The
slot then never holds a code block that a preemption could still need to
reload.

A context whose rows hold at most 64 bits (E / Qm <= 64 for its larger E)
has short code blocks, and a word can hold bits of three or more of them.
Such a context keeps every block in one bank half (see Interleave banks),
and its engine requests code block *r* + 1 once code block *r* is loaded
and the first UL-SCH bit that has not entered the port register lies at
most 62 bits before the first bit of code block *r*. Every code block that
starts in the first word not yet in the port register can then be
requested, so the context never waits for a block that this rule holds
back. From the block that holds the first unsent bit to the last requested
block there are at most 64 blocks, all in that half but the last requested
one, which is in the slot. Every context whose E allows a word with bits of
three code blocks has short code blocks, since such a word needs a block of
at most 62 bits.

In direct mode code block *r* + 1 is requested once every bit of code block
*r* has entered the port register but for those of the word that straddles
into block *r* + 1. Block *r* has then been written to the banks in full, and
its half is not written again until block *r* + 2 is made. A context displaced
with its first unsent bit in block *r* keeps that half, and on resume the
reader takes the bits of the straddling word from it (see Interleave banks).

Throughput
----------

``LANES`` is 32. The requirements accept 32 to 64 lanes with the throughput
scaling with them, and of the two ends the design at 32 lanes synthesizes
nearest the planned 50,000 cells: 158,046 cells without buffers and ties,
against 217,059 at 64 lanes (run synth-3). Software reads the width from the
``CONFIG`` register.

Each engine sends one 64-bit word a cycle once a code block is loaded, with
the modulator ready, at ``LANES`` = 64. With ``LANES`` = 32 it sends a word
every second cycle. The rate of a code block is counted from its first output
word to its last word that holds no bit of a later code block, because the
straddling word waits for the next code block.

At ``LANES`` = 32, direct-mode blocks are sent at the same rate except where
a row word crosses the filler bits or the end of the circular buffer. Bit
selection makes such a word in mostly three takes, and the reader's head
start of 32 words covers only some of those takes. A block with many such
words therefore falls short of the rate. The lowest block that the bench's
direct run measures (Qm 4 on three layers, E 519,048, Ncb 2,683, k0 640)
sends 8,111 words in 16,366 cycles, 0.991 of the rate, and sign-off lists
that figure as a miss. Every other direct-mode block of the run sends at the
full rate.

At ``LANES`` = 64, blocks at Qm 6 and 8 fall short for another reason. Bit
selection then makes one row word a cycle, as fast as the reader takes them,
and the bank write register waits one cycle in every Qm, because the reader
reads the next word of every row from all Qm banks in that cycle. Once the head
start is spent, each of these cycles is lost. With the modulator always
ready, a Qm 6 block on three layers (E 370,332, Ncb 12,000, k0 10,320) sends
5,787 words in 6,575 cycles, 0.880 of the rate, and a Qm 8 block (E 203,424,
Ncb 8,800, k0 7,568) 0.953. The Qm 4 block above loses mostly to its
crossings at 64 lanes and reaches 0.956. At 32 lanes bit selection needs two
cycles a row word, and the waits of the write register cost nothing.

The LDPC return port is shared by both engines and carries 64 bits a cycle, so
at high code rates the rate over a whole transport block is set by ``cw_``
(396 beats for a base-graph-1 codeword at Zc = 384), not by the engines.

Size
----

The plan gave the block about 50,000 cells, 17,000 for each engine. With
every module kept, the design synthesizes to the counts below at ``LANES`` =
32 (``make unit-table`` on the RTL of commit cfe69e6, cells without buffers
and ties), and these replace the plan's as the design's size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - UCI multiplexer, engine 0 and engine 1
     - 44,072 and 44,052
     - 4,414 each
   * - Engine core without the multiplexer, engine 0 and engine 1
     - 27,778 and 27,536
     - 3,164 each
   * - SRAM macros
     - 22
     - 0
   * - Segmenter
     - 6,769
     - 862
   * - Grant scheduler
     - 6,407
     - 1,297
   * - Registers
     - 2,241
     - 422
   * - UCI port, resets, clock divider and top level
     - 629
     - 164
   * - Whole design
     - 159,506
     - 17,901

In a multiplexer the largest parts are its own pipeline (10,044 cells), the
planner (7,200), the UCI fetch (6,582), the UL-SCH gather (2,973), four
pattern generators and six deposit networks of about 1,000 each. In an
engine core, bit selection has 8,151 cells and the bank reader 6,473.

The flow's synthesis flattens the units inside each engine and at the top
level, so that constants, equal registers and shared terms cross the unit
boundaries. It keeps the engines, the reset stages, the clock gates, the
divider, the UCI port and the SRAM wrappers as modules. The netlist then
had 149,534 cells without buffers and ties and 17,967 flops (sign-off's
size check on the synthesis of run route-13), against the 150,000 that
sign-off allows. The RTL of commit 225158a synthesizes to 150,241 cells and
18,043 flops (sign-off's size check in run route-15), 241 over that bar. Each engine loses about 6,000 cells to the flattening (run
synth-7, 147,097 cells before the mends listed under RTL freeze).

Resets
------

The reset behaviour at the ports is in :doc:`interface`. Inside, ``rst_n``
returns the scheduler, the segmenter and both engines to idle with every
context dropped, and holds both engine clock gates open so that the engines'
registers see the reset. ``s_axi_aresetn`` returns the register file to its
reset values.

``rst_n`` is registered once for the top level and once for each unit
(scheduler, segmenter, UCI port, register file and each engine), all in the
same cycle, so that each unit's synchronous reset tree starts beside the
unit. Each copy is a ``ulbp_reset_stage`` instance of its own.

RTL freeze
----------

The RTL is frozen at commit 79b7013: the files under ``rtl/`` and
``design.json`` of that commit. The freeze fixes the outline that the flow
derives from that RTL's netlist at 53% starting utilization (runs synth-3 and
place-17):

- die 368.28 x 184.14 um (67,815 um2), from (0, 0), 674 rows;
- core 366.12 x 181.98 um, 1.08 um inside the die on every side.

The freeze first gave 671 rows (die 366.66 x 183.33 um, core 364.50 x
181.17 um). Synthesis has since kept the RTL's encoding of every state
register (run synth-5), because sign-off's rtl check of run route-6 could not
pair the UCI planners' ``step`` register, which synthesis had recoded one-hot.
That change left the RTL as it was; its netlist grew from 20,454 to 20,568 um2 of cells,
which needed 672 rows at 53% starting utilization (die 367.20 x 183.60 um,
run route-7). The changes below bring it to 20,706 um2 and 674 rows (run
route-8), and the outline follows that netlist by the rule above.

At that commit the bench passes every run bit-exact at 32 and 64 lanes with
one word a cycle per lane, ``make function`` gives 98.57% of lines and
96.83% of branches and catches 28 of 30 and 19 of 20 mutants, whose three
survivors are proved equivalent (``make proofs``), and placed setup meets at
SS with ideal clocks (run place-17). The count, 158,046 cells without
buffers and ties, is over the 150,000 that sign-off allows, and that miss is
listed with the per-unit table of run synth-3.

A later change to the RTL needs a reason from a report, a review or a failing
test, and its commit names that reason. The outline changes only with a
change of the RTL or of synthesis that does not fit it.

Synthesis that flattens the units inside each engine and at the top level
(run synth-7) leaves the RTL as it is and gives 19,250 um2 of cells, which
fits the frozen outline at 50.7% starting utilization, so the outline stays
at 674 rows. The floorplan script and the floorplan check hold the die to it.

Changes since that freeze:

- Bank reader (``ulbp_engine_reader``): each bank's share of a take is
  formed in a unit of its own (``ulbp_engine_reader_bank``), which cuts the
  bank word at the take's first column and places its bits among the take's
  at the current Qm, and the reader ORs the eight shares per take bit. Bits
  of the last-take offset that are equal at every Qm are read as constants.
  Reason: on the routed design of run route-7, setup at SS missed by
  185.9 ps on engine 0's ``held_data``. Synthesis had made the take's
  multi-way select into a serial and-or chain whose gates stood beside each
  bank's read pins in turn, about 85 um apart, and sign-off's rtl check found
  no partner for the offset's bit 5, a register that holds 1 at every Qm at
  32 lanes. The old and new reader were proved equal with Yosys
  (``equiv_simple`` and ``equiv_induct``) at 32 and 64 lanes, every register
  and output, except ``word_end`` in states in which the old offset register
  still holds its power-up value, which no block reaches because the offset
  is loaded with the block.
- UCI multiplexer (``ulbp_uci_mux``): the y marks of the merged lanes
  (``stage9_only``) are kept for odd lanes only, and the register that held
  the last scrambled bit of a word for a y placeholder in lane 0 is gone. A y
  placeholder is the second bit of its resource element, and every element
  starts on an even lane, since Qm is even wherever placeholders occur, so
  neither was ever read. Reason: synthesis removed both as unread, and
  sign-off's rtl check of run route-7 found no partner for these 34 RTL
  registers. The old and new multiplexer were proved equal with Yosys
  (``equiv_simple`` and ``equiv_induct``, 28,606 points, every one proved).

- Segmenter (``ulbp_segmenter``): ``tb_req_valid`` is the request register
  (now ``fetch_request``) gated by the unit's reset, as every other core valid
  and ready already was. Reason: sign-off's gate-level simulation of the final
  netlist of run route-9 failed every bench run from its third random start,
  with ``tb_req_valid`` high after the first edge of the core reset. The
  unit's reset comes through a register stage, so the request register clears
  one edge after the stage does, and the interface holds the port low from the
  first edge (document Interface, section Resets). The four-state simulation
  now checks every core valid and ready from that edge and fails on the old
  RTL. The old and new segmenter were proved equal with Yosys
  (``equiv_simple`` and ``equiv_induct``, every point), with the port left out
  of the match and the old register paired with the new one.
- Engine core (``ulbp_engine``): a preempt start that finds the running
  context ended in that cycle is taken as a plain start, and a displaced
  context ends only while another context runs. Reason: the scheduler counted
  that end and kept no displaced context while the engine kept one, so a later
  resume on that engine read the wrong bank half and sent wrong UL-SCH bits.
- Engine core (``ulbp_engine``): until the multiplexer is loaded, the
  code-block request compares the context's own committed UL-SCH count, 0
  for a new context and the saved count for a resumed one. Reason: it
  compared the previous context's count, which let code block 2 be requested
  before any bit of code block 0 had entered the port register, and a
  preemption then lost code block 1.
- Engine core (``ulbp_engine``): a context whose rows hold at most 64 bits
  keeps its code blocks in one bank half at addresses set by the block index,
  requests code block *r* + 1 once block *r* is loaded and starts at most 62
  bits after the first unsent UL-SCH bit, and on resume steps back to the
  block of that bit. Reason: a word with bits of three code blocks waited for
  a block that the old rule held back, so an E below 64 deadlocked the
  engine.
- Scheduler (``ulbp_scheduler``): a URLLC grant preempts only while no
  engine is free, and a free engine takes it from the waiting table. A
  displaced context also resumes when its engine's context ends while the
  other engine is free. Reason: a URLLC grant that arrived while one engine
  held nothing displaced the other engine's context and left the free
  engine idle.
- Scheduler (``ulbp_scheduler``): reject cause 4 also covers Ncb > N, with
  N formed as 66 Zc or 50 Zc from shifts in the beat-0 check. Reason: the
  check compared Ncb with 25,344 only, so a descriptor with Ncb > N was
  accepted and its context ran.
- Clock divider (``ulbp_clock_divider``): ``reg_clk_phase`` takes the
  toggle's next value ANDed with its own inverted state, which equals the
  toggle from the second rising edge of ``clk`` after power-up and keeps a
  flop that synthesis does not merge with the clock gate's enable. Reason:
  from about half of the power-up states, resets that were never asserted
  together left ``reg_clk_phase`` one ``clk`` cycle off ``reg_clk``, and a
  register master that followed it saw one read answered twice.
- Engine core (``ulbp_engine``): a context displaced after its load and
  before its multiplexer started keeps its c\ :sub:`init` in bits 30:0 of
  record word 1, marked by bit 254, and its resume takes it from there. A
  context displaced before its first load runs as a new context at its
  resume. Reason: the resume formed c\ :sub:`init` again from the carrier
  registers, so a carrier write while the context was displaced changed its
  scrambling.
- Scheduler (``ulbp_scheduler``): no engine takes a waiting context or
  resumes a displaced one while a descriptor is checked, or while an accepted
  descriptor that did not start at its check waits for its table insert. A
  URLLC descriptor that beats every waiting context starts at its check on
  an engine that holds nothing after that cycle. Reason: an engine that took
  a waiting context in the check cycle was neither free nor open to
  preemption, so a URLLC grant with an earlier deadline waited for that
  whole context to end, and from the waiting table its first codeword read
  would follow T0 by 12 cycles.
- Engine core (``ulbp_engine``): a resumed context that is displaced again
  before its multiplexer is loaded keeps its record, and the engine holds
  the code-block progress that it made since its resume for the next resume.
  Reason: the engine kept the record of the first displacement alone, so a
  context that had requested code block 0 after its resume asked for it
  again after its second resume, where code block 1 was due.
- Scheduler (``ulbp_scheduler``): an engine that holds nothing after the
  check cycle keeps a URLLC grant from preempting only while no other
  context waits. Reason: such an engine took a waiting context that beat the
  grant, once the hold on table starts ended, and the grant waited behind it
  for that whole context instead of preempting a running context whose
  deadline it beat.

The RTL was first frozen at commit 1ea84ca, with a die of 426.06 x 213.03 um
(runs place-8 and place-9). The changes below broke that freeze, and the
last of them led to the freeze above.

Changes after the freeze:

- Register port reset (``ulbp_regs``): ``s_axi_bvalid``, ``s_axi_rvalid``,
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are held low while
  the register domain's sampled reset is set. Reason: the gate-level simulation of the
  synthesized netlist failed from a random power-up state in which both resets
  stop ``reg_clk`` before its first edge, so ``s_axi_rvalid`` kept its power-up
  value through the reset; the four-state reset simulation, started from that
  state, then showed the readies unknown in the first cycles after the reset.
- State registers of the segmenter (``state``, ``tail_phase``), the select
  unit (``setup_state``) and the scheduler (``grant_state``) carry
  ``fsm_encoding = "none"``, and synthesis reads the RTL without implicit
  memories. Reason: sign-off's rtl check on the routed design of run route-1
  could not pair the one-hot registers into which synthesis had recoded these
  state machines with the RTL's, nor the registers that read them or the
  unpacked arrays that synthesis had turned into memories.
- Engine core, select unit, reader, slot ports and scheduler: data registers
  that are always written before they are read lose their reset, pipeline
  fields that follow a valid bit move out of the reset blocks, the reader
  derives each bank's first word with one adder, the select unit keeps only
  the upper bits of its direct-mode reach, and the scheduler's ``start_ctx``
  is its ``running_ctx``. The segmenter shifts the raw word into its aligner
  whether or not the word is taken. Reason: the synthesis of each unit was over its
  estimate (engine core about 41,700 cells against 17,000 for the whole
  engine), and the equivalence check paired registers that synthesis had
  merged (``start_ctx``, the reach's low bits) with nothing.
- Clock divider (``ulbp_clock_divider``): ``reg_clk_phase`` toggled from its
  own state instead of taking the toggle's next value. Reason: synthesis
  merged the two flops, so the port was driven by the enable of the register
  clock gate. That copy followed the toggle only after a reset in which both
  resets were asserted together.
- UCI multiplexer (``ulbp_uci_mux`` and its units), UCI fetch and
  scheduler: the multiplexer is redesigned with running RE patterns per
  stream and deposit networks whose width follows ``LANES``, HARQ-ACK of one
  or two bits uses the reserved REs of TS 38.212 clause 6.2.7, and coded UCI
  of any size is fetched in pieces by offset, so reject cause 2 is gone.
  Reason: the sign-off run of commit b29b1b9 counted 256,262 cells against
  the 150,000 that sign-off allows, the two multiplexers were 62% of the
  standard-cell area, and the outline that size set put the engine clock
  trees out of reach of the insertion and skew targets (run route-1).
  This change breaks the freeze: the outline above no longer follows from
  the netlist, and the freeze is declared again, with a new outline, once
  the size reductions of run synth-1's table are made.
- UCI fetch, segmenter, scheduler, engine core and registers: the UCI
  stream buffers and window follow ``LANES`` and read one entry ahead, the
  segmenter aligns in two steps and runs both CRCs on the aligned word, bit
  selection caches one slot entry with a ``LANES``-bit tail per row, the bank
  reader has one write register, the scheduler compares its head candidates
  in pairs, ``LANES`` is 32, and a read-only ``CONFIG`` register gives
  ``LANES``. Reason: run synth-1 counted each of these units over its
  estimate, and the bench inferred the width from the output rate, so it
  could not judge a width other than 64 (run synth-2).
- UCI multiplexer and engine core: the multiplexer's held committed state
  takes the saved record in the load cycle, so the copy of the record and the
  scrambler's copies of its state are gone. The plan maps the DMRS mask with
  one shift, writes each stream's fields per element and places each pattern
  unit's running position from its placing step. The UL-SCH buffer keeps 192
  bits in banks of ``LANES`` bits. The last word's tail is no longer cleared,
  because the word register is 0 beyond the pass. Bit selection keeps only
  each row's run, writes a row word's bank, address and end flags into its
  queue place when the place is reserved, and takes from the slot's read
  register, which replaces the 128-bit entry cache. The context store's write
  data is one two-way select. A displaced context keeps the bank half of a
  direct-mode block whose next block was requested, which replaces the carry
  register of each slot and the reader's carry path, and both codeword slots
  share one write bus. Reason: the design at 32 lanes synthesized to 171,544
  cells against the planned 50,000 (run synth-2). Measured with
  ``flow/unit_size.sh`` at 32 lanes as each change was made, bit selection
  went from 8,671 to 7,182 cells, the reader from 6,467 to 5,269 and the slot
  ports from 1,719 to 1,335, and a synthesis of ``ulbp_uci_mux`` that keeps
  its hierarchy went from 40,968 to 38,897 cells before the plan and UL-SCH
  buffer changes, which removed 101 and 204 cells more.
