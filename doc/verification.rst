Verification
============

The testbench ``ulbp_tb`` places the block between models of its neighbours
and checks every beat that leaves it against the output of the reference
model. It was written from :doc:`interface` and :doc:`specification` alone.
It sees the block only at its ports, overrides no parameter and uses no DPI,
so the same bench runs on the RTL and on the netlists. A few checks look
inside the engines and the UCI multiplexers. They are bound into the RTL by
``tests/run_bench.sh`` only (see Checks inside the RTL).

Testbench
---------

Each run loads one case set from ``tests/cases``, which
``model/make_cases.py`` generates from the reference model. A case set holds
the grant beats with the moment at which each is presented, the carrier
registers, and for every descriptor (a job) its transport block, the code
blocks that the block must send, the codewords to return, the coded UCI
streams and the modulator words that the block must send. A context number
can serve several jobs one after the other, so the bench maps a context to
the latest accepted job with that number.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Role
   * - ``ulbp_tb``
     - Top level. Clock and resets, the sequence of each run, the grant
       source, register checks and figures.
   * - ``ulbp_tb_pkg``
     - Case arrays, the progress of every job as the models see it, and
       failure reporting.
   * - ``ulbp_tb_mac_buffer``
     - MAC uplink buffer on ``tb_req_`` and ``tb_``.
   * - ``ulbp_tb_ldpc_encoder``
     - LDPC encoder stand-in on ``cb_`` and ``cw_``.
   * - ``ulbp_tb_uci_encoder``
     - UCI encoder on ``uci_req_`` and ``uci_``.
   * - ``ulbp_tb_modulator``
     - Modulator, one instance on ``mod0_`` and one on ``mod1_``.
   * - ``ulbp_tb_axi_master``
     - AXI4-Lite register master.
   * - ``ulbp_tb_stream_check``
     - Valid/ready rule, one instance on each of the 14 channels.
   * - ``ulbp_tb_reset_check``
     - Port states in core reset, ``cw_ready`` and ``reg_clk_phase``.

Clocks and resets
^^^^^^^^^^^^^^^^^

``clk`` runs at the period of ``+period_ns`` (1.25 ns). The bench has no
register clock of its own. The AXI4-Lite master acts only on the rising edges
of ``clk`` that end a cycle with ``reg_clk_phase`` high, which are the rising
edges of ``reg_clk``, so it drives and samples the port as a master clocked by
``reg_clk`` would. Every run but ``reg_reset`` starts with both resets low
for 16 cycles and releases them in the same cycle. ``reg_reset`` keeps them
apart from power-up (see Reset runs). A run changes ``s_axi_aresetn`` alone
only after a rising edge of ``reg_clk``.

The sequences of a run drive ``grant_``, ``rst_n`` and ``s_axi_aresetn`` on
the falling edge of ``clk``, and the models drive their outputs from clocked
processes. This avoids a race in Verilator, which applies a nonblocking
assignment made by a process that resumes on a rising edge before the
registers of that edge sample it.

Neighbour models
^^^^^^^^^^^^^^^^

The MAC buffer takes one request at a time and answers it with the requested
words of the job's transport block, ``tb_last`` on the final one. It checks
that the requests of each code block cover exactly the words that the case
set gives for it, once and in order, that no request is issued while a
response is due, and that ``tb_ready`` is high only while a response is due.
When a job asks for the first words of code block *r* >= 2, every word that
holds a bit of a block before *r* - 1 and no bit of block *r* must have been
presented on its modulator port, in that cycle or before.

The LDPC encoder stand-in compares every ``cb_`` beat with the expected code
block of its job, in block order, with ``cb_last`` on the last beat only and
``cb_info`` equal to {``bg``, ``zc``} of the descriptor. It fails when the
beats of two contexts interleave within a block or a job sends more than C
blocks. For each complete code block it queues that job's codeword and returns
it on ``cw_`` after a latency drawn for each codeword, strictly in the order
in which the code blocks arrived, for both engines on the one port.

The UCI encoder answers each request with words ``uci_req_offset`` to
``uci_req_offset`` + ``uci_req_data`` - 1 of the stream, and checks each
request against the layouts of the codeword slot map:

- it names stream 0, 1 or 2, and the piece lies inside the stream's
  ceil(G/32) words;
- it starts at the first word of the stream not yet fetched, so that every
  word is asked for once and in order, across preemptions too;
- its size is the whole stream in the whole layout, and in the ring layout
  min(64, W) words at offset 0 and then pieces of min(32, W - offset) words at
  multiples of 32;
- the first requests of a job's streams come in the order HARQ-ACK, CSI part
  1, CSI part 2;
- piece *j* >= 2 of a stream is asked for only once the job's words in and
  before the port register have passed at least 1,024 (*j* - 1) bits of the
  stream, counting bits that HARQ-ACK punctured as passed.

It also checks that ``uci_ready`` is high only while a response is due. The
encoder counts the pieces of each job, and a piece requested after the job's
first modulator word is a refill. A job of the case set can have every one of
its requests answered a given number of cycles late, in place of the run's
latency.

A job of the case set can ask the MAC buffer to answer its first request
short or long by a number of words, or with a first beat whose ``tb_ctx``
names another context, and the UCI encoder to do the same for the first piece
of one stream. The
missing words of a short answer are 0 in the case data, because the block
counts them as 0. Added words carry other data, which the block must drop.

Each modulator compares every beat with the next expected word of its job,
and checks ``modN_qm``, ``modN_last`` on the last word only, that a job stays
on one port, the port that the case set fixes for it, and the job that must
end on that port just before it starts. It records the cycle of every word for
the rate figures, and reports a preemption when a job's beats stop before its
last and another job's beats follow. It also times every resume, from the end
of the job that ran before on the port to the cycle in which the resumed
job's next word is first presented (see Checks in every run).

For a job that the case set marks, a modulator holds ``modN_ready`` low from
the job's first word until another job has ended, which keeps its engine
occupied. For a grant beat that is timed against the last word of a job, it
holds that word in the port register and takes it in the cycle that the grant
source asks for (see Checks in every run).

Every model draws its ready and valid from its own generator, seeded from
``+seed=N`` (1 when not given). A response starts after the model's latency.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 22 18

   * - Run
     - Ready and valid
     - MAC and UCI latency
     - LDPC encoder latency
     - Modulator ready
   * - ``workload``, ``uci``
     - always
     - 2 cycles
     - 2 cycles
     - always
   * - ``stalls``
     - 50%
     - 0
     - 0 to 40 cycles
     - 50%
   * - ``direct``
     - 85%
     - 1 cycle
     - 1 to 24 cycles
     - always
   * - every other run
     - 85%
     - 1 cycle
     - 1 to 24 cycles
     - 85%

The LDPC latency counts from the last beat of the code block. The register
master's ``bready`` and ``rready`` follow the run's ready percentage.

Runs
----

