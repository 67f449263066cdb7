Placement 14: engine fences on the 32-lane design
=================================================

The netlist of :doc:`place-13` (RTL of commit 944b331, synthesis reused)
was placed with the flow of commit 3be229a, which fences each engine in its
half of the core for global placement, legalizes without the fences and
rebuffers for timing afterwards (runs :doc:`place-12` and :doc:`cts-5` on the
netlist before the multiplexer's timing repair)::

   make place check-flow check-floorplan NUM_CORES=7

Floorplan to placement took about 25 minutes::

   Fence engine0: x 71.604 to 374.760 um, y 95.040 to 186.840 um, 9844 um2 of cells in 18058 um2 of rows, 54.5%
   Fence engine1: x 71.604 to 374.760 um, y 1.080 to 92.880 um, 9926 um2 of cells in 18058 um2 of rows, 55.0%
   Design area 37720 um^2 54% utilization.
   wns max -22.72
   tns max -206.21
   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed
   Floorplan check: all passed

.. list-table::
   :header-rows: 1

   * - Figure at SS, ideal clocks
     - place-13 (no fences)
     - place-14 (fences)
   * - WNS, TNS
     - +9.0 ps, 0
     - -22.7 ps, -0.21 ns (21 endpoints)
   * - Worst hold
     - +12.1 ps
     - +18.5 ps
   * - Design area (um2)
     - 37,621
     - 37,720

Setup stays within the specification's 62 ps at placement. The worst paths
run from engine 1's ``qm`` register into the bank reader's ``held_data``
(-22.7 ps) and from the ``mod0_ready`` port into engine 0's
``locate_start_last`` (-14.6 ps): engine logic now stands in the fence, so
its port paths to the east edge and the reader's select tree are longer than
in the unfenced placement. The west third holds only the shared units and is
sparse (``doc/images/ulbp_placed.png``, ``make picture``), since the fences
start at x = 71.6 um to give each engine 55% fill.

Not run: global routing of this placement, so its routability is not yet
known.
