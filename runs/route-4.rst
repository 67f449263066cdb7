Route 4: open channel mouths, and the ECO stage on a routed database
====================================================================

The netlist of :doc:`synth-3` (RTL of commit 79b7013) went through the flow
of commit 31e884c from the floorplan on::

   make place NUM_CORES=8
   make cts NUM_CORES=8
   make global-route NUM_CORES=11
   make route NUM_CORES=11
   make eco NUM_CORES=8
   make finish ECO=1 NUM_CORES=8
   make -k -j4 signoff NUM_CORES=10 SIGNOFF_FLAGS=--record ECO=1

Cause
-----

Run :doc:`route-3` left 3,192 routing violations, every one of them in the
rows just outside the mouths of the two blocked channels of each bank row.
Cell area over row area in 2.5 um bins of route-3's databases shows where
they came from:

.. list-table::
   :header-rows: 1

   * - Rows outside a channel mouth
     - Global placement
     - Placement (legalized)
     - Clock tree and global route
   * - Engine 0, y = 135 to 137.5 um
     - 40 to 66%
     - 67 to 97%
     - 68 to 101%
   * - Engine 1, y = 47.5 to 50 um
     - 38 to 77%
     - 62 to 104%
     - 71 to 104%

Global placement kept the mouths near its target, and legalization packed
them. The cells that global placement had put in the macros' halos and
beside the context macro's lowest pins moved to the first free rows, which
are those at the mouths, where several hundred channel wires turn onto the
horizontal layers. Global routing counts tracks and showed no overflow
there.

Fix
---

- A hard blockage over each blocked channel's mouth, 8 um deep beyond the
  deeper macro beside the channel and as wide as the channel with its
  halos, and the channel blockage itself reaching that macro's inner edge.
- One site of padding on each side of every cell within 10 um of an
  engine's channel and mouth blockages, during legalization (16,056 cells).
- Port buffers moved to 1 um inside the core from their pins before repair
  (737 buffers), for the 439 ps input slew of route-3.
- Stray clock sinks more than 40 um from their leaf moved to the nearest
  leaf of the same tree (7 flops).
- The ECO's global route accepts overflow, because a fresh global route of
  the whole routed design stopped with GRT-0116 on route-3's database.

Placement put no cell in the mouths, and the rows beyond them reach up to
91% in a 2.5 um bin. Setup at SS with ideal clocks was 0.0 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - :doc:`route-3`
     - route-4
   * - Global route, extra iterations
     - 49, and the rule of one clock net dropped
     - 6, no rule dropped
   * - Global route, overflow
     - 0
     - 0
   * - After global-route repair, setup and hold (ps)
     - +0.08, -9.75
     - +7.59, -4.06
   * - Detailed route, time and threads
     - 71 min, 13
     - 40 min, 11 (peak 26.6 GB)
   * - Violations after passes 0 to 8
     - 77,578 to 3,192
     - 70,103, 11,995, 9,689, 516, 163, 58, 34, 26, 26
   * - Extracted setup and hold before the ECO (ps)
     - -65.8, -2.3
     - -17.5, -6.4

Of the 26 violations that detailed routing left, 8 are M4 spacing between
each upper bank's lowest read-data pin and the bank below it (as in
route-1 and route-3), and 18 lie at the corners of two mouths, at
(287.6, 134.4) in engine 0 and (314.5, 50.5) and (265.8, 52.5) in engine 1.

The ECO stage (``make eco``) took 4 minutes to extract and time the routed
design, 4 minutes to repair and 22 minutes to apply the edits and route:

.. code-block:: text

   Setup miss 1, hold miss 1, with scan_en released; 40 slew and capacitance violations
   Inserted 14 buffers in 14 nets.                       (slew and capacitance)
   Resized 8 instances, inserted 1 buffer                (20 setup endpoints)
   Inserted 33 hold buffers.                             (34 hold endpoints)
   ECO repair: 144 cells new, changed or removed, 303 nets touched
   worst slack max 7.55, worst slack min 5.04            (placement estimate on changed nets)
   ECO: 303 nets touched, 255 wires removed
   ECO detailed route left 8 violations