A run is chosen with ``+test=NAME``. Every run ends with ``BENCH PASS`` or
``BENCH FAIL`` and the first error, and prints a line for each phase, each
grant, each preemption, each rejection and each context that completes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Case set
     - What it does
   * - ``workload``
     - workload
     - Nine contexts on both engines at full speed, among them 256QAM at a
       high code rate on each engine, 64QAM, a QPSK grant whose HARQ-ACK fills
       a symbol, CSI, order 1 and two layers. Prints the throughput figures.
       Its activity gives power.
   * - ``coding``
     - coding
     - A = 3,824 and 3,840, C = 1 and C = 36, type A and type B grants with
       HARQ-ACK on one carrier, CSI parts 1 and 2 with placeholders, rv 0 to
       3, Qm 1 to 8, limited buffers, three and four layers, DMRS with data,
       a sum of E short of the allocation. Eight grants with all three UCI
       streams on 3 PRBs, Qm 1 to 8 on one to four layers, place HARQ-ACK
       with step 2, CSI part 1 over two symbols and into the HARQ-ACK
       symbol, and CSI part 2 across a symbol boundary with steps 3 to 9.
       The same eight run again on 5 PRBs on engine 1 while a long context
       holds engine 0. Two grants on 100 PRBs, one on each engine, leave
       more than 4,096 bits of every stream for its partial symbol. Two
       grants follow on engine 0. One has Qm = 6 and E of 2,154 and 2,160,
       whose larger row length of 360 carries into bit 7 in the set-up. The
       other has two blocks of E = 2,159 at Qm = 1, so that the second
       block enters the UL-SCH buffer at offsets of 7 modulo 8, and
       ``mod0_ready`` is held low from its 40th word to 20 cycles after the
       next grant is taken, which fills that buffer. Beside each of them,
       engine 1 runs a type A grant of four symbols on 1 PRB whose
       HARQ-ACK or reserved REs end spread in the last symbol, so that
       CSI part 1 then starts in symbol 0. Last, engine 0 runs a context of
       13,824 UL-SCH bits and then, right after it, one of C = 3 at Qm = 4,
       while engine 1 holds a context whose port stops after one word. The
       second one has all three UCI streams in the whole layout, and the UCI
       encoder answers each of its requests 400 cycles late, so that its code
       blocks 0 and 1 are loaded long before its first word. The request of
       code block 2 must wait for the words of code block 0 (see Neighbour
       models). A URLLC grant preempts the context 200 cycles after its third
       UCI request, before its first word, and the context must resume
       bit-exact.
   * - ``direct``
     - direct
     - Direct-mode blocks, among them E = 85,176 at Qm = 2, and a URLLC grant
       that preempts a context of three direct-mode blocks between its blocks.
       On engine 1, a context of three direct-mode blocks is preempted while
       the word that straddles blocks 0 and 1, and then blocks 1 and 2, waits
       for the next code block, so that it resumes from the bank half that it
       kept. It is preempted again right after it resumes, and in the middle
       of block 2.
       A context of five direct-mode blocks on engine 1 is preempted in the
       middle of block 4, and another one nine tenths of the way through
       block 4, where a resume has the most row words behind it. Two
       contexts at order 1 have an E of 524,800 bits,
       which sets bit 19 of E and far exceeds their allocation of 1,560 bits,
       so the block must send the first 1,560 bits of their single code
       block. The one on engine 0 has C0 = 0 and takes the larger E, the one
       on engine 1 has C0 = 1 and takes the smaller. Four single-block
       contexts without UCI are measured for rate, each running alone on its
       engine: Qm = 4 on three layers with E = 519,048, Ncb = 2,683 and
       k0 = 640, Qm = 6 with E = 195,372 and Ncb = 12,800, Qm = 8 with
       Ncb = 2,250 and k0 = 1,024, and Qm = 6 with E = 265,356, Ncb = 4,500
       and k0 = 1,920. Each has filler bits and rows that cross the end of
       the circular buffer. Prints the rate of every direct-mode code block.
   * - ``preempt``
     - preempt
     - Four URLLC grants that are meant to preempt engine 0, with the
       displaced context's codeword half returned, with ``mod0_ready`` low
       from 5 cycles before T0 to 20 after, with a loaded block and the
       modulator stalled, and with the segmenter part way through the
       displaced context's block. On each engine, a context of six code
       blocks is preempted in the middle of block 4, and three more URLLC
       grants arrive 0, 4 and 12 cycles after the previous URLLC context has
       sent its last word, so that they preempt right after the resume. Two
       URLLC grants test the deadline compare in bit 10 and across the
       modular wrap: 0x00400 must not preempt contexts with 0x00100 and
       0x00200, and must preempt one with 0x80200 but not one with 0xC0000.
       Last, while engine 0 holds a context whose port stops after one word,
       engine 1 runs three times a context of a few words whose last word is
       held in the port register, and beat 1 of a URLLC grant that beats it
       transfers one cycle before, in the cycle of and one cycle after that
       last word (see Timed grants). After each, a context of 21 words
       (C = 1, Qm = 4, E = 1,296, Ncb = 3,200, k0 = 1,600) runs on engine 1,
       is preempted by another URLLC grant after its 15th word and must
       resume bit-exact. Two contexts on carrier 2 (C = 1, Qm = 4,
       E = 1,416, Ncb = 3,600, k0 = 936, 5 PRBs, 7 symbols from symbol 5,
       264 bits of CSI part 2) then run on engine 1 in turn. A URLLC grant
       preempts each one as soon as the UCI encoder has taken its first
       request, after its first code-block request and before its first
       word, and the bench rewrites carrier 2 while it is displaced (see
       Displaced carriers). The second one is preempted again 20 cycles
       after the URLLC context that displaced it has ended, right after
       its resume and still before its first word. Both must be scrambled with the
       carrier values that they read when they started. Five contexts of
       the same size on carrier 3 follow on engine 1. A URLLC grant
       displaces each one 0 to 4 cycles after its start (see Grants timed
       from a beat 1), and a second URLLC grant displaces it again 20 cycles
       after the first has ended, after its resume and before its first
       word. The bench rewrites carrier 3 at each displacement. The contexts
       displaced 0 and 1 cycles after their start had not loaded, so they
       must be scrambled with the values of the first rewrite. The others
       must keep the values that they read when they started. A context of
       C = 4 (Qm = 6, E = 10,056, 43 PRBs, 18 bits of HARQ-ACK) follows on
       engine 1, and the UCI encoder answers its HARQ-ACK request 400 cycles
       late. A URLLC grant displaces it after its load and before any
       request. Another one displaces it again after its
       resume has sent the first beat of code block 0, while its multiplexer
       still waits for the HARQ-ACK. After the second resume it must ask for
       code block 1, not code block 0 again, and be sent bit-exact.
   * - ``schedule``
     - schedule
     - Deadline order across the modular wrap, a grant taken while engine 1
       is idle and later run there, preemption among engines without a
       displaced context, a waiting URLLC context that starts before the
       displaced one resumes, rejection causes 1, 3 and 4, and UCI that
       fills 256 slot entries. Cause 4 is also given for Ncb = N + 1 in base
       graph 2 (Zc = 7, Ncb = 351) and in base graph 1 (Zc = 26,
       Ncb = 1,717), and the same descriptors with Ncb = N are accepted and
       run. A URLLC grant that beats the context running on engine 0 arrives
       0, 10 and 40 cycles after that context's beat 1 while engine 1 is
       free, and 10 and 40 cycles after engine 0 has ended its context while
       engine 1 runs one. It must preempt nothing, and from 10 cycles on
       it must run on the free engine. Last, while engine 0 holds a context
       whose port stops after one word, engine 1 runs three times a context
       of 39 words whose last word is held in the port register, and a
       context of 20 PRBs with a later deadline waits. Beat 1 of a URLLC
       grant of 2 PRBs, whose deadline beats the waiting context and not
       the one on engine 0, transfers 1, 2 and 3 cycles after that last
       word (see Timed grants), and in two more rounds 0 and 1 cycles after
       the context has ended, because at 64 lanes its last codeword can
       arrive after its last word. The grant is then checked while engine 1
       ends its context and takes the waiting one. It must preempt, or
       start ahead of the waiting context (see Preemptions). In four more
       rounds the waiting context has the earlier deadline. Engine 0 runs a
       context of 20 PRBs whose port stops after one word, engine 1 runs one
       of 6 words on 2 PRBs, and a context of 20 PRBs waits. Beat 1 of a
       URLLC grant of 2 PRBs, whose deadline beats the context on engine 0
       and not the waiting one, transfers 1 to 4 cycles after the last word
       on engine 1. The grant must preempt engine 0, and the waiting context
       must follow on engine 1.
   * - ``core_reset``
     - basic
     - ``rst_n`` alone with a transport-block request waiting, then in
       mid-traffic during an AXI4-Lite read, then all traffic again (see
       Reset runs).
   * - ``reg_reset``
     - basic
     - ``rst_n`` and then ``s_axi_aresetn`` alone from power-up, with reads
       of ``ID``, then ``s_axi_aresetn`` alone in mid-traffic across the end
       of a context.
   * - ``both_reset``
     - basic
     - Both resets low together and released in the same cycle, then
       ``s_axi_aresetn`` released before ``rst_n``.
   * - ``registers``
     - basic
     - Reset values, field masks, write strobes, read-only registers
       (``CONFIG`` among them, written with ones and with zeros), SLVERR at
       unmapped addresses (0x064 next to ``CONFIG`` among them), address bits
       1:0, a read and a write in one cycle, and the write-1-to-clear
       registers with events that the bench makes.
   * - ``stalls``
     - stalls
     - Random valid and ready at 50% on every neighbour (``+seed=3`` in
       sign-off), two contexts of two direct-mode blocks at once, limited
       buffers with Ncb = 3,006 that wrap on each engine, and short, long and
       mistagged answers on ``tb_`` and ``uci_``, each followed by a context
       that must not see them. While each of these contexts runs alone, the
       bench writes the inverse of the expected values to its carrier's three
       registers after its first code-block beat, and writes them back once
       the context has ended and before the next grant. The context must
       keep the scrambling initialisation that it read when it started.
   * - ``straddles``
     - straddles
     - Four contexts at Qm = 6, two on each engine, whose every code block
       ends in a take that straddles an output word at 32 and at 64 lanes, so
       the reader ends each block with spilled bits. From the presentation of
       the word 20 words before each straddling word, the modulator takes one
       word every 16 cycles for 200 cycles. The next code block is then
       loaded and started while the last take of the block before it waits
       for room, and its words must still leave in order.
   * - ``uci``
     - uci
     - HARQ-ACK of one and of two bits in reserved REs, each with and without
       CSI parts 1 and 2, at Qm = 1, 2 and 6 on one and four layers. The
       reservations take 6 REs or 40 REs, which spill into the next symbol,
       so CSI part 1 goes round them and CSI part 2 takes some of them. With
       CSI on one layer, HARQ-ACK takes all 40 and punctures UL-SCH and CSI
       part 2 in both symbols. A reservation without HARQ-ACK and a type B
       grant with data in its DMRS symbol follow, then grants of 1 PRB over
       four symbols whose reserved REs or CSI part 2 end spread in the
       allocation's last symbol. In one of them HARQ-ACK punctures all of CSI
       part 2, in the other the reservation exceeds the allocation and
       leaves CSI part 1 no RE. Two grants at Qm = 1
       puncture two and a half symbols with HARQ-ACK, 64 REs a cycle, one
       over CSI part 2 and one over UL-SCH. The second one must keep one word
       every 64 / ``LANES`` cycles from its first UL-SCH word. UCI of 257
       slot entries is accepted, and the same descriptor with Qm = 3 is
       rejected with cause 4. The 8,852 coded UCI bits of finding S6 and a grant with 52,000
       coded UCI bits run at Ncb = 25,344, the second one preempted while its
       first and its third UCI refill arrive. Eight URLLC grants are swept, a
       cycle apart, across the end of a context on engine 0 while engine 1
       holds a context that they cannot preempt (see Aimed preemptions). The
       failing cases of the review of the multiplexer and UCI storage follow
       on engine 0 (see Review findings). The last context has E = 38 and 40
       (C = 5, Qm = 2, 4 PRBs, HARQ-ACK and CSI part 1), so that its word 4
       of 6 holds UL-SCH bits of code blocks 1, 2 and 3. It must end
       bit-exact, and the watchdog fails the run if it stalls.

Checks in every run
^^^^^^^^^^^^^^^^^^^

