Placement 12: engine fences
===========================

Run trunk-1 found about half of each engine's flops placed west of the
engine area, which moved the engine tap west and made each engine tree span
most of the core. This run places each engine inside a fence of its own
(see *Floorplan and clocking*, section Placement fences). The netlist is the
one synthesized from the RTL of commit c8f97a2 (``LANES`` = 32, 191,446
cells, core 373.68 x 185.76 um). Synthesis was not run again: the synthesis
and its floorplan, power grid and placement with the flow of commit 40c54b1
were copied from a build of the same RTL, and make rebuilt from the
floorplan on::

   make place BUILD=... NUM_CORES=4
   make check-flow check-floorplan BUILD=... NUM_CORES=4

A dry run (``make -n place``) lists every stage, synthesis included, because
it counts each fingerprint as remade. The real ``make place`` on the copied
build rebuilt nothing, and every fingerprint matched its inputs.

The floorplan derives the fences from the core and the macro rows::

   Engine area from x = 125.640 um, macro rows from x = 181.190 um, pin channels 15.000 um
   Fence engine0: x 72.144 to 374.760 um, y 95.040 to 186.840 um, 9843 um2 of cells in 18009 um2 of rows, 54.7%
   Fence engine1: x 72.144 to 374.760 um, y 1.080 to 92.880 um, 9886 um2 of cells in 18009 um2 of rows, 54.9%
   Fenced 77677 and 77894 instances of engine0 and engine1

Three attempts failed before the flow of commit 05d642a:

- Global placement kept the buffers of its timing repair. They belong to
  no group, so the top-level placer put them outside the fences. Its log
  showed ``repair_design delta area: 1353.129 um^2 (+52.16%)`` against the
  2,594 um2 of the top level, the wire length grew from 1.35 to 3.22 m, and
  it stopped at ``Revert to iter: 360 overflow: 0.191``. Global placement
  now runs its repair only to weight the nets
  (``-keep_resize_below_overflow 0``).
- Legalization with the groups had not finished after 13 and 17 minutes. A
  stack trace showed it in ``dpl::Opendp::anneal(dpl::Group*)``, which swaps
  a group's cells at random a hundred times their number and copies the
  group's cell list at every swap. Placement now writes each fence as a block
  property and removes the fences before it legalizes.
- Without the placer's buffers, ``repair_design`` alone buffered the
  multiplexers' enables with chains of up to 30 buffers in a row
  (``wns max -1038.55``, ``tns max -883599.75``). Placement now rebuffers
  every net for timing after repair (``rsz::fully_rebuffer``, the step that
  follows repair inside timing-driven global placement).

The run that passed, with the tool's own lines::

   [INFO GPL-1016] Region 'engine0' placement finished at iteration 435
   [INFO GPL-1016] Region 'engine1' placement finished at iteration 450
   [INFO GPL-1001] Global placement finished at iteration 485
         485 |   0.0497 |  1.206266e+06 |          |  1.46e-03 |
   [INFO RSZ-0038] Inserted 10337 buffers in 2901 nets.
   average displacement        0.5 u
   max displacement           56.6 u
   delta HPWL                    5 %
   Design area 38115 um^2 55% utilization.
   wns max -60.95
   tns max -1973.14
   Fence engine0: 76680 cells without buffers and ties, 0 beyond 2.0 um of the fence
   Fence engine1: 76848 cells without buffers and ties, 0 beyond 2.0 um of the fence
   Floorplan check: all passed
   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed

The fence check failed as it should on the placement of the old flow, which
has no fences (``FAIL the placed design records no fence engine0``).

The flop counts below come from a probe on each database, outside the flow.
The engine area is the east two thirds of the core, from x = 125.64 um, and
the halves meet at y = 93.96 um. Timing is at SS with ideal clocks. The
figures marked as read again come from the written database in a fresh
session, with the constraints and parasitics of the placement stage. On the
old database that session reads 58 ps less than the stage's own report,
which was not explained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flow of 40c54b1)
     - place-12
   * - Global placement: last iteration, overflow
     - 491, 0.050
     - 485, 0.050 (engine0 at 435, engine1 at 450)
   * - Engine flops west of the engine area, global placement
     - 4,065 and 3,173 of 8,153
     - 2,116 and 2,215, all inside the fences
   * - Engine flops west of the engine area, placement
     - 4,065 and 3,174
     - 2,117 and 2,215, all inside the fences
   * - Engine flops in the other engine's half, placement
     - 116 and 709
     - 0 and 0
   * - Engine cells more than 2 um outside their fence
     -
     - 0 and 0 (buffers and ties left out)
   * - Legalization: mean and largest move, wire length added
     - 0.2 um, 45.1 um, 2%
     - 0.5 um, 56.6 um, 5%
   * - Wire length after legalization
     - 1.329 m
     - 1.468 m
   * - Design area, utilization
     - 37,898 um2, 55%
     - 38,115 um2, 55%
   * - WNS, TNS, stage report
     - -169.0 ps, -14.73 ns
     - -61.0 ps, -1.97 ns
   * - WNS, TNS, read again
     - -111.1 ps, -9.24 ns, 169 endpoints
     - -61.0 ps, -1.97 ns, 124 endpoints
   * - Outside the multiplexers, read again: worst slack, TNS, endpoints
     - +8.8 ps, 0, 0
     - -16.8 ps, -0.36 ns, 48

Outside the multiplexers, setup lost 25.6 ps. The worst of the 48 endpoints
(``u_engine1/locate_start_previous[14]``) is reached from the ``mod1_ready``
port through gates of ``u_engine1/u_uci_mux`` into the engine control. The
other 47 paths were not read.

Not run or not met:

- The layout picture of this placement was not drawn.
- 217 repair buffers and tie cells of the engines stand outside their
  fences, up to 49.1 um, on nets that leave the engine, and 37 other engine
  cells by at most 0.54 um. The fence check leaves buffers and ties out, and
  allows 2 um.
- The global placement script still joins cells to the fences after
  placement, which has no effect once placement removes the fences.
- ``rsz::fully_rebuffer`` is a test command of the resizer, not a documented
  one.
