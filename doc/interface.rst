Interface
=========

ULBP has one clock input, two resets, eleven valid/ready interfaces on
``core_clk`` and an AXI4-Lite register port on ``reg_clk``. This page gives
what you see at each port and register, enough to verify the block from. The
processing behind the ports is in :doc:`specification`.

Conventions
-----------

Every valid/ready interface follows the AXI-Stream rule. A beat transfers in a
cycle where ``_valid`` and ``_ready`` are both high on the rising edge of
``clk``. Once ``_valid`` is high it stays high, with ``_data``, ``_ctx``,
``_last`` and any side information unchanged, until the beat transfers. The
block never makes its ``_valid`` outputs wait for a ``_ready`` input.

Bits of every stream are sent least significant first. Bit *i* of a bit
sequence (a transport block, a code block, a codeword, a coded UCI stream or
the scrambled output) is carried in bit ``i mod W`` of beat ``floor(i / W)``,
where *W* is the data width of the port. Bits of the last beat beyond the end
of the sequence are sent as 0 by the block and are ignored by the block when
it receives them.

A context is one PUSCH codeword of one grant, named by a 5-bit context number.
L1 software chooses the number (``grant_ctx``), and every request and beat
that belongs to the context carries it in its ``_ctx`` field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz. The register clock is divided from it inside the block.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``s_axi_aresetn``
     - in
     - 1
     - Register-domain reset, active low, synchronous to ``reg_clk``.
   * - ``reg_clk_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of ``reg_clk``,
       from the second rising edge of ``clk`` after power-up. The register
       master samples and drives the AXI4-Lite port on those edges.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - Scan shift enable and the eight scan chains. ``scan_en`` must be low in
       functional operation.
   * - ``grant_valid``, ``grant_ready``, ``grant_data[127:0]``, ``grant_ctx[4:0]``, ``grant_last``
     - in, out, in, in, in
     -
     - Grant descriptors, two beats each.
   * - ``tb_req_valid``, ``tb_req_ready``, ``tb_req_ctx[4:0]``, ``tb_req_data[23:0]``
     - out, in, out, out
     -
     - Requests for transport-block words from the MAC buffer.
   * - ``tb_valid``, ``tb_ready``, ``tb_data[63:0]``, ``tb_ctx[4:0]``, ``tb_last``
     - in, out, in, in, in
     -
     - Transport-block words from the MAC buffer.
   * - ``cb_valid``, ``cb_ready``, ``cb_data[63:0]``, ``cb_ctx[4:0]``, ``cb_last``, ``cb_info[9:0]``
     - out, in, out, out, out, out
     -
     - Code blocks to the LDPC encoder.
   * - ``cw_valid``, ``cw_ready``, ``cw_data[63:0]``, ``cw_ctx[4:0]``, ``cw_last``
     - in, out, in, in, in
     -
     - Encoded codewords from the LDPC encoder.
   * - ``uci_req_valid``, ``uci_req_ready``, ``uci_req_ctx[4:0]``, ``uci_req_stream[1:0]``, ``uci_req_offset[10:0]``, ``uci_req_data[11:0]``
     - out, in, out, out, out, out
     -
     - Requests for coded UCI bits from the UCI encoder.
   * - ``uci_valid``, ``uci_ready``, ``uci_data[31:0]``, ``uci_ctx[4:0]``, ``uci_last``
     - in, out, in, in, in
     -
     - Coded UCI bits from the UCI encoder.
   * - ``modN_valid``, ``modN_ready``, ``modN_data[63:0]``, ``modN_ctx[4:0]``, ``modN_last``, ``modN_qm[3:0]``
     - out, in, out, out, out, out
     -
     - Scrambled codeword words to the modulator, one port per engine (N = 0, 1).
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     -
     - AXI4-Lite slave, 12-bit address, 32-bit data, on ``reg_clk``. AWPROT and
       ARPROT are not used and are not ports.

Grant port
----------

A descriptor is two beats with the same ``grant_ctx``: beat 0 with
``grant_last`` low, then beat 1 with ``grant_last`` high. Other beats may not
come between them. ``grant_ready`` is low while the block is in core reset and
while the grant input register still holds a descriptor that the scheduler has
not taken.

The block checks each descriptor once beat 1 has arrived, and rejects it when
any of the following holds. A rejected descriptor is dropped, and the cause
goes to ``REJECT_INFO``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cause
     - Condition
   * - 1
     - The context number is in use: waiting, running or displaced.
   * - 2
     - Reserved. The block never reports it, because coded UCI of any size is
       accepted.
   * - 3
     - Framing: beat 1 without a beat 0 before it, or beat 0 and beat 1 with
       different context numbers. A beat 0 followed by another beat 0 replaces
       the first one without a rejection.
   * - 4
     - A field is out of range: Qm not in {1, 2, 4, 6, 8}, C = 0, C0 > C,
       Zc = 0, Ncb = 0, Ncb > 25,344 or Ncb > N, k0 >= Ncb, K' > K, no
       PUSCH symbol (``symbols`` = 0), first symbol plus symbol count over
       14, PRB count 0 or over 273.

