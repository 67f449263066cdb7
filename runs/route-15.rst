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
access point on the SE pin of engine 1's ``start_position[2]`` flop). The
session ended during the second attempt, which the stage had begun with that
pin's net routed again.

ECO rounds, swap and views
--------------------------

The run went on with ``make views NUM_CORES=12`` in the same clone, which
took up from the ECO stage. The ECO's measurement and repair came out as
before (setup -130.0 ps, hold -4.6 ps, 2,000 nets touched). Its first
routing attempt was stopped as it began, since the same database, repair and
thread count had stopped it with DRT-1231 before, and the stage's second
attempt, with the net of engine 1's ``start_position[2]`` SE pin routed
again, was run on its own, outside make, with the command that the stage gives it
(``ECO_STEP=apply ECO_RETRY_PINS=...``). It routed 2,001 nets in 45
minutes, including extraction (28.4 GB at its peak), and left no violation (12,221, 915, 486, 67,
3, 3 and 0 over the passes). The make target then went on from the database
it wrote.

Extraction of that routing reads setup -101.5 ps at SS (TNS -1.93 ns) and
hold +4.2 ps (route-14: -158.5 ps after its single round). The slew round
(``5_slew``) found 31 slew and capacitance violations on it and repaired 15
nets against the 10% margin with 10 buffers and 1 resized cell (328 nets
touched). The round took 49 minutes, 36 of them in its routing, which left
no violation.

The swap stage read setup -99.0 ps at SS and hold +4.8 ps at FF on the slew
round's extraction. It moved 317 cells to SLVT in its first round (-8.9 ps)
and 1 in its second, and ended at setup +2.7 ps at SS and hold +4.8 ps at
FF, with nothing undone (route-14: 105 cells, +13.9 ps). The final stage,
the GDS and the views at SS, TT and FF followed in 20 minutes (28 with the
swap stage).

Clock tree on the final extraction
----------------------------------

``make clock-report`` on the final database and its extraction:

.. code-block:: text

   Clock report at WC on 6_final.odb with 6_final.spef parasitics
   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     304.8     239.8     269.8       0      0.00
   engine0_flops            7649     338.6     299.6     318.8     318     23.18
   engine1_banks               8     282.4     233.4     262.3       0      0.00
   engine1_flops            7649     330.4     292.9     314.0     218     15.89
   shared_flops             2391     328.8     285.4     314.9    1101     80.26
   register_flops            354     321.1     301.7     313.1    1332     97.10
   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17689     338.6     285.4     316.2      53.2
   reg_clk                   354     321.1     301.7     313.1      19.4
   Hold buffers 2979, 217.17 um2 of 21336.27 um2 cell area (1.02%)
   SLVT cells 18499 of 165757 (11.16%)

The shared flops ended at 328.8 ps, 6.9 ps under the global-route estimate,
and the latest flop is engine 0's at 338.6 ps, 11.4 ps under the 350 ps
limit. Skew at FF is 49.1 ps. Both reports end CLOCK REPORT PASS.

Sign-off
--------

The clone was then fast-forwarded to commit 1158ade, which changes only
documents, bench cases and the model's case generator, so no stage's inputs
changed (``make views`` rebuilt nothing). With the locked limits beside the
clone, ``make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` took
149 minutes and ended:

.. code-block:: text

   FAIL  size         1 of 2 items passed
           fail cells: 1.5024e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_engine0/_083823_/A2 0.3402 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst u_engine0/_083823_/A2 0.3402 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  goals        7 of 8 items passed
           fail direct_throughput_per_lane: 0.9912 (at least 1) [open: ...]
   SIGNOFF FAIL ulbp (not signed off): 25 passed; failed: size, electrical; open: goals

Lock, design, structure, bench (15 of 15, 46 s of simulation), coverage,
equivalence, placement, crossings, gate-level simulation (24 of 24),
mutants, grid, DRC (141 of 703 windows), LVS, rtl, parasitics, slack,
corners, macros, power, IR drop, exceptions, clocks, constrained, sdc and
routing passed. Setup slack is +2.7 ps at SS, +183.4 ps at TT and +267.3 ps
at FF in mode func, and +4.61 ns at SS in mode shift; hold slack is +4.8 ps
at FF and +13.5 ps at TT in both modes, and +26.5 ps at SS (+26.8 ps in
mode shift). The project's own
checks that ``make signoff`` runs beside it passed: the clock reports at SS
and FF, the four reset orders of the four-state simulation, the scan shift
simulation of 8 chains and 18,043 flops, and the Liberty and abstract checks
of the views.

Size. Sign-off counts 150,241 cells without buffers and ties (route-14:
149,534), 707 more. A count by cell name outside sign-off (every cell but
BUF, TIE and HB cells) gives 150,263 in the synthesized netlist and 150,253
in the final one, so the flow's later stages do not add to the count. The
new cells come with the RTL mends of commit 225158a (the record copy of
c\ :sub:`init`, its flag and their multiplexers in each engine, and the
scheduler's start at the check). The margin of 466 cells that route-14 left
did not hold them.

Electrical. All 7 pins lie on one net, ``u_engine0/net52301``: a BUFx2
that placement inserted (``place52301``) stands at x = 306 um and drives 7
gates at x = 224 to 227 um, y = 139 to 141 um, through 28.7 fF of wire. Its
output reads 218.7 ps at SS and its loads 339.4 to 340.2 ps, and 297.7 ps at
TT. The flow's own final extraction gives the same 340 ps.

The miss comes from the slew round's routing, not from its repair. On the
round's input, the extraction of the first round's routing, the net had
22.3 fF of wire and its load ``_083823_/A2`` read 188.3 ps (a query outside
the flow that loads that input as the round's repair session does, with
both corners, before and after taking the wires off). None of the net's cells changed or moved in the round, but its
routing rerouted the net, and the extraction of that routing, which the swap
stage reads, gives it 28.7 fF and the 340 ps that sign-off finds. No stage
checks slew after the slew round's routing: the swap stage repairs setup
alone.

Clock pin slew passed: the clocks check reads no clock pin over 60 ps at TT,
and a query of the 18,046 flop and clock-gate clock pins on sign-off's TT
parasitics, outside sign-off, found the worst at 47.1 ps (engine 0's
``locate_end_last[21]``), against 69.1 ps in route-14.

What is open after this run
---------------------------

- Size: 241 cells over sign-off's bar. Meeting it needs fewer
  cells from synthesis of the same RTL, and a new layout from synthesis.
- Electrical: a net that the last ECO routing reroutes is not checked for
  slew afterwards. The flow now runs the slew round a second time on the
  first one's extracted routing. Its measurement and repair, run on this
  run's ``5_slew`` database in a scratch folder, found 7 slew violations,
  the 7 pins that sign-off found, and inserted 5 buffers in 7 nets, among
  them a BUFx12f on ``u_engine0/net52301`` at x = 287 um (79 nets
  touched). Its routing was not run.
- Direct-mode throughput stays open as before (0.9912).