Detailed routing in the ECO ran 9 passes (2,314, 181, 116, 48, 14, 14, 8, 8,
8) and cleared the 18 violations at the mouths. The 8 that remain are those
at the stacked banks, whose fix, a gap of 0.48 um between stacked banks,
came after this run (commit 0785e37).

The project's clock report on final parasitics (``make signoff-clocks``):

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF), final parasitics
     - :doc:`route-3`
     - route-4
   * - Insertion, engine 0 flops, max
     - 354.5 ps (254.1 ps)
     - 347.7 ps (244.1 ps)
   * - Insertion, engine 1 flops, max
     - 338.2 ps (237.4 ps)
     - 341.0 ps (237.1 ps)
   * - Insertion, shared flops, min to max
     - 273.7 to 336.8 ps
     - 261.0 to 329.4 ps
   * - Skew across core_clk flops
     - 80.8 ps (66.8 ps)
     - 86.7 ps (65.3 ps)
   * - Hold buffers, share of cell area
     - 1.03%
     - 2,744 cells, 0.91%
   * - SLVT cells
     - 18.62%
     - 18.60%
   * - Setup at SS, hold at SS and FF
     - 
     - -4.4 ps (10.2 ps in all), +27.6 ps, +3.1 ps

Insertion now meets its 350 ps limit, and skew misses by 6.7 ps. The clock
report of the tree stage had already read 84.7 ps: the east shared tree
was padded to only 297 ps, because one of its flops stood 171 um from its
leaf behind a wire buffer and arrived 377 ps after the clock port, which
made the tree's spread look large. That tree and its fix belong to run
:doc:`route-5`.

The setup miss of -4.4 ps that the project's report shows at SS on final
parasitics remains after the ECO, whose repair read +7.55 ps on its own
estimate of the changed nets. The three missing endpoints start at the
input port ``mod1_ready``, whose buffer now stands at its pin on the east
edge, and end at ``u_engine1/locate_start_last[19]`` to ``[21]``
(-4.4, -2.7 and -2.5 ps).

Sign-off
--------

``make -k -j4 signoff NUM_CORES=10 SIGNOFF_FLAGS=--record ECO=1`` ran in a
checkout of commit 31e884c on this build and took 75 minutes to its
verdict::

   PASS  lock, design, bench (14 of 14), structure, coverage, equiv, placement, gatesim (22 of 22), mutants, grid
   OPEN  size         1 of 2 items
   OPEN  rtl          11,985 of 16,359 next states; 1,687 RTL and 1,667 netlist registers without a partner
   OPEN  electrical   slew/SS: 5 pins over, worst u_engine0/u_reader/_10748_/B 0.3343 ns; slew/FF: 5 pins, 0.3215 ns
   OPEN  slack        hold/func/FF -0.000487 ns, mod0_ready to u_engine0/u_uci_mux/mod_valid; setup passes
   FAIL  lvs, drc     nothing fails under the pending rows: remove the rows
   OPEN  clocks       slew/TT 93.041 ps, u_scheduler/beat0_data[25]/CLK; 1 of 17,927 pins
   PASS  crossings, parasitics, corners, exceptions, constrained, sdc, power, macros, ir, goals
   OPEN  routing      M4 spacing 8 at the stacked banks, M6 spacing 4 beside engine 1's clock branches
   SIGNOFF FAIL ulbp (not signed off): 20 passed; failed: drc, lvs; open: size, rtl, routing, slack, clocks, electrical

DRC and LVS are clean; they failed only because their pending rows of
route-3 had nothing left to cover, and the rows are removed, so the same
results read as open. The run wrote ``runs/signoff.csv`` (power 117.50 mW).
The four-state simulation and both view checks passed beside it. The
project's clock report failed on skew (above), so ``make signoff-clocks``
and the make run ended with an error. The result of the scan shift
simulation beside it was not read for this record.
