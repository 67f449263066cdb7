Synth 8: RTL reductions measured, not applied
=============================================

Beside run synth-7, three changes to the RTL were made in scratch clones of
commit 5bd384e and measured with the flow's synthesis as it stood then
(every module kept, ``make synth unit-table NUM_CORES=2``, ``LANES`` = 32).
Each kept the port lists of its units and passed every bench run at 32 and
64 lanes and the four-state simulation at 32 lanes. None was applied,
because synth-7 brings the count under the limit without an RTL change
after the freeze, and none has had a placement or timing run.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Units
     - Whole design after (159,506 before)
     - Change and caveats
   * - Engine core (bank reader, bit selection, fetch, own logic)
     - 155,654
     - wide selects written as and-or of decoded selects, shared bank
       address terms, registers derived from registers already held.
       Engine cores 25,400 and 25,282 (27,778 and 27,536). Three set-up
       paths get longer. Some bit-selection endpoints lost slack in a
       per-module timing estimate.
   * - UCI fetch
     - 156,433
     - five words of ``LANES`` bits a stream in place of two 128-bit entries.
       Fetch 5,031 and 5,041 (6,582 and 6,593). Not cycle-exact: one run at
       32 lanes takes 28 more cycles and the slot is read up to 48% more
       often. It relies on the slot's fixed two-cycle read latency, which
       nothing checks.
   * - UCI multiplexer (deposits, counts, pattern generators, planner, own
       pipeline)
     - 155,142
     - smaller deposit shifters, counts as adder trees, fields rebuilt at
       stage 9 instead of carried. Multiplexers 41,787 and 41,939 (44,072
       and 44,052). The planner's product holds only for Qm of 1, 2, 4, 6
       and 8, which the scheduler enforces. Pattern generator paths get
       longer by about 80 ps in a per-module estimate.

Synthesis of identical RTL varies by up to about 130 cells per unit, so the
smaller figures in each change are rough. The three changes were not
combined or synthesized together, and none was run through ``make
function``, ``make proofs`` or the flow past synthesis.
