Design review
=============

Before design work started, the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it step by
step, recomputed its budgets and reported only faults that they could show with
a failing case. Each finding was confirmed against the plan, and the plan was
then fixed. Findings R1 to R13 come from that review of the plan. A second
review, made by reading the plan and the requirements without running
anything, gave S1 to S6, and their fixes are part of :doc:`specification` and
:doc:`interface`.

Severity is high for wrong output, a deadlock or a missed target, and medium
for a target that is met only with a change of plan. Bench runs are named by
their ``+test`` name. A case is closed when the run that covers it passes. If
you change a fix, run the test in its row again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - R1
     - Both engines share the 64-bit ``cw_`` port. A 256QAM block at code
       rate 948/1024 over 273 PRB has E = 8,736 bits (137 words), but its
       codeword takes 396 ``cw_`` beats. The word that straddles into the next
       block waits for that whole codeword, so a rate taken from a block's
       first word to its last falls to 0.35, and to 0.17 with both engines
       busy.
     - high
     - A block's rate is counted from its first word to its last word that
       holds no bit of a later block. The specification states the limit
       that ``cw_`` puts on the rate over a transport block, and the bench
       measures it.
     - ``workload``
   * - R2
     - ``uci_`` is 32 bits wide for both engines, yet a 50 PRB QPSK grant
       whose HARQ-ACK fills a whole symbol needs 64 UCI bits a cycle for 31
       words. A request named only the context, so CSI part 1 and part 2
       could not be asked for separately.
     - high
     - ``uci_req_`` carries a stream select. A context's coded UCI is fetched
       into its codeword slot before its first output word, and UCI that does
       not fit is rejected (see S6).
     - ``workload`` (full HARQ-ACK symbol at 64 lanes), ``schedule``
       (oversize UCI rejected)
   * - R3
     - The plan always attached CRC24A, but TS 38.212 (Multiplexing and
       channel coding) clause 6.2.1 uses CRC16 when A is 3,824 bits or less.
       K' = B'/C needed a division that the block does not have.
     - high
     - CRC16 or CRC24A is chosen from A, a single code block gets no
       code-block CRC (clause 5.2.2), and K' comes in the descriptor.
     - ``coding``
   * - R4
     - The DMRS layout and nID were registers per carrier, so a type B URLLC
       grant and a type A grant on one carrier put HARQ-ACK on the wrong
       resource elements.
     - high
     - The DMRS symbol mask, the CDM groups without data and the nID choice
       are descriptor fields.
     - ``coding``
   * - R5
     - A URLLC grant at MCS 0 of TS 38.214 (Physical layer procedures
       for data) table 5.1.3.1-3 over 273 PRB gives C = 1 and E = 85,176,
       while a bank half holds 32,768 bits.
     - high
     - Direct mode reads the rows straight from the codeword slot, with one
       read pointer per row, at the full rate but for the shortfalls that
       the specification gives (section Throughput).
     - ``direct``
   * - R6
     - A displaced context's codeword that was still arriving on ``cw_`` had
       no slot. Holding ``cw_ready`` low deadlocks both engines, and taking
       the beats writes them into the new context's slot.
     - high
     - Every context owns one slot, and beats are steered to it by their tag.
       Beats whose tag owns no slot are taken, dropped and counted in
       ``CW_DROP_COUNT``.
     - ``preempt``
   * - R7
     - With ``mod0_ready`` low across the stop, the word in the port register
       was either withdrawn or sent twice after the resume.
     - high
     - A word in the port register counts as sent, and the saved record
       starts at the first word not yet there.
     - ``preempt``
   * - R8
     - The divider toggle was in the core reset domain. ``rst_n`` alone for
       32 cycles stopped ``reg_clk`` or ran it at 800 MHz, so an AXI read
       stalled and an ``s_axi_aresetn`` pulse was missed.
     - high
     - The toggle is reset only while both resets are asserted.
     - ``core_reset``, ``reg_reset``, ``both_reset`` and the four-state
       simulation
   * - R9
     - The eleven macros of an engine in one row are 200 um wide, more than
       the 192 um of the engine area before any pin channel.
     - medium
     - The banks are stacked two high, which gives 133.6 um of macros a row
       and four pin channels of 14.6 um. The codeword pairs are staggered and
       clear the other engine's banks by 16.8 um (see :doc:`floorplan`).
     - Floorplan run with the placed-design check: runs place-4 and place-9
       pass it (macros placed by name at R0 and MY, channels, pin sides; die
       426.06 x 213.03 um in place-9)
   * - R10
     - From the corner, the wire to the far engine corner alone (432 um)
       costs about 225 ps. A branch back from the engine tap to the shared
       units arrived last and took ``reg_clk`` to 421 ps, against 420 ps.
     - high
     - The shared units and the divider branch off near the corner and are
       padded to the engines' arrival. The trunk is SLVT on M7 and M6. Its
       measured stage delays (run trunk-1) meet 350 ps on a 2:1 core of at
       most 351.7 um wide (see :doc:`floorplan`).
     - Clock-tree run with the insertion and skew script at SS and FF: run
       cts-4 (placement parasitics) gives 400.1 to 406.1 ps through the
       divider (met) but 460.2 ps to engine flops and 109.8 ps of skew at SS
       (missed, still open; cts-2 gave 471.2 and 119.2 ps). Run trunk-1,
       with the measured trunk and stronger gates, gives 398.6 ps to engine
       flops and 69.5 ps of skew on the netlist of synth-1 (missed)
   * - R11
     - At Qm = 6, 64/6 columns a cycle is not a whole number, so reading
       whole columns gives 60 bits (rate 0.94) or 66 bits.
     - high
     - The interleave reader and the UCI multiplexer count bits and take 11,
       11 and 10 columns in turn through a holding register.
     - ``workload``
   * - R12
     - The 10-cycle preempt budget ran to the new context's first codeword
       read, but that codeword cannot exist at T0. Even with one-cycle
       neighbours its first entry takes 16 to 24 cycles, and 132 for rv 2
       and 3.
     - high
     - The block counts to its first read request, and the specification
       states this reading. The bench also prints the full figure with its
       neighbour models' latencies.
     - ``preempt``
   * - R13
     - The engine clock gate was closed while the engine was idle, so a
       grant's record write into that engine's context store was lost, and
       the engine later ran a stale record.
     - high
     - The gate is enabled for every access to the context store.
     - ``schedule``
   * - S1
     - A displaced context had a code block fully loaded into the load half
       while its slot already held the next code block. The preempting
       context took that half, so the loaded block was lost and could not be
       loaded again from the slot.
     - high
     - Code-block sequencing rule: block *r* + 1 is requested only when block
       *r* is loaded and every bit before block *r* has entered the port
       register. Short code blocks (rows of at most 64 bits) stay in the
       kept half by index, so they may be requested ahead by up to one word.
     - ``preempt``
   * - S2
     - A context was displaced while the segmenter was part way through its
       code block. On resume, its transport-block CRC went on from a
       remainder that did not match the bits already sent.
     - high
     - The segmenter keeps the next block index and the CRC remainder for
       each of the four codeword slots, and computes the block's position in
       the transport block from its index.
     - ``preempt``
   * - S3
     - In direct mode, a preemption between code blocks lost up to 63 bits
       of the word that straddles blocks *r* and *r* + 1, because the slot
       already held block *r* + 1 and the word behind the port register was
       discarded.
     - high
     - Direct-mode request rule. The fix first held the straddling word's
       bits in a carry register per slot. The design now relies on block *r*
       having been written to the banks in full when block *r* + 1 is
       requested. A displaced context keeps block *r*'s bank half, and the
       reader takes the straddling word's bits from it on resume.
     - ``direct``, and the kept-half check inside the RTL (see
       :doc:`verification`, section Checks inside the RTL)
   * - S4
     - Synchronous resets need clock edges. An idle engine's clock gate was
       closed during ``rst_n``, and with both resets low the divider stopped
       ``reg_clk``, so the register domain could leave reset without having
       been reset when both resets rose together.
     - high
     - The engine clock gates are open while ``rst_n`` is asserted. The
       register domain stays in reset for the first two rising edges of
       ``reg_clk`` after it restarts.
     - ``both_reset`` and the four-state simulation
   * - S5
     - A URLLC grant chose the engine whose running context had the latest
       deadline even when that engine held a displaced context, so it waited
       behind the other engine's context with a later deadline than its own.
       At the end of a preempting context, the displaced context resumed
       ahead of a waiting URLLC context with an earlier deadline.
     - high
     - The grant chooses only among engines without a displaced context. At
       the end of a preempting context, a waiting URLLC context whose
       deadline beats the displaced context starts first.
     - ``schedule``
   * - S6
     - Legal grants were rejected because their coded UCI (8,852 bits in the
       failing case) exceeded the fixed UCI region of 7,424 bits.
     - high
     - Partly fixed and still open. The UCI region starts at entry
       ceil(Ncb/128), so the failing case fits. A grant whose coded UCI
       exceeds the space left in its slot is still rejected (cause 2). It
       stays open because the requirements set no UCI limit, and fetching
       UCI in pieces is not built.
     - ``schedule``