A check that fails under several causes reports the lowest cause number. On a
framing rejection ``REJECT_INFO`` gives the context of the beat with
``grant_last`` high, and cause 4 is not evaluated, because there is no whole
descriptor.

The block does not check that C, K' and Zc agree with A (TS 38.212 clause
5.2.2), that each E is a multiple of NL x Qm, or that the coded UCI sizes are.
Such a descriptor gives undefined output for its own context.

Descriptor layout
^^^^^^^^^^^^^^^^^

Beat 0 (``grant_data`` with ``grant_last`` low):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``deadline``
     - Slot number by which the codeword must be sent, compared modulo 2^20.
   * - 20
     - ``urllc``
     - The grant may preempt a running context.
   * - 22:21
     - ``carrier``
     - Aggregated carrier 0 to 3. Selects the carrier's RNTI and nID registers.
   * - 23
     - ``nid_select``
     - 0: nID is ``CARRIERn_NID_CELL``. 1: nID is ``CARRIERn_NID_DATA``.
   * - 44:24
     - ``tbs``
     - Transport block size A in bits, a multiple of 8.
   * - 52:45
     - ``cb_count``
     - Number of code blocks C.
   * - 66:53
     - ``k_prime``
     - K', the code block size before filler bits, CRC24B included.
   * - 75:67
     - ``zc``
     - Lifting size Zc.
   * - 76
     - ``bg``
     - 0: LDPC base graph 1, K = 22 Zc, N = 66 Zc. 1: base graph 2, K = 10 Zc, N = 50 Zc.
   * - 80:77
     - ``qm``
     - Modulation order Qm: 1, 2, 4, 6 or 8.
   * - 82:81
     - ``layers``
     - Number of layers NL minus 1.
   * - 97:83
     - ``ncb``
     - Circular buffer length Ncb, limited-buffer rate matching included.
   * - 112:98
     - ``k0``
     - Start position k0 of the redundancy version.
   * - 114:113
     - ``ack_ph``
     - Placeholder pattern of the coded HARQ-ACK: 0 none, 1 one-bit code, 2 two-bit code.
   * - 116:115
     - ``csi1_ph``
     - Placeholder pattern of coded CSI part 1, coded alike.
   * - 118:117
     - ``csi2_ph``
     - Placeholder pattern of coded CSI part 2, coded alike.
   * - 127:119
     - reserved
     - Must be 0. The block does not use them.

Beat 1 (``grant_data`` with ``grant_last`` high):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``e_small``
     - E of the first C0 code blocks. The other C - C0 code blocks take
       ``e_small`` + NL x Qm.
   * - 35:20
     - ``g_ack_reserved``
     - Coded bits reserved for HARQ-ACK of one or two bits (G\ :sub:`ACK,rvd`
       of TS 38.212 clause 6.2.7, computed as for two bits), a multiple of
       NL x Qm. 0: no reservation, HARQ-ACK is absent or has more than two
       bits.
   * - 39:36
     - reserved
     - Must be 0. The block does not use them.
   * - 47:40
     - ``c0``
     - C0, the number of code blocks that take ``e_small``.
   * - 61:48
     - ``dmrs_mask``
     - Bit *l* set: OFDM symbol *l* of the slot carries DMRS.
   * - 62
     - ``dmrs_data``
     - 1: DMRS symbols carry UL-SCH data on half of their subcarriers (one CDM
       group without data). 0: they carry no data.
   * - 66:63
     - ``first_symbol``
     - First OFDM symbol S of the PUSCH allocation.
   * - 70:67
     - ``symbols``
     - Number of OFDM symbols of the allocation, 1 to 14.
   * - 79:71
     - ``prbs``
     - Number of PRBs, 1 to 273. Each non-DMRS symbol has 12 x ``prbs`` resource elements.
   * - 95:80
     - ``g_ack``
     - Number of coded HARQ-ACK bits, a multiple of NL x Qm. With
       ``g_ack_reserved`` not 0, at most ``g_ack_reserved``, and 0 is allowed.
   * - 111:96
     - ``g_csi1``
     - Number of coded CSI part 1 bits, a multiple of NL x Qm.
   * - 127:112
     - ``g_csi2``
     - Number of coded CSI part 2 bits, a multiple of NL x Qm.

