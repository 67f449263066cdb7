Route 15: RTL mends of the scrambling and scheduling defects, smaller engine clock leaves and a slew round after the ECO
=====================================================================================================================

Route-14 failed sign-off on slew alone (runs/route-14): 4 signal pins over
320 ps at SS on two of engine 1's bank write-data nets that the ECO had
rerouted, and 13 clock pins over 60 ps at TT on one 41-sink leaf of engine
0's tree. Its RTL also had two defects found since: a context displaced
before its first word was scrambled with carrier values written while it was
displaced, and a URLLC grant checked in the cycle in which a freed engine
took a waiting context waited for that whole context. The RTL changed, so
route-15 runs the whole flow from synthesis.

Changes against route-14 (commit 0b1ecbe; RTL of 225158a, flow scripts of
a6db55a):

- Engine: a context displaced after its load and before its multiplexer
  started keeps its c\ :sub:`init` in record word 1, and a context displaced
  before its first load runs as a new context at its resume (33 flops per
  engine more).
- Scheduler: no start from the waiting table while a descriptor is checked
  or written, and a URLLC grant that beats every waiting context starts at
  its check on an engine that holds nothing after that cycle.
- Clock tree: a leaf of the engine trees drives at most 32 flops, not 40.
  The 41-sink leaf of route-14 read 23.6 ps of slew at its buffer's output
  at TT and 69.1 ps at its farthest flop, with its wire on M1 to M4.
- A second ECO round (stage ``5_slew``) extracts the first round's routing
  and repairs slew and capacitance alone, before the swap stage.

::

   git clone <repository> rel10 && cd rel10      # commit a6db55a, then 225158a
   make views NUM_CORES=12

Synthesis, placement and clock tree
-----------------------------------

Synthesis took 17 minutes. Each engine has 7,649 flops against route-14's
7,611, the record copy of c\ :sub:`init` and its flag among them. The
padding band in front of the bank columns held 26,563 cells, and placed
setup read -221.0 ps (TNS -0.52 ns) at SS with ideal clocks, against -241.1
ps in route-14.

With leaves of at most 32 flops the split trees have 285 leaf buffers in
engine 0 and 284 in engine 1, against 235 and 238, with 5 levels below
each gate as before. The clock-tree stage ended at setup +5.4 ps and hold
+27.9 ps at SS on placement parasitics (route-14: +1.4 and +19.9 ps).

Global route
------------

Global routing ended without overflow after 7 extra iterations, and did not
take the double spacing off ``clock_engine0_out`` this time (route-14: 61
iterations and GRT-0273). Its repair inserted 31 buffers for slew, 4 for
setup and 554 for hold, and ended at setup +3.5 ps and hold -12.5 ps at SS on
the estimate, with the macro pins timed again after the repair. The clock
report on the estimate (``make clock-report CLOCK_STAGE=5_1_grt``):

.. code-block:: text

   Clock report at WC on 5_1_grt.odb with global_routing parasitics
   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     303.1     228.2     257.7       0      0.00
   engine0_flops            7649     302.6     264.5     290.4     239     17.42
   engine1_flops            7649     299.1     269.8     290.6     140     10.21
   shared_flops             2391     335.7     288.8     318.4    1064     77.57
   register_flops            354     327.4     304.2     316.9    1327     96.74
   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17689     335.7     264.5     294.3      71.2
   reg_clk                   354     327.4     304.2     316.9      23.2

The shared flops arrive 12.7 ps later than in route-14 (323.0 ps) on this
estimate, and the register flops 29.6 ps later, though neither tree's
settings changed. In route-14 the shared flops gained 6.1 ps from this
estimate to the final extraction, which would leave them about 8 ps under
the 350 ps limit.

Detailed routing
----------------

Detailed routing took 89 minutes (26.4 GB at its peak, 12 threads). Its
violations fell from 69,257 after the first pass to 7 after the eighth
(69,257, 14,421, 11,827, 992, 291, 121, 37, 7, 7). All 7 lie at x = 266 um,
in front of the bank pins of engine 1 at y = 51 um (a spacing and three
end-of-line rules on M2, a spacing on M3) and of engine 0 at y = 132 um (a
spacing on M3). The ECO's routing is left to clear them, as it cleared
route-14's two.

The ECO stage's extraction of that routing reads setup -130.0 ps at SS
(TNS -1.57 ns) and hold -4.6 ps, both with ``scan_en`` released and held
low (route-14: -126.1 ps and -5.0 ps).

The ECO's repair found 21 slew and capacitance violations on that extraction
(33 nets against the 10% margin), which it buffered with 29 cells and 7
resized ones. It resized 25 cells and inserted 6 buffers for setup (+10.3 ps
on its estimate), and inserted 146 hold buffers (+10.0 ps). It touched 2,000
nets.

The ECO's first routing attempt stopped after 28 minutes with DRT-1231 (no
access point on the SE pin of engine 1's ``start_position[2]`` flop), and
the stage began its second attempt with that pin's net routed again, as in
route-14.

What was not run
----------------

The run was stopped at the session's end during that second attempt's
global routing. The ECO's result, the slew round, the swap stage, the views
and ``make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` are still to
run. In the same clone ``make views NUM_CORES=12`` takes up from the ECO
stage, because the inputs of every earlier stage are unchanged.

Beside the run, with the RTL and bench of commit 6b6b7b0: ``signoff run --early`` on this
run's placed database ended SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed, and ``make function`` ended SIGNOFF
PARTIAL with lock, design, bench (15 of 15, its runs 42 s in all),
coverage (98.59% of lines, 96.76% of branches) and mutants (29 of 30 and 20
of 20, survivor 2 of the UCI pass as before) passed.