The space that S6 leaves depends on Ncb. At the largest Ncb of 25,344 the UCI
region is 58 entries (7,424 bits), and with base graph 2, where Ncb is at most
19,200, it is at least 106 entries (13,568 bits). Each stream starts on a new
entry, so up to one entry per stream is lost to rounding.

UCI multiplexer and UCI storage
-------------------------------

The multiplexer was redesigned for size, and coded UCI of any size is now
fetched in pieces. The specification's sections on the multiplexer datapath,
the UCI region, pieces and refill, and the record were reviewed against the
requirements alone, apart from their writing, and the cases named below were
worked through the text. Findings U1 to U7 are faults,
U8 to U11 statements that two engineers would build differently.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - U1
     - Q = 24 (Qm = 6, four layers), 2 PRB, ``g_csi1`` = 192: d = 3, so CSI
       part 1 owns bits 72 *j* to 72 *j* + 23. The run at bits 432 to 455
       crosses the word boundary at 448, and a generator that keeps only the
       distance to its next run start marks bits 448 to 455 as UL-SCH. The
       resume rule loses the same bits when the word starts inside a run.
     - high
     - Each pattern generator keeps the bits to the end of its last run as
       well as to its next run start, and finishes a run that started before
       the pass. On resume the plan finds the position in a stream's own list
       with one division by P. This is in the specification, sections
       Patterns and Saved state, and in ``ulbp_uci_pattern`` and
       ``ulbp_uci_plan``.
     - ``uci`` jobs 49 to 60. The grant of the finding is preempted six
       times, stops after words 6 to 11 and resumes at words 7 to 12, so
       words 7 and 8 start inside a run. Every job is bit-exact and every
       resume time is checked.
   * - U2
     - CSI part 2 bits that HARQ-ACK replaces on reserved REs never enter the
       port register. Counting only sent bits, the ring layout never makes
       the next piece due (100 PRB, Q = 2, HARQ-ACK filling symbol 1 over
       CSI part 2), and a resume restarts CSI part 2 two bits early.
     - high
     - A stream's position c\ :sub:`s` counts the CSI part 2 bits that
       HARQ-ACK replaces as used, both for the refill rule and in the saved
       state. This is in the specification, sections Pieces and refill and
       Lanes and data, and in ``ulbp_engine_fetch`` and the committed counts
       of ``ulbp_uci_mux``.
     - ``uci`` jobs 44 and 47. Job 44 is the grant of the finding in the ring
       layout, and job 47 stops it after word 121, from which it resumes. The
       bench checks each refill against the model's stream positions, which
       count the replaced bits, and job 44 is bit-exact.
   * - U3
     - UL-SCH bits that HARQ-ACK replaces never enter the port register, so a
       code-block request that waits for every bit of the earlier blocks to
       enter it never comes (100 PRB, Q = 2, HARQ-ACK of 2,400 bits over
       code blocks 0 and 1 of E = 1,200).
     - high
     - A pass takes from UL-SCH every lane that CSI part 2 left, those that
       HARQ-ACK replaces included, and the saved UL-SCH count includes them
       (the specification, sections Lanes and data and Saved state,
       ``ulbp_uci_mux``).
     - ``uci`` job 48, the grant of the finding with HARQ-ACK of 2,400 bits
       over both code blocks of E = 1,200. It ends bit-exact, so its
       code-block requests were not held back.
   * - U4
     - A context displaced between its first UCI requests has no record of
       which streams were requested, so CSI part 1 is never requested
       (deadlock) or HARQ-ACK is requested twice.
     - high
     - The first UCI requests of a context run as one job. Once the engine
       has started on them it issues and receives all of them, even when the
       context is displaced in between (the specification, section Preemption
       and the record, ``ulbp_engine_fetch``).
     - ``uci`` job 46 preempts job 44 after job 44's first UCI piece and
       before it sends a word. The bench checks that every word is asked for
       once, in order and with first requests in stream order, and job 44
       ends bit-exact.
   * - U5
     - The stated wait bound for a due piece assumes that only earlier due
       pieces go first. With HARQ-ACK always first, 62 HARQ-ACK pieces pass
       a due CSI part 2 piece (273 PRB, Q = 2, ``g_ack`` = 65,532), and the
       wait is 6,738 cycles against the stated 6,480.
     - medium
     - Due pieces are taken round robin over the streams, so a due piece
       waits for at most one piece of each other stream, and the bound is now
       4 (L + 36) + 4 (L + 1,024) cycles (the specification, section Pieces
       and refill, ``ulbp_engine_fetch``).
     - No bench case reaches it. The bench checks that each piece is due, not
       how long a due piece waits or the order among streams.
   * - U6
     - In the ring layout the 32-bit ``uci_`` port, shared by both engines,
       cannot feed 64 bits a cycle: CSI part 2 of 26,208 bits filling a
       273 PRB symbol at Q = 8 gets at most 22 bits a cycle.
     - high
     - None in the RTL, because the ``uci_`` port is 32 bits wide and shared
       by both engines. The specification, section Pieces and refill, no
       longer promises the throughput target in the ring layout and gives the
       rate as 16 / (L + 33) words a cycle, half that while the other engine
       fetches.
     - No bench case reaches it. No grant with a ring layout has a rate
       check.
   * - U7
     - Symbols shorter than ``LANES`` bits cost extra passes: at Qm = 1, one
       layer, 1 PRB, a word touches six symbols and takes three passes, 8
       cycles for 3 words.
     - medium
     - None. The specification, section Multiplexer datapath, states that a
       slice that touches three or more symbols is filled by further passes,
       and the RTL (``ulbp_uci_mux``) takes them.
     - ``uci`` job 65 (Qm = 1, 1 PRB, reserved REs and CSI) is bit-exact. Its
       rate is not checked, so no bench case reaches the cost of the extra
       passes.
   * - U8
     - HARQ-ACK that takes every reserved RE of a spread reserved list could
       be marked as taking the whole symbol (1 PRB, Q = 2,
       ``g_ack_reserved`` = ``g_ack`` = 4).
     - ambiguity
     - HARQ-ACK over reserved REs has a pattern of its own over all lanes of
       the pass, with P = *d*\ :sub:`A` *d*\ :sub:`R` Q (the specification,
       section Patterns, ``ulbp_uci_plan``).
     - ``uci`` job 66, the grant of the finding, is bit-exact.
   * - U9
     - The resume position of CSI part 2 could be read as less the reserved
       bits, although its list holds the reserved REs (10 PRB, Q = 2,
       reserved REs 0 and 60, resume at word 1).
     - ambiguity
     - With reserved REs the list of CSI part 2 holds every lane that CSI
       part 1 left, reserved REs included, and the resume position is the
       position in the symbol less only the bits of the levels above it (the
       specification, sections Multiplexer datapath and Saved state,
       ``ulbp_uci_plan``).
     - ``uci`` jobs 61 and 62. Job 62 preempts job 61 while word 0 is held in
       the port register, and job 61 resumes at word 1 with its resume time
       checked and ends bit-exact.
   * - U10
     - "The last pass takes zeros" could be read as one pass, while every
       UL-SCH RE after the last code block's bits is sent as 0 (sum of E
       1,000 bits short of the allocation).
     - ambiguity
     - The sentence is reworded in the specification, section Lanes and data.
       Every UL-SCH lane after the last code block's bits takes 0, which is
       what ``ulbp_uci_mux`` and the model do.
     - ``uci`` job 48, whose sum of E (2,400 bits) is far short of its UL-SCH
       allocation, is bit-exact.
   * - U11
     - It is not stated whether a UCI request counts as issued when
       ``uci_req_valid`` rises or when it transfers, so a resumed context
       could request a piece twice.
     - ambiguity
     - A request counts as issued, and its piece as fetched, from the cycle
       in which the engine decides on it, and a presented request is never
       withdrawn (the specification, section Pieces and refill,
       ``ulbp_engine_fetch``).
     - ``uci`` job 64 preempts job 63 while its CSI part 1 request waits with
       ``uci_req_ready`` held low. The bench checks that every word is asked
       for once and in order, and job 63 ends bit-exact.

The column "Test or run" of findings U1 to U11 refers to the bench run of
commit e6e4e5d (``tests/run_bench.sh``, every run passes, the ``uci`` run ends
with BENCH PASS at 45,814 cycles) and to ``make model-test cases-check`` on
the same commit, which passes. The job numbers are those of
``tests/cases/uci/jobs.txt``.
