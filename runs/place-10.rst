Placement 10: the redesigned multiplexer at 64 lanes
====================================================

The netlist of :doc:`synth-1` at 64 lanes (RTL of commit e6e4e5d) went
through floorplan, power grid, scan stitching and placement with the flow
of commit 953d61a (since taken back, see below)::

   make place BUILD=... NUM_CORES=8

The whole run took about 40 minutes. The floorplan script derived the
outline from the netlist at 53% starting utilization, 2:1, and found it
beyond the clock's reach, so it left the core open::

   Core 417.42 x 207.63 um, starting utilization 52.9%
   Farthest core corner 624.9 um from the clock port, reach 280 um: 36839 um2 of free core beyond it, cells at 89% of the 35324 um2 inside
   The outline is beyond the clock's reach: no placement keeps the engine flops within the insertion limit

Placed timing at SS with ideal clocks misses by far more than the 5% of the
period that the specification allows::

   Design area 48490 um^2 56% utilization.
   wns max -362.39
   tns max -103640.64

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`place-9` (old multiplexer)
     - place-10
   * - Core
     - 423.90 x 210.87 um
     - 417.42 x 207.63 um
   * - WNS, TNS at SS, ideal clocks
     - -24.4 ps, -0.02 ns
     - -362.4 ps, -103.6 ns
   * - Design area after placement
     - 48,388 um2
     - 48,490 um2

Every one of the 501 endpoints that the endpoint report lists misses by
more than 62 ps, and all lie in the two multiplexers: ``stage7_ulsch`` and
``stage7_second`` (about 46 each per engine), ``stage5_first`` and the
pattern generators' state. The worst path starts at the pass planner's
``reserve`` flop, which marks a pass that holds HARQ-ACK reserved REs, and
runs through a long chain of AND-OR cells into the UL-SCH and CSI part 2 lane
selection of stage 7: 1,546 ps of arrival against 1,184 ps required. The
reserved-RE decision is taken late in the cycle and then steers every lane,
so the fix is in the RTL: register the reserved-RE mask a stage earlier,
where the pass is planned, rather than deriving the lane selects from it in
stage 7. That change has not been made.

The flow checks failed on this placement (``make check-flow``, 31
failures), while the floorplan check passed and ``signoff run --early``
passed its placement items. The macro placement of that flow stood engine
0's macros at MX and R180 so that their clock pins face the logic, and on
this outline it left 7 of them partly outside the core, all 11 off the M4
track grid and their supply pins unconnected to the power grid::

   FAIL macro u_engine0/u_slot0/u_macro is at MX, so its pins leave the west or east edge
   FAIL macro u_engine0/u_slot0/u_macro lies outside the core
   FAIL macro u_engine0/u_slot0/u_macro is off the M4 track grid
   FAIL grid of VDD: PSM-0069
   Flow checks in mode func: 31 failed

That macro placement, the clock reach blockage and the clock-tree branches
that came with it were taken back (commit a92856b), so the timing above is
of a placement whose engine 0 macros were misplaced. The cell paths named
above lie inside the multiplexers and do not depend on the macros.

Not run: the clock tree, routing and the layout picture of this placement,
since the outline is beyond the clock's reach and timing misses at
placement.