The block does not check that the sum of E over the code blocks equals the
UL-SCH bits of the allocation. If it is smaller, the UL-SCH resource elements
after the last code block's bits are sent as 0 before scrambling. If it is
larger, the context ends when the allocation is full: its bits beyond the
allocation are not sent, code blocks not yet requested are not requested, and
a codeword that arrives for it later is dropped and counted.

Transport-block port
--------------------

The block issues one request at a time and waits for the response's last beat
before it issues the next. A request asks for consecutive 64-bit words of the
transport block of ``tb_req_ctx``:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``word``
     - Index of the first word. Word *w* holds transport-block bits 64 *w* to 64 *w* + 63.
   * - 23:16
     - ``count``
     - Number of words, 1 to 255.

The MAC buffer answers with ``count`` beats in order, ``tb_last`` on the final
one and ``tb_ctx`` equal to the request's context. ``tb_ready`` is high only
while a response is due. The block takes beats until ``tb_last``. If the
response is shorter than ``count``, the missing words count as 0. Beats after
``count`` are taken and dropped. A beat whose ``tb_ctx`` differs from the
request's is used as the next word all the same. A short or long response, or
such a beat, sets ``STATUS.tb_error``.

Code-block port
---------------

Each code block of K bits (fillers included, sent as 0) goes out as
ceil(K / 64) beats with ``cb_last`` on the final one. ``cb_info`` holds
{``bg``, ``zc[8:0]``} of the context on every beat. Code blocks of one context
are sent in order, and code blocks of different contexts never interleave
within a block.

Codeword port
-------------

The LDPC encoder returns one codeword for each code block, in the order in
which the code blocks were sent, as ceil(N / 64) beats with ``cw_last`` on the
final one. The codeword is d\ :sub:`0` to d\ :sub:`N-1` of TS 38.212 clause
5.3.2, with filler positions sent as 0. ``cw_ready`` is high except in core
reset, so the port never blocks. A beat whose ``cw_ctx`` owns no codeword slot
is taken, dropped and counted in ``CW_DROP_COUNT``.

UCI port
--------

The block issues one request at a time. A request asks for consecutive 32-bit
words of one coded stream of ``uci_req_ctx``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``uci_req_stream``
     - 0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2.
   * - ``uci_req_offset``
     - Index of the first word. Word *w* holds bits 32 *w* to 32 *w* + 31 of
       the stream.
   * - ``uci_req_data``
     - Number of words, 1 to 2,048.

The UCI encoder answers with ``uci_req_data`` beats, words ``uci_req_offset``
to ``uci_req_offset`` + ``uci_req_data`` - 1 in order, ``uci_last`` on the
final beat and ``uci_ctx`` equal to the request's. Bit 0 of the first beat is
bit 32 x ``uci_req_offset`` of the stream. Short, long and mistagged responses
are handled as on the transport-block port and set ``STATUS.uci_error``.

A stream of G coded bits whose context fits the whole layout of the slot is
asked for in one request, offset 0 and ceil(G / 32) words. Larger coded UCI is
asked for in pieces at offsets that are multiples of 32 (see
:doc:`specification`, codeword slot map, for the layouts, the sizes and the
order of the requests). A word of a stream is asked for at most once while its
context runs, also across a preemption. The encoder must be able to answer any
offset of a stream, and must keep a context's coded UCI until the context has
ended.

For a stream whose placeholder field is not 0, the encoder sends the coded bits
with a 0 in every placeholder position. The block marks placeholders by
position (see :doc:`specification`, scrambling).

Modulator ports
---------------

Engine N sends the scrambled bits of each context it runs on ``modN_``, 64 bits
a beat, from bit 0 of the codeword. ``modN_ctx`` names the context and
``modN_qm`` its modulation order. ``modN_last`` marks the final beat of the
codeword. When a context is preempted, its beats stop and the preempting
context's beats follow. When it resumes, its beats continue with the first beat
that had not been sent, with every bit as it would have been without the
preemption. A beat that was presented with ``modN_valid`` before the stop is
always sent; the stop never withdraws it.

Registers
---------