Beyond the models' checks, every run checks the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Lane count
     - Right after the reset that starts the run, the bench reads ``CONFIG``.
       The response must be OKAY, bits 31:7 must be 0 and ``LANES`` must lie
       from 32 to 64. The run fails otherwise and goes on at 64 lanes. Every
       rate, resume bound and aimed grant of the run uses this ``LANES``.
   * - Valid/ready
     - On every channel, including the bench's own and the five AXI4-Lite
       channels, valid stays high with its payload unchanged until the
       transfer, except across a reset of the port's domain. The check starts
       with the first reset of the domain.
   * - Core reset
     - In each cycle after a rising edge that samples ``rst_n`` low,
       ``grant_ready``, ``tb_ready``, ``cw_ready``, ``uci_ready``,
       ``tb_req_valid``, ``cb_valid``, ``uci_req_valid``, ``mod0_valid`` and
       ``mod1_valid`` are low. ``cw_ready`` is high in every other cycle.
   * - Register reset
     - In each ``reg_clk`` cycle after a ``reg_clk`` edge that samples
       ``s_axi_aresetn`` low, and after the first edge that follows both
       resets, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A response never comes
       before its request has been taken.
   * - Register outputs
     - From the first release of ``s_axi_aresetn`` on, the AXI4-Lite
       outputs of the block change only after the rising edges of ``clk``
       that ``reg_clk_phase`` marks.
   * - ``reg_clk_phase``
     - From the first release of ``rst_n`` on, it alternates in every cycle
       while ``reg_clk`` runs. From the third cycle with both resets low
       until ``rst_n`` rises, it is low.
   * - Rejections
     - After each rejected descriptor, ``REJECT_INFO`` holds the cause, the
       context of beat 1 and the count, and ``STATUS.grant_rejected`` is set.
       The bench then clears it.
   * - Preemptions
     - After each accepted URLLC descriptor the bench reads both
       ``ENGINEn_PREEMPT`` registers. A count that has risen by one is a
       preemption, and its T1 - T0 must be 10 cycles or less. The runs
       ``preempt``, ``direct``, ``schedule`` and ``uci`` fail without a
       preemption. A job that the case set marks must preempt its engine, or
       must preempt none. A job marked to start at once must preempt, or
       else present its first code-block request on ``tb_req`` before every
       context that it beats and that had been accepted without presenting
       one when its beat 1 transferred. The cycles from beat 1 to the first
       code-block request are printed for every URLLC context. They are not
       bounded, because the first codeword read of the specification is not
       seen at the ports.
   * - Resume time
     - When a job's words continue on a port after another job's, the bench
       takes the cycle in which the next word is first presented, minus the
       end of the job before it (the later of its last word and its last
       codeword beat). The time must be at most the resume bound of the
       specification (section Preemption), which the bench computes for each
       resume from the job's descriptor, the code blocks of that word and
       ``LANES``. The bound applies when every code block of that word had
       bits in an earlier word of the job (or the word holds UCI only) and no
       codeword or UCI beat of the job arrived after that end. Other resumes are
       printed with their reason and not bounded. Each resume is printed with
       its bound, and each run with the smallest margin between the two.
   * - Aimed preemptions
     - For each URLLC grant that the case set aims at the last word of a
       context, the bench prints the cycle of beat 1 and of that last word,
       and the number of grants that hit. The case set triggers the grant a
       number of words before the last word, counted at one word a cycle.
       The bench scales that number by ``LANES`` / 64, rounded up, so that the
       grants sweep the same cycles before the last word at every width. A
       run with such grants fails unless one of them takes beat 1 in the
       cycle before the last word is taken, so that T0 is the cycle in which
       the modulator takes it.
   * - Timed grants
     - For a grant beat that the case set times against the last word of a
       job, the modulator holds that word in the port register once the job
       has sent the others. When the word waits and ``grant_ready`` is high,
       the bench releases the port for one cycle and drives the beat, so
       that the beat transfers a given number of cycles before the word is
       taken (from -4 to 1). The run fails when the two transfers are not
       that far apart.
   * - Displaced carriers
     - A grant beat 0 that the case set flags names a context that its
       URLLC descriptor displaces. Once beat 1 has transferred, the bench
       writes the inverse of that context's carrier registers (RNTI, nID of
       the data and nID of the cell), and writes the old values back after
       the context has ended. Grants on that carrier wait until then. The
       run fails when the writes end after the URLLC context has ended, or
       when the context has a word in its port register at beat 1 of that
       descriptor or of a later URLLC grant that the case set expects to
       preempt the same engine before the context ends. A second flag on a
       later URLLC grant that displaces the same context again makes the
       bench write each field XOR 0x5555 once that grant's beat 1 has
       transferred. The run fails when these writes end after that grant's
       context has ended or the displaced context has sent a word, and when
       no context is displaced at that beat 1. When the context ends, the
       URLLC grants that preempted its engine (see Preemptions) must number
       at least the flagged ones.
   * - Grants timed from a beat 1
     - A grant beat that the case set times from beat 1 of another
       descriptor must transfer exactly that many cycles after it, and the
       run fails otherwise. A descriptor that is not URLLC and finds an
       engine free is checked in the cycle after its beat 1 and written to
       the context stores and the waiting table in the next. In the cycle
       after that, ``grant_ready`` is high again and the engine takes the
       descriptor from the table, so the engine starts it 4 cycles after its
       beat 1. Beat 0 of the displacing grant must transfer at 3 cycles,
       which fails the run when ``grant_ready`` rises later, and its beat 1
       at 4 to 8 cycles, that is 0 to 4 cycles after the start. The
       bench takes 0 and 1 cycles as before the context's load and 2 to 4
       as after it. The engine reads the descriptor from its context store
       in the two cycles after a start and forms c\ :sub:`init` in the
       third, and the preempt start reaches it in the cycle after T0. At 1
       cycle the preempt start therefore falls in the cycle of the load and
       replaces it, and at 2 cycles it follows the load.
   * - Rate of marked jobs
     - In ``uci``, a job that the case set marks and that was not preempted
       must send its N words from the first one that holds UL-SCH to its last
       in at most 64 N / ``LANES`` cycles. Words before it wait for the code
       block, which the throughput target leaves out. It must also take at
       least 64 (N - 3) / ``LANES`` + 1 cycles, because every word takes
       64 / ``LANES`` passes and only the port register and the output queue
       of two words can leave closer together. A job that is faster shows a
       ``CONFIG`` that gives fewer lanes than the engines have.
   * - Response errors
     - After every faulty answer on ``tb_`` or ``uci_``, ``STATUS.tb_error``
       or ``STATUS.uci_error`` must read 1, and 0 after the bench writes 1
       to it. The number of faulty answers sent must equal the number that
       the case set asks for.
   * - End of run
     - Every accepted job has ended. ``CONTEXT_ACTIVE`` is 0.
       ``STATUS``, ``CW_DROP_COUNT``, the count in ``REJECT_INFO``,
       ``CONTEXT_DONE`` and the counts in ``ENGINEn_PREEMPT`` agree with the
       events that the bench saw.
   * - Watchdog
     - A run fails when no transfer happens on any port for 5,000 cycles
       while traffic is due, or when it runs longer than 20,000 cycles plus
       three times the case set's codeword beats and modulator words. It then
       prints how far every unfinished job has come.

A job ends, as a context does in the specification, once its last word has
been taken and every one of its codewords has arrived. The bench returns
every codeword before a job can end, so ``CW_DROP_COUNT`` must count exactly
the beats that the bench sends for a context without a slot, which only the
``core_reset`` and ``registers`` runs do. Register reads that follow an event
wait 16 cycles, and ``CONTEXT_DONE`` bits of jobs that ended within 16 cycles
of the read are left open. A grant beat whose trigger waits for the end of one
job, or of every earlier job, waits for that end and not only for the last
word. A context number is then never granted again while it is still in use,
and a grant timed from an end finds that engine free.

After the first error a run goes on for 200 cycles and then stops. It prints
the first 50 errors, each with the job, its context, the word index, and the
expected and received value where there is one.

Reset runs
^^^^^^^^^^

``core_reset`` first holds ``tb_req_ready`` low, presents the first
descriptor and asserts ``rst_n`` for 16 cycles once ``tb_req_valid`` is high.
The request is still waiting at the first rising edge of the reset, and the
core reset check requires ``tb_req_valid`` to be low in the cycle after that
edge. The run then writes the carrier registers, presents every grant and
waits until a codeword beat is on ``cw_`` after 64 modulator words. There it
starts a read of ``CARRIER0_RNTI`` and asserts ``rst_n`` for 32 cycles. The
LDPC stand-in keeps its beat on ``cw_`` and the grant source presents beat 0
of the first descriptor throughout the reset. The read must return the value
written before the reset, ``CONTEXT_ACTIVE`` must read 0 during and after the
reset, both held beats must transfer in the first cycle after the reset, and
the codeword beat, whose context no longer exists, must raise
``CW_DROP_COUNT`` by one. All traffic then runs again from the first
descriptor.

