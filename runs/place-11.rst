Placement 11: the redesigned multiplexer on the route-1 floorplan
=================================================================

After the macro placement of :doc:`place-10` was taken back (commit
a92856b), the same netlist of :doc:`synth-1` (64 lanes, RTL of commit
e6e4e5d) was placed again with the floorplan, power grid and placement of
run route-1's flow, and the flow's checks ran on the result::

   make place check-flow check-floorplan BUILD=... NUM_CORES=8

The run took about 35 minutes. Every check passed, and timing at SS with
ideal clocks is about as far off as in place-10::

   Core 417.42 x 207.63 um, starting utilization 52.9%
   Design area 48494 um^2 56% utilization.
   wns max -339.93
   tns max -94723.32
   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed
   Floorplan check: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`place-10`
     - place-11
   * - Flow checks
     - 31 failed
     - all passed
   * - WNS, TNS at SS, ideal clocks
     - -362.4 ps, -103.6 ns
     - -339.9 ps, -94.7 ns

All 501 endpoints in the endpoint report miss by more than 62 ps, and all
lie in the two multiplexers. The worst path is the one of place-10,
from the pass planner's ``reserve`` flop into stage 7's UL-SCH lane
selection, so the multiplexer's pipeline is the cause and the floorplan is
not. The outline is the one the flow derives from this netlist and is not
frozen.

Not run: the clock tree, routing and the layout picture of this placement.