Registers sit on ``reg_clk``. Addresses are byte addresses of 32-bit words; the
port ignores address bits 1:0. Writes honour ``s_axi_wstrb``. An access to an
address outside the table returns SLVERR (``2'b10``), reads return 0 there, and
writes there change nothing. Every other access returns OKAY. Reads of
reserved bits return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x554C_4250.
   * - 0x004
     - ``STATUS``
     - W1C
     - [0] ``grant_rejected``, [1] ``cw_dropped``, [2] ``tb_error``,
       [3] ``uci_error``. Each bit is set by its event and cleared by writing 1.
   * - 0x008
     - ``REJECT_INFO``
     - RO
     - [4:0] context of the last rejected descriptor, [10:8] its cause,
       [31:16] number of rejected descriptors, saturating at 0xFFFF.
   * - 0x00C
     - ``CW_DROP_COUNT``
     - RO
     - [15:0] codeword beats dropped, saturating at 0xFFFF.
   * - 0x010
     - ``ENGINE0_PREEMPT``
     - RO
     - [7:0] T1 - T0 of engine 0's last preemption in cycles, [31:16] its
       number of preemptions, saturating.
   * - 0x014
     - ``ENGINE1_PREEMPT``
     - RO
     - The same for engine 1.
   * - 0x018
     - ``CONTEXT_ACTIVE``
     - RO
     - Bit *n*: context *n* is waiting, running or displaced in the core. It
       follows the core also during and after a register reset.
   * - 0x01C
     - ``CONTEXT_DONE``
     - W1C
     - Bit *n*: context *n* has ended (see :doc:`specification`, contexts and
       scheduling). Cleared by writing 1. Accepting a new descriptor for
       context *n* leaves the bit as it is.
   * - 0x020 + 0x10 c
     - ``CARRIERc_RNTI``
     - RW
     - [15:0] n\ :sub:`RNTI` of carrier *c* (c = 0 to 3).
   * - 0x024 + 0x10 c
     - ``CARRIERc_NID_DATA``
     - RW
     - [9:0] n\ :sub:`ID` from the data scrambling identity of carrier *c*.
   * - 0x028 + 0x10 c
     - ``CARRIERc_NID_CELL``
     - RW
     - [9:0] physical cell identity of carrier *c*.
   * - 0x060
     - ``CONFIG``
     - RO
     - [6:0] ``LANES``, the bits that each engine processes per cycle (32 to
       64). An engine sends at most one word every 64 / ``LANES`` cycles on
       average.

All RW fields reset to 0. An engine reads the RNTI and nID of a context's
carrier once, when it first loads the context, a few cycles after the context
starts and before its first code-block request. A displaced context keeps the
scrambling initialisation formed then at every resume. Later writes take
effect for contexts loaded after them.

When an event sets a W1C bit in the same cycle as a write of 1 clears it, the
bit ends set. When two events meet on one counter in one cycle, both count.
An event in the core shows in its register, and a register write takes effect
in the core, within 16 cycles of ``clk``.

Resets
------

``rst_n`` alone resets the core domain. Every context is dropped: waiting,
running and displaced. ``grant_ready``, ``tb_ready``, ``cw_ready`` and
``uci_ready`` are low, and ``tb_req_valid``, ``cb_valid``, ``uci_req_valid``
and ``modN_valid`` are low, from the first rising edge of ``clk`` with
``rst_n`` low until the first edge with ``rst_n`` high. The register domain
keeps its contents, ``reg_clk`` keeps running at 400 MHz with its phase, and
AXI4-Lite transfers go on. ``CONTEXT_ACTIVE`` reads 0 during and after the
reset. The block records a context's end about two cycles after its last beat,
so a context that ends less than 4 cycles of ``clk`` before the first edge of
the reset can be dropped with the others, and its ``CONTEXT_DONE`` bit then
stays clear. The MAC, the LDPC encoder and the UCI encoder should drop responses
that were due at the reset. A codeword beat that arrives after the reset for a
context from before it is dropped and counted.

``s_axi_aresetn`` alone resets the register domain: every register but
``CONTEXT_ACTIVE``, which goes on showing the core's contexts, to its reset
value, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` low, from the first rising edge of
``reg_clk`` with the reset low until the first edge with it high. The core
domain goes on. Contexts that have started keep their scrambling
initialisation, and events during the reset are not recorded.

With both resets low, the divider stops ``reg_clk`` within 4 cycles of
``clk``. Within 4 cycles of ``clk`` after ``rst_n`` rises, ``reg_clk``
restarts, and the register domain stays in reset for its first two
rising edges, so that it is reset even if both resets rise in the same cycle.
Its first AXI4-Lite transfer can be taken at the third rising edge of
``reg_clk``. If ``s_axi_aresetn`` rises first, ``reg_clk`` stays stopped and
the register domain stays in reset until ``rst_n`` rises, because
``s_axi_aresetn`` is sampled on ``reg_clk``. While the register domain is in
reset, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low whatever state power-up
left, also when both resets stop ``reg_clk`` before its first edge.

Order and conflicts
-------------------

- Two contexts can both want an engine: the earlier deadline goes first; on
  equal deadlines the lower context number; on an idle pair of engines engine 0.
- The segmenter serves one code block at a time. The first code block of a
  preempting context goes first, then the engines alternate.
- The UCI port serves one request at a time, the engines alternating.
- An engine's context store serves the engine before a grant's record write.
- An AXI4-Lite write and read in the same ``reg_clk`` cycle are both served;
  the read returns the value from before the write.