``reg_reset`` starts with ``rst_n`` low and ``s_axi_aresetn`` high. It
releases ``rst_n`` after 8 cycles, holds ``s_axi_aresetn`` low for 8 cycles
from a ``reg_clk`` edge 8 cycles later, and reads ``ID`` eight times from the
third ``reg_clk`` edge after that. The two resets are never low together, so
``reg_clk`` never stops and the block cannot take its power-up phase from a
restart. Every read must return the ``ID`` value, and the register outputs
must change only after the edges that ``reg_clk_phase`` marks. In Verilator
the flops power up as 0 unless you add ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` to the run, which gives each flop a value drawn from N.

The run then grants two descriptors, so that no context waits for an engine,
and asserts ``s_axi_aresetn`` when a context is 20 to 40 words from its last.
The reset lasts until that context has ended, so the run fails unless a
context ends while the register domain is in reset, and that context's
``CONTEXT_DONE`` bit must then read 0. A read queued during the reset must
not be taken before the ``reg_clk`` edge that follows the first edge with
``s_axi_aresetn`` high, and must return 0. Every register must read its reset
value, the running contexts must finish bit-exact with their old scrambling
initialisation, and the remaining descriptors run after the carrier registers
are written again.
Contexts that end within 8 cycles of either reset edge leave their
``CONTEXT_DONE`` bit open.

``both_reset`` asserts both resets together in mid-traffic for 32 cycles and
releases them in the same cycle. ``reg_clk_phase`` must stay low, a read
queued during the reset must be taken at the third rising edge of ``reg_clk``
and return 0, beat 0 of the first descriptor must transfer in the first cycle
after the reset, and every register must read its reset value before the
traffic runs again. After the traffic and its register checks, the run
asserts both resets once more and releases ``s_axi_aresetn`` 16 cycles before
``rst_n``. A read queued then must wait until ``rst_n`` has risen and be taken
at the third rising edge of ``reg_clk`` after it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Line
     - Run
     - Meaning
   * - ``FIGURE engine_words_per_cycle R``
     - ``workload``
     - The lowest rate over both engines and every code block of a context
       that was not preempted. A block's rate is its words from the first one
       that holds a bit of the block to the last one that holds no bit of a
       later block, over the cycles between them, both counted. The case set
       gives the two words from the block index of every modulator word.
   * - ``FIGURE direct_words_per_cycle R``
     - ``direct``
     - The same lowest rate over the direct-mode code blocks of contexts
       that were not preempted, with ``mod0_ready`` and ``mod1_ready`` held
       high. It is a measurement, and the run does not fail on it.
   * - ``FIGURE lanes N``
     - ``workload``
     - ``LANES`` as ``CONFIG`` gives it at the start of the run.
   * - ``FIGURE cycles N``
     - every run
     - Cycles from the start of the run to its end.
   * - ``FIGURE preempt_cycles N``
     - runs with a preemption
     - The largest T1 - T0 read from ``ENGINEn_PREEMPT``.
   * - ``FIGURE preempt_full_cycles N``
     - runs with a preemption
     - The largest estimate from T0 to the new context's first codeword data
       read.
   * - ``FIGURE resume_cycles N``
     - runs with a bounded resume
     - The longest resume time among those that the bound applies to. The
       line before it gives the smallest margin to the bound.

Sign-off takes R x 64 / N as the throughput per lane, which must be at least
1. N comes from ``CONFIG``, because the spacing of the words does not give it.
At 32 lanes an engine still sends some words in consecutive cycles. The
workload run also prints the rate over each whole transport block, which the
shared ``cw_`` port limits, and the code block with the lowest rate together
with its longest wait between two words.

T0 is the cycle that begins with the transfer of beat 1 of the preempting
descriptor. The first codeword data read is estimated as the cycle after the
bench delivered the ``cw_`` beat that completes the slot entry of the first
read, entry floor(k0 / 128) with k0 moved past the filler bits. The run prints
this estimate for every preemption with the latencies of its models. It
includes the rest of any codeword that the LDPC stand-in was returning at T0,
because the stand-in returns codewords in order.

Running the bench
-----------------

In sign-off, the bench is built by Verilator (``--binary --timing``) and run
once for each entry of ``design.json``, from the project's root, with
``+period_ns=1.25`` added. To run it there, type::

   signoff run signoff/ulbp.toml --only design,bench

To build and run it without sign-off, use the script below. It builds the
same files in the same order (``rtl/ulbp_pkg.sv``, every other file in
``rtl``, ``sim/models`` and ``tb``), then the checks in ``tests/rtl_checks``,
with Verilator on three threads in ``$BUILD_DIR`` (default ``build/bench``),
runs each run on one thread and prints PASS or its verdict line. With no
argument it runs every entry of ``design.json``. Set ``RTL_CHECKS=0`` to leave
the checks inside the RTL out, as sign-off does. ::

   tests/run_bench.sh
   tests/run_bench.sh preempt
   tests/run_bench.sh stalls +seed=7
   BUILD_DIR=/tmp/bench tests/run_bench.sh coding

The log of each run is in ``$BUILD_DIR/runs``. At 32 lanes with the checks
inside the RTL, all twelve runs took 39.1 s together on commit 6b6b7b0, on a
machine also running a layout, and the time depends on that load: on the
same RTL with a load average of 7 to 11 they took 104.0 s. Sign-off notes
runs that take over 40 s. Most of the time goes to Verilator's change checks
of the UCI multiplexers' part counts, whose speed moves with the C++
compiler's inlining whenever the bench or the RTL changes.

The bench reads the width from ``CONFIG``, so the same bench runs at every
``LANES``. To run it at 64 lanes, set ``LANES`` in ``rtl/ulbp_pkg.sv`` of your
working copy to 64 and give the script a build folder of its own::

   BUILD_DIR=/tmp/bench64 tests/run_bench.sh

All twelve runs of commit 6b6b7b0 pass at 32 and at 64 lanes with the
checks inside the RTL (51.4 s at 64 lanes, beside a layout). The figures
below and ``make four-state`` at 64 lanes were last run on the RTL of commit
79b7013, where both passed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run
     - 64 lanes
     - 32 lanes
   * - ``engine_words_per_cycle``
     - ``workload``
     - 1.000
     - 0.501
   * - ``lanes``
     - ``workload``
     - 64
     - 32
   * - Throughput per lane, R x 64 / N
     - ``workload``
     - 1.00
     - 1.00
   * - ``resume_cycles`` and smallest margin
     - ``preempt``
     - 432, 24
     - 337, 23
   * - ``resume_cycles`` and smallest margin
     - ``direct``
     - 368, 32
     - 615, 18
   * - ``resume_cycles`` and smallest margin
     - ``uci``
     - 421, 36
     - 326, 35
   * - ``resume_cycles`` and smallest margin
     - ``schedule``
     - 129, 48
     - 130, 47
   * - Aimed grants that hit
     - ``uci``
     - 1 of 8
     - 1 of 8
   * - ``preempt_cycles``
     - every run with a preemption
     - 8
     - 8
   * - Resumes from a kept bank half (direct, preempt, schedule, uci)
     - four runs
     - 2, 6, 2, 9
     - 2, 6, 2, 9
   * - Of them in direct mode
     - ``direct``
     - 2
     - 2
   * - Cycles in which a UCI write waits for the other slot
     - ``preempt``, ``uci``
     - 1, 5
     - 1, 5

Checks inside the RTL
^^^^^^^^^^^^^^^^^^^^^

The sign-off bench stays at the ports, so that it runs on netlists too. The
checks below are bound into every instance of the module named by
``tests/rtl_checks`` and run only in ``tests/run_bench.sh``, on the RTL. They
hold the assumptions on which the engine and the multiplexer rest, and which a
wrong output would show late or not at all. Each run prints how often each
check applied. The script fails a passing run in which no code-block request,
take from the read register, last word or load was checked, and a ``direct``
run without a direct-mode resume from a kept half.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Code-block request spacing
     - The engine registers the size of a code-block request one cycle after
       the flag that selects it. No request may be taken in the cycle after
       another request, or in the cycle after that flag or ``e_small``
       changed.
   * - Take from the slot read register
     - A take of bit selection that reads nothing from the slot uses the
       slot's read register. The last read granted at the slot ports must
       then be a read of bit selection, of the same entry and the same slot.
       A take in a flush cycle is dropped and is not checked.
   * - Kept bank half
     - From a preemption that saves a record to the first block read after
       the displaced context resumes, no bank word is written into the half
       that this read takes a kept block from. That half must be the one
       that the displacement kept.
   * - Slot write bus
     - Codeword writes never go to both slots in one cycle, and come in at
       most two cycles in a row. A UCI write waits at most two cycles and
       keeps its slot, address and data while it waits. Each run prints the
       cycles in which a UCI write waited for a codeword write to the other
       slot.
   * - Multiplexer word
     - In every pass the word register is 0 from the pass's first lane in the
       word upwards, and the last word of a context is 0 above its last pass.
       The tail of the last word is not cleared, so it relies on this.
   * - Multiplexer load
     - After a load, the held committed state keeps the record that it took
       until the first word is accepted, and that word was assembled after
       the load.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Finding
     - Run
     - How the run covers it
   * - R1
     - ``workload``
     - 256QAM at a high code rate on both engines. The code-block rate and
       the rate over each transport block are printed.
   * - R2
     - ``workload``, ``uci``
     - A QPSK grant whose HARQ-ACK fills a symbol, at full speed. UCI that
       does not fit in the slot is fetched in pieces, and a grant at Qm = 1
       whose HARQ-ACK punctures 64 REs a cycle keeps one word every
       64 / ``LANES`` cycles.
   * - R3
     - ``coding``
     - A = 3,824 (CRC16) and 3,840 (CRC24A), C = 1 and C = 36, checked on
       ``cb_`` and at the modulator.
   * - R4
     - ``coding``
     - A type A and a type B grant with HARQ-ACK on one carrier.
   * - R5
     - ``direct``
     - E = 85,176 at Qm = 2, bit-exact, with its rate.
   * - R6
     - ``preempt``
     - A preemption while the displaced context's codeword is half returned.
   * - R7
     - ``preempt``
     - ``mod0_ready`` low from 5 cycles before T0 to 20 after, with the
       valid/ready rule checked on every port.
   * - R8
     - ``core_reset``, ``reg_reset``, ``both_reset``
     - ``rst_n`` alone during a read, ``s_axi_aresetn`` alone in
       mid-traffic, the first access after each, and ``reg_clk_phase``
       through every reset.
   * - R9, R10
     - none
     - Floorplan and clock tree, outside the bench.
   * - R11
     - ``workload``
     - 64QAM blocks at full speed.
   * - R12
     - ``preempt``
     - ``ENGINEn_PREEMPT`` read after every preemption, at most 10, and the
       full figure printed.
   * - R13
     - ``schedule``
     - A grant accepted while engine 1 is idle and later run on engine 1,
       bit-exact.
   * - S1
     - ``preempt``
     - A preemption of a context with a loaded block while its modulator is
       stalled.
   * - S2
     - ``preempt``
     - A preemption while the segmenter is part way through the displaced
       context's block.
   * - S3
     - ``direct``
     - A preemption of a direct-mode context between its code blocks.
   * - S4
     - ``both_reset``
     - Both resets released in the same cycle, reset values, and the first
       transfer at the third ``reg_clk`` edge.
   * - S5
     - ``schedule``
     - A URLLC grant that preempts the engine without a displaced context,
       and a waiting URLLC context that starts before a displaced one resumes.
   * - S6
     - ``schedule``, ``uci``
     - UCI filling 256 slot entries from ceil(Ncb/128), 257 entries, the
       8,852 bits of the finding and 52,000 bits at Ncb = 25,344, all
       accepted, the last one preempted during refills.
   * - U1
     - ``uci``
     - Qm = 6 on four layers, 2 PRB, ``g_csi1`` = 192, whose runs of 24 bits
       every 72 cross word boundaries. Six copies are preempted a word apart,
       so that they resume at six successive words. Words 7 and 8 start
       inside a run.
   * - U2
     - ``uci``
     - 100 PRB, Q = 2, ring layout, HARQ-ACK of 2,400 bits over a whole
       symbol of CSI part 2, then a preemption in the next symbol of CSI
       part 2. The refill rule is checked with the punctured bits counted as
       passed.
   * - U3
     - ``uci``
     - 100 PRB, Q = 2, HARQ-ACK of 2,400 bits over both code blocks of
       E = 1,200, the rest of the UL-SCH sent as zeros.
   * - U4
     - ``uci``
     - The grant of U2 preempted while the answer to its first UCI request
       arrives.
   * - U5, U6
     - none
     - The wait for a due piece and the rate of a ring stream are not
       checked. The run's grants with a ring layout have no rate check.
   * - U7
     - ``uci``
     - Qm = 1 on 1 PRB, whose words span six symbols, with reserved REs and
       CSI.
   * - U8
     - ``uci``
     - 1 PRB, Q = 2, HARQ-ACK takes both reserved REs 0 and 6 over CSI part
       2.
   * - U9
     - ``uci``
     - 10 PRB, Q = 2, reserved REs 0 and 60 under CSI part 2, preempted with
       word 0 held in the port register, so that it resumes at word 1.
   * - U10
     - ``coding``, ``uci``
     - Sums of E 600 bits and more than 20,000 bits short of the allocation.
   * - U11
     - ``uci``
     - A grant preempted while its CSI part 1 request waits with
       ``uci_req_ready`` held low. Every word must be asked for once.

Checking the checks
-------------------

Each check of the case data was seen to fail on a bad input. One entry of a
copy of the basic case set was altered and the ``registers`` run repeated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Altered entry
     - First error
   * - One bit of a ``cb.hex`` word
     - ``cb``: code block word, expected and received
   * - One bit of a ``tb.hex`` word
     - ``cb``: code block word, expected and received
   * - One bit of a ``mod.hex`` word
     - ``mod0``: word, expected and received
   * - HARQ-ACK word count of a job, one less
     - ``uci_req``: the piece reaches past the stream
   * - Expected engine of a job
     - ``mod0``: the job runs on the other port
   * - Qm of a job
     - ``mod1``: ``mod_qm`` and the expected value
   * - First transport-block word of a code block
     - ``tb_req``: first word asked and expected

The register, reset and ``CW_DROP_COUNT`` checks were seen to fail on RTL
that was still being written.

The checks of faulty answers, preemption expectations, carrier registers and
the cases added for them were seen to fail on a copy of the RTL with one
statement changed, in the run named.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Change
     - Run
     - First error
   * - ``STATUS.tb_error`` never set
     - ``stalls``
     - ``STATUS.tb_error`` is 0 after a faulty response
   * - ``STATUS.uci_error`` never set
     - ``stalls``
     - ``STATUS.uci_error`` is 0 after a faulty response
   * - The segmenter never stops filling a short answer with zeros
     - ``stalls``
     - ``cb``: code block word of the next context
   * - Bit 10 of the URLLC deadline read as 0 in the preemption compare
     - ``preempt``
     - the grant with deadline 0x00400 preempted engine 1
   * - Bit 2 of the engine's circular buffer length read as 0
     - ``stalls``
     - ``mod0``: word of the context with Ncb = 3,006
   * - A displaced context never keeps the half of a direct-mode block
       whose next block was requested (commit 79b7013)
     - ``direct``
     - ``mod1``: the straddling word 589 of 1,755 of job 7 on engine 1
   * - Bit 1 of the codeword end flags set while no last beat arrives
     - ``preempt``
     - ``mod0``: a URLLC context of engine 1 runs on port 0
   * - The scrambling initialisation follows the carrier registers
     - ``stalls``
     - ``mod0``: first word of a context whose carrier was rewritten
   * - The UCI plan loads the high bits of a partial symbol's count in the
       wrong cycle
     - ``coding``
     - ``mod0``: first word of the grant on 100 PRBs
   * - The RTL of commit e09e8ea, whose resume forms the scrambling
       initialisation again from the carrier registers
     - ``preempt``
     - ``mod1``: word 0 of 27 of the first context on carrier 2, which was
       displaced before its first word
   * - The RTL of commit e09e8ea, whose engine takes a waiting context in
       the cycle in which a URLLC grant is checked
     - ``schedule``
     - the URLLC grant preempted nothing and presented its first
       code-block request 504 cycles after its beat 1 (at 64 lanes 320
       cycles), behind the waiting context
   * - The RTL of commit a6db55a, whose resume of a context displaced
       before its first load forms c\ :sub:`init` from the carrier
       registers, and whose record of that context keeps none when it is
       displaced again
     - ``preempt``
     - ``mod1``: job 48 (context 18) word 0 of 27, displaced 0 cycles after
       its start, expected 0d560699502d4f29, got 9d67b15bc9e374d1 (the
       same at 64 lanes), which is the word scrambled with the values of the
       second rewrite. At 32 lanes, with the
       case of 0 cycles left out of a copy of the case set, the same word of
       the context displaced 1 cycle after its start fails the same way.
   * - The RTL of commit 225158a, whose engine keeps the record of a
       resumed context that is displaced again before its multiplexer is
       loaded, with the request count of the first displacement
     - ``preempt``
     - ``tb_req``: job 63 (context 25) code block 1 asks from word 0,
       expected 125 (the same at 64 lanes)
   * - The RTL of commit 225158a, whose engine that holds nothing after a
       URLLC grant's check keeps the grant from preempting while a waiting
       context beats the grant
     - ``schedule``
     - job 74 (context 15) preempted no engine, its deadline beats a
       running context that can be preempted (the same at 64 lanes)

The other checks added with these cases were seen to fail on the RTL of
commit 225158a with a copy of the bench or of the ``preempt`` case set
altered as below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Alteration
     - First error
   * - A bench whose wait for a beat timed from a beat 1 let the beat go
       one cycle early
     - grant beat 105 transferred 4 cycles after beat 1 of job 51 (context
       18), the case needs 5
   * - The second displacing grant given a deadline that beats nothing,
       and no preemption expected of it
     - job 48 (context 18) was displaced 1 times before its first word, the
       case set flags 2 displacements
   * - The second rewrite flagged on the beat 0 of the next context on
       carrier 3, when no context is displaced
     - grant beat 102 rewrites a carrier again while no context is displaced

The checks added with the ``uci`` run were seen to fail as below. The RTL of
commit d787b6d, which fetches every stream whole, was run with the bench
described here and with cases from a copy of the model that writes the
descriptor layout of that commit. That copy leaves out reserved REs and the
cases that need UCI in pieces.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Change
     - Run
     - First error
   * - ``uci_req_offset`` tied to 1 in a copy of the bench
     - ``registers``
     - ``uci_req``: the piece reaches past the stream, and does not start at
       the first word not yet fetched
   * - HARQ-ACK word count of a job, one more
     - ``registers``
     - ``uci_req``: 2 words asked, 3 expected in the whole layout
   * - One HARQ-ACK word for a job without HARQ-ACK
     - ``registers``
     - ``uci_req``: stream 1 asked for before stream 0
   * - A grant waits for UCI refill 1 of a job that has none
     - ``uci``
     - the grant waits for a refill of a job that sent its last word
   * - The eight aimed grants moved 10 cycles later
     - ``uci``
     - none of 8 aimed grants arrived in the cycle that takes the last word
   * - Neighbours ready at 85% with the rate check on the aimed targets
     - ``uci``
     - a target sends 39 words in 681 cycles
   * - Engine 0 takes a second code-block request in the cycle after its
       second request
     - ``coding``
     - engine 0: code-block requests in two consecutive cycles
   * - Engine 1's size flag toggled while its request waits
     - ``coding``
     - engine 1: code-block request in the cycle after its size changed

The checks inside the RTL of the reduced multiplexer and engine core were
seen to fail on a copy of the repository of commit 79b7013 at 32 lanes, with
one statement changed, in the run named.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Change
     - Run
     - First error
   * - The word register takes a 1 in bit 63 after every pass
     - ``coding``
     - engine 0's multiplexer: word register bit 63 is 1 at or beyond the
       pass start 32
   * - Bit 63 of a last word set when the last pass ends below it
     - ``coding``
     - engine 0's multiplexer: last word bit 63 is 1 beyond the pass end 32
   * - ``held_last_bit`` inverted in every cycle
     - ``coding``
     - engine 0's multiplexer: held state left the loaded record before the
       first word was accepted
   * - ``accepted`` set in the cycle after a load
     - ``coding``
     - engine 0's multiplexer: a word assembled before the load was accepted
       after it
   * - A codeword write on every beat
     - ``coding``
     - engine 0's slot ports: codeword writes in 3 cycles in a row
   * - Every claimed beat taken by both owned slots
     - ``preempt``
     - engine 0's slot ports: codeword writes to both slots in one cycle
   * - A UCI write waits while any codeword beat arrives
     - ``uci``
     - engine 1's slot ports: a UCI write waited 3 cycles
   * - A take that hits its entry reads nothing, even after a UCI read (the
       rule of the entry cache)
     - ``uci``
     - engine 1: take of entry 1 of slot 0 without a read, the read
       register holds a UCI read
   * - The preempting context writes the kept half
     - ``direct``
     - engine 1: kept half 0 was written 50 times before the resume read it
   * - The count of loads checked never raised
     - ``workload``
     - no case reached a check inside the RTL (loads checked inside the
       multiplexers)

Three other changes passed their run, because the runs never reach the case.
With ``accepted`` also set in a load cycle, ``coding`` passes, so no queued
word moves to the port register in a load cycle there. With the output queue
kept through a flush, ``preempt`` passes, so the queue is empty at every
flush of that run. With every claimed beat sent to both slots, ``coding``
passes, because it has no preemption, so every context runs from slot 0 and
the writes into slot 1 are never read. The change of the table that sends
beats to both owned slots fails ``preempt``.

The checks that read ``CONFIG`` and the resume bound were seen to fail on a
copy of the repository with one statement changed, at the width named. A
bound cut by one more than the smallest margin of its run must fail, which
shows that the margin printed is the true one.

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 34

   * - Change
     - Lanes
     - Run
     - First error
   * - ``CONFIG`` returns ``LANES`` + 64
     - 64
     - ``registers``
     - read of ``CONFIG``: 0x00000080, expected ``LANES`` from 32 to 64
   * - A write to ``CONFIG`` answered with SLVERR
     - 64
     - ``registers``
     - write of a read-only register at 0x060: response 2, expected OKAY
   * - ``CONFIG`` returns ``LANES`` / 2
     - 64
     - ``uci``
     - job 23 resumes 408 cycles after job 25 ended, limit 360
   * - ``CONFIG`` returns 2 ``LANES``
     - 32
     - ``uci``
     - none of 8 aimed grants arrived in the cycle that takes the last
       word, then job 22 sends 49 words in 97 cycles, below one word a cycle
   * - The upper rate check's lane count replaced by 32 in the bench
     - 64
     - ``uci``
     - job 22 sends 49 words in 49 cycles, faster than the lanes allow
   * - The bank-mode bound lowered by 25 cycles, its smallest margin at 64
       lanes plus one
     - 64
     - ``preempt``
     - job 3 resumes 432 cycles after job 5 ended, limit 431
   * - The direct-mode bound lowered by 16 cycles, its smallest margin at 32
       lanes plus one
     - 32
     - ``direct``
     - job 7 resumes 365 cycles after job 11 ended, limit 364

Mutant check
^^^^^^^^^^^^

The sign-off mutant check was run with the cases and bench described here::

   signoff run signoff/ulbp.toml --only mutants -j 4

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before these cases
     - With them
   * - Over all modules (26 of 30 needed)
     - 19 of 30
     - 28 of 30
   * - Control logic (14 of 20 needed)
     - 14 of 20
     - 18 of 20

The RTL was edited between the two runs, so some mutants of the draw moved.
Later draws left the survivors below, which are caught or proved.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Outcome
   * - Bit 19 of engine 0's larger row length (``row_large``) kept at its
       reset value in set-up
     - Caught by ``direct``. At order 1 the row length is E, so the
       context with E = 524,800 on engine 0 gets a row of 512 bits. The first
       error is ``mod0``: word 8 of that context. No other run fails. The
       sign-off's own mutated netlist with this mutant fails ``direct`` with
       the same error. The same loss in engine 1's smaller row length fails
       ``direct`` at word 8 of the context on ``mod1``.
   * - ``generate_next[2]`` stuck at 0 in engine 1's resume compare
     - Caught by ``direct`` through the resume bound. A resumed direct-mode
       block whose index has bit 2 set is written into the banks again from
       the first word of its rows instead of the resume word, so every word
       is the same and comes later. On the RTL of commit d787b6d, the resume
       in the middle of block 4 takes 504 cycles instead of 377, and the one
       nine tenths of the way through takes 818 cycles instead of 197, over
       the bound of 512 cycles that the specification then gave. On the RTL
       of commit 28dc0c5 at 64 lanes the resume in the middle of block 4
       takes 502 cycles against its bound of 400, so the bound that follows
       ``LANES`` catches the mutant at that resume already.
   * - ``word_count`` of the segmenter loaded in every cycle
     - Proved equivalent by ``make proofs`` (see `Mutant proofs`_). All ten
       runs of that time pass on the mutant.

Survivors at 32 lanes
"""""""""""""""""""""

``make function`` on the RTL of commit 944b331 at 32 lanes caught 27 of the
30 mutants drawn over all modules and 18 of the 20 in control logic, judged
2 more in control logic equivalent and set one aside, which meets both bars of 90%. The
five survivors are listed below. For each one that can change an output, a
grant was added to the ``coding`` run. Its sign-off run was then repeated
from this checkout on sign-off's own mutated netlist, as
``mutants/runs/N.log.cmd`` gives it but with ``+test=coding``, and fails
as shown. The same bench without a mutant (``+signoff_mutant`` left out)
passes ``coding``, and all eleven runs pass in ``tests/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Verdict and test
   * - 0
     - In engine 1's UCI plan, ``last_symbol`` read as 0 by the step register
       at the end of the pattern step
     - Changes the output. When a stream ends spread in the allocation's
       last symbol, the plan advances the stream and goes to the scan
       without the sizing step. The scan then judges symbol 0 of the next
       stream by the capacity sized in the pattern step for the symbol past
       the last one, which is 0, so that stream skips symbol 0. The earlier
       cases end a stream this way only in type B allocations, whose
       symbol 0 is DMRS. Caught by ``coding`` through job 39 (8 bits of
       HARQ-ACK spread in symbol 3 of a four-symbol type A grant, 30 bits of
       CSI part 1 from symbol 0). First error: ``mod1``, word 0 of 2 of
       job 39.
   * - 2
     - Bit 4 of the reset value of ``remaining`` in engine 0's UCI pass
       inverted (16 instead of 0)
     - Equivalent. ``remaining`` is loaded by every init, and the pass
       issues only while ``running``, which only an init sets and a core
       reset clears in the same edge as ``remaining``. ``make proofs`` (pass
       survivor) proves that the pass gives the same ``issue`` and symbols
       in every cycle, and the same pass in every cycle that issues it.
       That the multiplexer reads nothing else is argued and not proved.
       The pass outputs enter stage 1 with ``issue`` as ``stage1_valid``,
       and the pattern generators step only under that valid. The
       ``available`` flags of the two sources are registered from the
       counts of the pass that stage 7 holds next, and are read only while
       stage 7 is valid, so they come from an issued pass. The state saved
       for a displaced context comes from committed words. The mutant
       passes every sign-off run and the new ``coding`` cases.
   * - 6
     - In engine 0's UL-SCH buffer, the term of ``below`` that gives lane 6
       at step k = 2 stuck at 0, in the write mask's ``below(write_offset)``
       only
     - Changes the output. With a write offset of 7 modulo 8, the mask
       also takes the lane below the offset, and because ``wrapped_lane``
       is right, the write goes to that lane of the following bank, 63 bits
       ahead of the write position. At 32 lanes that lane is input padding,
       so a 0 is written. It hits data when 129 bits or more stay in the
       buffer after the cycle's read. At 64 lanes the buffer takes input
       only while at most 128 bits stay, so there the mutant changes no
       output. Offsets of 7 modulo 8 need an odd
       count, which only Qm = 1 on one layer gives, in a block after the
       first. Every earlier Qm = 1 grant had one block. Caught by
       ``coding`` through job 40 (two blocks of E = 2,159, ``mod0_ready``
       held low in the second). First error: ``mod0``, word 44 of 68 of
       job 40, one bit, then three more words.
   * - 101
     - In engine 0, ``third_carry_large`` not written in
       ``LOAD_SETUP_SIZES``
     - Changes the output. The carry into bit 7 of the row length at
       Qm = 6 then comes from the previous set-up, so a larger E whose
       carry differs gives a wrong row length to every block past
       ``c0``. No earlier grant had Qm = 6 with two sizes of E. Caught by
       ``coding`` through job 38 (E = 2,154 and 2,160, row length 360 with a
       carry of 1, after contexts whose carry out of bit 12 is 0). First
       error: the watchdog. Engine 0 stops after word 33 of 68 of job 38,
       in its second block.
   * - 105
     - ``locate_start_last`` of engine 1 also written when a finishing or
       resuming context is preempted (102 in the previous draw)
     - Proved equivalent by ``make proofs`` (engine survivor), with
       k-induction of length 4 (sby, smtbmc, yices), for every input
       sequence of the engine in which no resume arrives while the engine's
       record save is pending (``save_pending``). Without that rule the
       mutant differs: a resume before the save, then a preemption of the
       resuming context, writes the mutant's value into the saved record.
       The rule is argued under `Mutant proofs`_ and not proved. The
       ``direct`` run stops engine 1 once and ``preempt`` twice while a
       context resumes, so the mutant overwrites the register there, and
       every run passes on it.

``make function`` (``NUM_CORES=3``) was then run once on the cases
described here, with the RTL unchanged. It drew the same mutants, and the
``coding`` run caught mutants 0, 6 and 101. Mutants 2 and 105 survive as the table
above explains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before the new grants
     - With them
   * - Over all modules (90% needed)
     - 27 of 30 (90.0%)
     - 29 of 30 (96.7%)
   * - Control logic (90% needed)
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)

Survivors of the reduced RTL
""""""""""""""""""""""""""""

``make function BUILD=... NUM_CORES=3`` was run on commit 79b7013, which
holds the reductions of the UCI multiplexer and the engine core listed under
RTL freeze in :doc:`specification`, at 32 lanes. Every item passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Bench
     - 14 of 14 items
   * - Line coverage
     - 98.57% (2,960 of 3,003 lines)
   * - Branch coverage
     - 96.83% (1,312 of 1,355 branches)
   * - Mutants over all modules (90% needed)
     - 28 of 30 caught, and mutant 22 (the scan enable of a clock gate)
       set aside by the sign-off rule and redrawn
   * - Mutants in control logic (90% needed)
     - 19 of 20 caught, and mutant 99 judged equivalent by sign-off

The same target on commit 2aa4189, which adds the checks and the bench's
count lines of this section to the same RTL, gave the same figures and the
same draw. The draw differs from the one above because the RTL changed. Three mutants
survive, and ``make proofs`` proves each of them equivalent to the RTL (see
`Mutant proofs`_).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Verdict and proof
   * - 2
     - Bit 4 of the reset value of ``remaining`` in engine 0's UCI pass
       inverted, as in the draw above
     - Equivalent (pass survivor), with the argument given there.
   * - 30
     - ``first_read_armed`` of engine 0 reset to 1
     - Equivalent (first-read survivor). The flag gives ``first_read`` only
       together with a slot read of bit selection. From a reset to the next
       start the engine has no context and bit selection holds no block, so
       it reads nothing, and every start clears the flag in both copies.
       ``ENGINE`` is not read inside ``ulbp_engine``, so the proof on engine
       1 holds for engine 0.
   * - 106
     - ``locate_start_last`` of engine 1 also written when a finishing or
       resuming context is preempted, mutant 105 of the draw above
     - Equivalent (engine survivor), under the resume rule given there.

Survivor of the segmenter fix
"""""""""""""""""""""""""""""

The sign-off mutant draw on commit cfe69e6 left survivor 101 below. With the
bench of that commit the mutant passes all twelve runs at 32 lanes, because
no run held a transport-block request into a core reset and the core reset
check never saw ``tb_req_valid`` in the first cycle of a reset. The first
reset of ``core_reset`` now holds one (see `Reset runs`_).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Verdict and test
   * - 101
     - ``rtl/ulbp_segmenter.sv``: ``u_segmenter.rst_n`` stuck at 1 in
       ``rst_n && fetch_request``
     - Changes the output. ``tb_req_valid`` then follows the request
       register alone, which the segmenter's reset stage clears one edge
       after the first edge of a core reset. A request that waits at that
       edge stays high in the first cycle of the reset, where
       :doc:`interface` (section Resets) requires it low. Caught by
       ``core_reset`` through its first reset. First error: ``core reset:
       high in reset: tb_req_valid``. The other eleven runs pass.

The mutation was made by hand in a copy of the RTL and run with
``tests/run_bench.sh`` at 32 lanes. The sign-off mutant check was not run
again with this bench. On the unchanged RTL of commit cfe69e6 all twelve runs
pass at 32 and at 64 lanes. At 32 lanes the bench lines of the eleven other
runs are the same as with the bench before this change.

Mutant proofs
^^^^^^^^^^^^^

``make proofs`` runs ``tests/proofs/mutant_proof.py``, which proves four
mutants equivalent to the RTL: survivors 106 of engine 1, 30 of engine 0 and
2 of the UCI pass, and the segmenter's ``word_count`` of an earlier draw. It
then checks that each proof finds a mutation that does change behaviour. It
writes the mutated module into the build folder, by moving the one
assignment out of its condition or, for a reset value, by changing it, and
builds a miter from the wrapper in ``tests/proofs``. The miter holds the original and
the mutant with the same inputs, starts both in one state with the reset
asserted, and compares every output in every cycle. In the engine it also
compares every command to the eleven macros, whose read data is left free in
every cycle and equal in both copies. Equal commands keep equal contents, so
this covers every value that a macro can return. Every flop of both engines
is also held in the cycles in which a free enable is low, which covers every
pattern of the engine clock gate that keeps the clock running in reset.

Every flop of the mutant except the mutated register and the registers
computed from it takes the original's flop, and an assertion checks in every
cycle that the two next states agree. Identical logic then merges, and the
solver sees only the mutated cone. The wrapper relates that cone by its own
assertions. In the segmenter the two counts agree in the run state, where
the original holds the count of the lifting size, and the last flags agree
while the word stage holds a word. In the engine the two block starts agree
while a save is pending or ready, after a preemption that took a snapshot,
and through the resume steps and the first resumed block, and the locate
registers agree one and two cycles after the block starts. The engine takes
a snapshot only at a preemption of a running context that is neither
finishing nor resuming (``running && !finishing && !resuming``), and moving
the assignment out of that condition makes the mutant also write the block
start at a preempt start that finds its victim ended in that cycle. The
wrapper therefore asserts that the engine keeps a running context while a
save is pending, so such a start never meets a pending save. The first-read
proof uses the same engine miter with ``RELATE_FIRST_READ`` defined. Its
wrapper keeps a flag that is set in reset and cleared by a start, and asserts
that the two ``first_read_armed`` registers differ only while that flag is
set, and that the engine then has no running context and bit selection holds
no block and no take.

A wrapper gives the states that it tests as numbers (``SEGMENT_RUN``,
``LOAD_RUN``), because the Yosys slang frontend cannot read an enumeration
member through a hierarchical name (``original.LOAD_RUN``). Before it builds
a miter, the script compares every state number of the wrapper with the
member's position in the module's enumeration, and stops when one differs. On the wrapper of
commit 7ab2e94, whose numbers predate ``LOAD_RESUME_SEARCH``, it stops with
``wrapper numbers LOAD_RESUME_POSITION as 10, the module as 11``.

The pass proof is narrower, because the mutant changes the pass outputs
while no pass is issued. Its miter compares ``issue``, ``current_symbol``
and ``next_symbol`` in every cycle and the other outputs only in a cycle
with ``issue`` high, and relates the two ``remaining`` registers while the
pass runs. The multiplexer around it is left out (see `Survivors at 32
lanes`_).

The engine proof assumes that no resume arrives while ``save_pending`` is
set. The scheduler resumes a displaced context only after the preempting
context has ended, and the engine loads the preempting context's multiplexer
only once the save is done, so the preempting context cannot end before it.
The rule is not proved. A proof of it needs the scheduler's start rules, the
engine's record of which context an end belongs to, and the fact that the
multiplexer reports no end while it is idle. A k-induction over one engine
with the scheduler's start rules as assumptions stopped on induction
counterexamples in which the multiplexer reports ends while idle, and its
invariants were not completed. The case in which a context ends in the cycle
of its preemption is part of that argument (see `Weaknesses found in the
RTL`_).

The script checks that the read data of every macro in a miter is a free
value in every cycle, and stops otherwise. ``read_slang`` drives the
undriven read value of the stand-in macros with a constant x, which the
script's earlier ``setundef -undriven`` did not replace, so a later
``setundef -zero`` tied every read to 0. The engine proof of survivor 105
on commit 944b331 was made that way and held only for macros that read 0.
The script now makes the read values free, and the check fails on the
earlier script line (``mutant.u_bank0.u_macro.read_value is not free in
every cycle``).

``make proofs`` passes on commit 7d1ecf9, whose RTL is that of commit
ffc31c0, at 32 lanes. The engine proofs run on engine 1 (``ENGINE`` = 1).
The results are below, and a time is the one that the script prints for
each proof. The engine survivor is survivor 106 of the draw on commit
2aa4189. It is not a survivor of the sign-off mutant check on commit
d5723f1, whose RTL is also that of commit ffc31c0, which catches 20 of 20
control mutants and leaves only survivor 2 of the UCI pass. The target
stays out of CI. The bad mutations are searched from reset by bounded model
checking, so their depth only needs to reach the first difference.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Proof
     - Mutation
     - Result
     - Time
   * - Segmenter, ``word_count``
     - survivor
     - proved equal by k-induction (PASS)
     - 5 s
   * - Segmenter, bad mutation
     - bad
     - differs at step 4 (FAIL, as expected)
     - 6 s
   * - Engine 1, survivor 106
     - survivor
     - proved equal by k-induction (PASS)
     - 29 s
   * - Engine 1, bad mutation
     - bad
     - differs at step 9 (FAIL, as expected)
     - 103 s
   * - Engine 1, survivor 30
     - survivor
     - proved equal by k-induction of length 2 (PASS)
     - 31 s
   * - Engine 1, first-read bad mutation
     - bad
     - differs at step 10 (FAIL, as expected)
     - 54 s
   * - UCI pass, survivor 2
     - survivor
     - proved equal by k-induction of length 2 (PASS)
     - 1 s
   * - UCI pass, bad mutation
     - bad
     - differs at step 2 (FAIL, as expected)
     - 1 s

The bad mutation of the segmenter removes the load of ``word_count``. Its
first difference is at step 4, in the next state of ``word_index`` and
``word_valid``, when the first word of a block is taken against the
unloaded count. The bad mutation of the engine writes ``end_last`` in place
of ``request_fire ? end_last : start_last``. Its first difference is at
step 9, in the data of the record that the save writes into the context
store, after a start, a block request and a preemption of that running
context. The first-read bad mutation arms ``first_read_armed`` for every
context, not only a preempting one. Its first difference is at step 10, in
``first_read`` at the first slot read of a context that was started without
a preemption. With the read data tied to 0 that context's descriptor had no
code block, and the search found no difference in 48 steps. The bad
mutation of the pass leaves ``remaining`` out of the init. Its first
difference is at step 2, in ``boundary`` and ``finish`` of the first pass
issued after an init.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into
``build/ulbp`` from the final database ``6_final.odb``, and ``make
check-views`` holds the timing and abstract views to that database. Both run
in ``make signoff``. With ``VIEW_STAGE=4_cts`` (or another stage) the same
scripts write the views of an earlier database into ``build/ulbp/views_4_cts``
on estimated wires, placement or global routing by the stage, which is how
they were tested before a routed database existed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``ulbp_WC.lib``, ``ulbp_TC.lib``, ``ulbp_BC.lib``
     - Timing model in functional mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C). Setup and hold of every input, the latest and
       the earliest clock-to-output of every output, the insertion of ``clk``
       as shortest and longest clock tree path, and ``reg_clk`` as a clock
       generated from ``clk`` with edges 1, 2 and 5.
   * - ``ulbp_WC_early.lib`` and the same for TC and BC
     - The same model with the earliest clock-to-output alone, for
       ``read_liberty -min`` in OpenSTA.
   * - ``ulbp_WC.spef`` and the same for TC and BC
     - Parasitics extracted from the routed layout, one extraction for each
       corner.
   * - ``ulbp_func.sdc``, ``ulbp_shift.sdc``
     - Copies of the sign-off constraints of each mode. They source the
       sign-off command's clock arrival script, which the chip needs to read
       them.
   * - ``ulbp_boundary.sdc``
     - Clocks, ``reg_clk`` at the divider's clock gate, ``scan_en`` held
       low, neighbour drivers and loads, and the port budgets.
   * - ``ulbp.v``, ``ulbp_physical.v``
     - Netlist without physical-only cells, and netlist with them (fill,
       taps, end caps) and the supply connections.
   * - ``ulbp.lef``
     - Abstract with outline, pins, obstructions and supply pins.
   * - ``6_final.gds``
     - Layout with fill.

Each Liberty view is written in an OpenROAD session that loads only its own
corner, because with several corners loaded the fast view would take the
slow corner's clock-to-output. The session reads the corner's SPEF and
``ulbp_boundary.sdc``, which has no driving cell on ``clk``, so the chip's
clock driver is counted once. ``write_timing_model`` writes arcs only for
clocks defined on a port, and with ``reg_clk`` defined the register ports
(``s_axi_``) got no arcs at all. The session therefore removes ``reg_clk``,
``core_clk`` reaches the register domain through the divider's clock gate at
the same rising edges, and the division is written into the view as a
``generated_clock`` group. OpenSTA reads that group without applying it, so
a chip timed in OpenSTA needs ``reg_clk`` of the boundary SDC or a multicycle
of 2 on the register master's paths.

``write_timing_model`` gives each output only the latest clock-to-output, and
builds its table from the driver's own table, so it does not follow the wire
between driver and pin. The session measures the latest and the earliest
arrival and slew at every output under the load of the boundary SDC (5 fF,
10 fF on ``tb_``), offsets each table to pass through them, and adds the
earliest arc with ``min_delay_flag``. On the stand-in the offsets of the
latest arrivals reach 27.6 ps at SS, 18.0 ps at TT and 12.6 ps at FF
(``tb_req_valid``), and the earliest arrival lies up to 228.3 ps before the
latest (``cb_data[25]`` at SS). OpenSTA keeps only the first of two arcs
between the same pins, so the early view carries the earliest arc alone.
Read by ``sta`` with both stand-in views at SS (``-max`` and ``-min``), a
netlist of one instance of the block drives ``cb_data[3]`` at 788.32 ps and
557.66 ps under 5 fF, which are the block's own latest and earliest
arrivals.

The three SPEF files hold the same resistance and capacitance, because the
platform's extraction rules have a single corner model. The corners differ
only in their cell libraries, and the effect of temperature on wire
resistance is not modelled. On a database without routed wires the extractor
writes no file and reports no error, so the session stops there itself. This
was seen once, with ``VIEW_PARASITICS=extract`` on the stand-in.

Checks of the views
^^^^^^^^^^^^^^^^^^^

``flow/views_ports.tcl`` times the block's ports in OpenSTA on the same
database, SPEF and boundary SDC, with ``reg_clk`` defined as in sign-off.
Every input is launched at the edge of ``core_clk`` with no budget. A path to
the register domain then has the relation of 1,250 ps for setup and 0 for
hold, as within the core domain, so the setup of an input is 1,250 ps less
its slack and its hold is its hold slack negated, rise and fall apart, and
each input and ``clk`` give the load of their nets. Each output gives its latest and earliest arrival and slew under the assumed load,
and the clock pins of every flop and macro give the shortest and longest
insertion. ``flow/check_liberty.py`` compares every arc of the view with these figures,
reads output tables at the assumed load plus the output's pin capacitance as
a chip tool does, and prints the largest difference of each port group. It
fails on a port or arc that only one side has, on ``reg_clk`` missing from
the view, on any difference over the tolerance, and on a file or value that
it cannot read.

The tolerance is 0.5 ps for every figure. The view and the check take their
figures from the same timing engine on the same database, parasitics, clocks
and drivers, the view writes five decimals, and the check reads each output
table along the same two points that the offset used. A difference can
therefore only come from an error in the view, and every error seen while
the flow was written was far larger: ``reg_clk`` left in (62 inputs and 41
outputs without arcs), the tables as ``write_timing_model`` leaves them
(up to 27.6 ps), or another corner (72.1 ps of insertion between SS and FF).
An input's pin capacitance in the view is the load of its net, written with
four decimals, so it must agree within 0.001 fF.

``flow/check_lef.py`` reads the abstract and the database. It requires the
outline, the units, every port as a pin with its direction, use and shapes
(layer and rectangle), each signal pin on the same one edge as in the
database, no pin without a port, an obstruction on every layer that carries
wires, and no line that it does not know.

On the stand-in, the clock-tree database of commit 8d42b15 copied alone into
the build folder, ``make views`` and then ``make check-views`` ran with
``VIEW_STAGE=4_cts NUM_CORES=1 -j2 -o build/ulbp/4_cts.odb`` (the option
keeps make from rebuilding the stages before it), and every check passed.
``make views`` took 191 s (SPEF 18 s, abstract and netlists 30 s and a Liberty view
about 80 s per corner, two at a time) and ``make check-views`` 120 s.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 22 22

   * - Corner
     - Insertion of ``clk``
     - Values compared
     - Largest difference
     - Early view
   * - SS
     - 249.6 to 378.4 ps
     - 4,718
     - 0.00 ps, 0.0001 fF
     - 3,342, 0.00 ps, 0.0001 fF
   * - TT
     - 202.3 to 311.7 ps
     - 4,718
     - 0.00 ps, 0.0001 fF
     - 3,342, 0.00 ps, 0.0001 fF
   * - FF
     - 177.5 to 278.3 ps
     - 4,718
     - 0.00 ps, 0.0001 fF
     - 3,342, 0.00 ps, 0.0001 fF

The abstract check found 744 signal pins, on M4 at the west (103) and east
(152) edges and on M5 at the north (226) and south (263) edges, VDD and VSS on
M9, and obstructions on M1 to M9. Each check was then run once on a bad
input, made by hand from the stand-in's files, and failed with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bad input
     - Result
   * - Abstract with ``tb_data[0]`` moved to the east edge
     - Shapes differ, on edge east, west in the database
   * - Abstract without ``tb_data[0]``
     - No pin in the abstract
   * - Abstract with ``tb_data[0]`` on M6
     - Shapes differ
   * - SS view with the rising setup of ``grant_data[5]`` 5 ps larger
     - -152.91 ps in the view, -157.91 ps in the block
   * - FF view against the port timing at SS
     - 4,696 failures, insertion 72.1 and 100.1 ps apart
   * - SS view written as the flow of commit 8d42b15 wrote it
     - 2,646 failures, among them no ``reg_clk``, and 62 inputs and 41
       outputs of the register ports without arcs
   * - SS view with ``-inf`` in its output tables
     - Stops on a value that is not finite

What is not checked
-------------------

- A faulty answer during a core reset, and a mistagged beat other than the
  first of an answer.
- Saturation of the counts in ``REJECT_INFO``, ``CW_DROP_COUNT`` and
  ``ENGINEn_PREEMPT``.
- A write-1-to-clear bit that an event sets in the same cycle as a write
  clears it.
- That a context displaced 0 or 1 cycles after its start was displaced
  before its load, and one displaced 2 to 4 cycles after its start after
  it. The load is not seen at the ports, and the specification says only
  that it comes a few cycles after the start, so the split was read from
  the scheduler and the engine. The word compare shows which side of the
  load each displacement fell on, and a design that loads a cycle earlier
  or later fails these cases although the specification allows it.
- That the second displacement of the C = 4 context in ``preempt`` falls
  after its resume's first code-block request and before its multiplexer is
  loaded, and that one of the last four rounds in ``schedule`` has its URLLC
  grant checked in the cycle after engine 1 reports the end of its context.
  Neither is seen at the ports. The first rests on the HARQ-ACK that arrives
  about 400 cycles after that request, the second on the four cycles that
  the rounds sweep. On the RTL of commit 225158a at 32 lanes, a probe of the
  engines, which is not part of the bench, put beat 1 of the second grant
  14 cycles after that request and about 380 cycles before the HARQ-ACK
  arrived. Run alone on that RTL, the round at 2 cycles after the last word
  fails and those at 1, 3 and 4 pass, at 32 and at 64 lanes.
- Writes of the RNTI and nID registers while a context waits, and while
  two contexts of one carrier run. The ``stalls`` run writes them only while
  one context runs alone.
- That no ``_valid`` output waits for a ``_ready`` input, which is not
  visible at the ports.
- Outputs while their valid is low, and scan. ``scan_en`` is held low.
- The order in which the segmenter and the UCI port serve the two engines,
  and the arbitration of the context store, beyond their effect on the
  expected engine and order of each job.
- After ``rst_n``, a transfer in the first cycle is made on ``grant_`` and
  ``cw_`` only. No response is due on ``tb_`` and ``uci_``, and no output
  port has a context then.
- Four-state values, because Verilator has two states.
- ``CONTEXT_DONE`` bits of jobs that end within 16 cycles of a read, or
  within 8 cycles of a register reset edge.
- The throughput goal, which the bench prints and sign-off judges.
- The time of a resume whose next word starts a code block, or that waits
  for a codeword or UCI beat, which is printed and not bounded.
- A stream not fetched to its end because the allocation ended first
  passes. The order of due pieces among the streams is not checked, only
  that each piece is due.
- That an aimed grant meets exactly the cycle of the last word in every
  build. The eight grants are a cycle apart, and one of them must hit it.
  In the ``uci`` run of commit 28dc0c5 one of the eight hits at 64 and at 32
  lanes. The first two targets' last words wait for codewords behind engine
  1's long context, so their grants preempt them about 880 cycles (64 lanes)
  and 740 cycles (32 lanes) before the end, and only six sweep the end, from
  3 cycles before the last word to 2 after it.
- A ``CONFIG`` that gives a wrong ``LANES`` from 32 to 64 passes the register
  checks. It is caught only through the rates, resume bounds and aimed grants
  that follow from it (see Checking the checks).
- A resume that is slower than it should be but within its bound. The bound
  counts every level that has bits as spread and as locating its position
  with a division, and in direct mode it counts 32 words of every row, so it
  is loose for some resumes (in ``direct`` at 64 lanes on commit 79b7013,
  188 cycles against 400 nine tenths of the way through a block). The
  smallest margins over the runs are 24 cycles at 64 lanes (``preempt``) and
  18 cycles at 32 lanes (``direct``), so a design that delays every resume by
  more than that fails,
  and a shorter delay can pass.
- The cycle counts of the resume steps in all cases. They were read from the
  state machines of the engine, bit selection and the plan, and matched with
  a probe of the ``direct`` and ``preempt`` runs at both widths, which is not
  part of the bench. The runs were not searched for a resume in which both
  engines end in one cycle, or in which the multiplexer's UCI reads hold off
  the slot reads of bit selection in a direct-mode block.
- The checks inside the RTL in sign-off's own runs and on netlists, which
  leave them out.
- The kept-half check counts bank writes into the half and does not compare
  the words read on resume with those written before the preemption, nor
  check that the kept block had been written in full. The word compare of
  the bench covers that only on the resumes that the runs reach, two of them
  in direct mode at each width.
- The read-register check follows the grants at the slot ports. It does not
  compare the register's data with the slot's contents, which the word
  compare covers.
- No run takes a queued word into the port register in a load cycle, or has
  a queued word at a flush, so the load check has seen only the forced
  cases of Checking the checks.
- The exact T1 - T0 in ``ENGINEn_PREEMPT``, beyond the limit of 10 cycles,
  because the specification gives no exact value.
- The resume rule that the engine mutant proof assumes, that engine 1 gets no
  resume while its record save is pending (see `Mutant proofs`_).
- That the multiplexer reads the pass outputs only under ``issue``, on
  which the equivalence of mutant 2 rests. It is argued and not proved (see
  `Survivors at 32 lanes`_).
- Mutants 0, 6 and 101 were repeated on the new cases in ``coding`` only, at
  32 lanes. The other runs, and mutants 0 and 101 at 64 lanes, were not
  repeated. The new cases pass ``coding`` at 64 lanes. Mutant 6 hits data only where the overwritten bit is 1, so
  its catch rests on the data of job 40, and mutant 101 is caught by the
  watchdog, not by a word compare.
- The views of a routed database. The extraction of each corner, the
  abstract's obstructions on routed layers, the netlist with fill and the GDS
  in ``make views`` ran only in their earlier form or not at all, because the
  views were tested on the placed database with its clock tree.
- The setup and hold of an input at any slew but the one that the boundary
  SDC's driver gives, because the view's constraints are single values, and
  output arcs at any load but the assumed one, where they follow the
  driver's table.
- That the budgets of the boundary SDC count from the mean clock arrival at
  the block's registers, which the file states in a comment only. Read on the
  block as it stands, its input delays start at ``clk``.
- Unknown values in the mutant proofs. A select past the end of a vector or
  an array gives 0 in both copies there, where the RTL leaves it unknown.

Weaknesses found in the RTL
---------------------------

These were found by reading the RTL and are not covered by an assertion or a
bench case.

- For Qm of 1, 2, 4 and 8 the engine's row-word counts equal the exact ones
  only when E is a multiple of Qm. The interface leaves the output undefined
  for other descriptors, and the bench sends none.
- A displaced record carries the UCI multiplexer's state as it stands at the
  stop, not zeroed. The multiplexer reads that state only on a resume, and
  a change to the multiplexer must keep it so.
- The codeword slot and context store read data are the macros' outputs,
  held from one read to the next, as the macro models hold them. The RTL
  has no register of its own there.
- A URLLC grant whose beat 1 is taken in the same cycle as a context's last
  word, or up to three cycles before it, still preempts that context on the
  RTL of commit d787b6d and of commit 28dc0c5 at 64 and at 32 lanes, and ``ENGINEn_PREEMPT`` counts it, although the
  context has nothing left to send. The output is right, and the
  specification allows it, because the context has not ended.
- On the RTL of commit 28dc0c5 a bounded resume in bank mode takes 129 to
  432 cycles from the end of the context before it at 64 lanes and 130 to 337
  cycles at 32 lanes, and one in direct mode up to 375 and 623 cycles. Most
  of it is the multiplexer's plan, which fills the pattern of each level with
  bits one lane a cycle, and in direct mode the 32 row words of each row that
  bit selection writes before the reader starts, at one every 64 / ``LANES``
  cycles.
- No bench case reaches review findings U5 and U6. The wait of a due piece
  against the bound of 4 (L + 36) + 4 (L + 1,024) cycles, the round-robin
  order among streams and the rate of a ring stream are not checked, because
  no grant with a ring layout has a rate check.
- The extra passes of finding U7 are reached only for function. The ``uci``
  run's Qm = 1 grant on 1 PRB is bit-exact, but its rate is not checked.
- A context can end in the cycle in which the scheduler issues a preemption
  of its engine. The scheduler then counts the end as that of the displaced
  context and will not resume it. The engine sees the preemption with
  ``running`` already low and ``ending`` clear, so it marks the ended context
  as displaced and keeps ``displaced`` set until a later
  preemption replaces it. Until then its clock request stays high and every
  new context on it runs in one half of the interleave banks. This was found
  by reading the engine and scheduler RTL while the resume rule was argued,
  and no run or proof has reached it.
