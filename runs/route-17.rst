Route 17: the mended RTL of commit 9418880 through the flow
===========================================================

Commit 9418880 mends two faults of the RTL that route-16 carries: a resumed
context displaced again before its multiplexer is loaded asked again for a
code block that it already had, and a URLLC grant checked as an engine
freed, while a context that beat the grant waited, neither preempted nor
started. Both mends add logic, so the layout starts again from synthesis
(:doc:`synth-10`, 149,659 cells by sign-off's size check alone). The flow
scripts are those of route-16.

::

   git clone <repository> rel12 && cd rel12      # commit 9418880
   make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The clone was fast-forwarded to commit a008fb3 during placement. That
commit changes bench cases, the case generator and documents only, none of
them an input of a layout stage, so that sign-off's bench has the new cases.
The synthesis of run synth-10 was copied into the clone's build folder with
its fingerprint, which matched the clone's sources.

Placement and clock tree
------------------------

Floorplan and placement ran on the frozen outline (674 rows) in 17
minutes. Placed setup read -165.5 ps (TNS -0.59 ns) at SS with ideal clocks
(route-16: -16.9 ps, route-15: -221.0 ps), at 53% utilization. The engine
trees have 284 leaf buffers each, 5 levels below each gate, over 7,656
flops each (route-16: 7,649). The clock-tree stage took 13 minutes. Its
repair started from setup -197.0 ps and hold -102.4 ps and ended at setup
+1.9 ps and hold +21.6 ps at SS on placement parasitics (route-16: +0.3 and
+22.5 ps).

``signoff run --early`` on the placed database passed its five checks
(placement, exceptions, constrained, sdc, and the taps), with 95,478 timed
endpoints and one exception.

Global route
------------

Global routing needed 54 extra iterations (route-16: 51) and, as in
route-16 and route-14, cleared its last overflow only by taking the double
spacing off the engine 0 trunk:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_engine0_out
   Total          9417905       2443980           25.95%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:17:14
   After global route
   worst slack max -305.45
   worst slack min -44.03

Its repair inserted 119 buffers in 79 nets for slew, resized 48 cells for
140 setup endpoints (38 of them Vt swaps) and inserted 531 hold buffers. It
ended at setup +1.0 ps at SS and hold -44.0 ps at BC on the estimate
(route-16: -3.5 and -19.2 ps). Every hold miss left lies on a macro input,
which this repair leaves out (2,248 pins) because the estimate puts the
macro clocks late. The worst is engine 0's bank 5 address, whose clock the
estimate puts at 259.9 ps at BC against 166.4 ps at its launching flop. The
ECO stage repairs hold on the extracted routing with the macro pins in.

Not run yet
-----------

Detailed routing started at 23:48 from the global route above. Until its
result and the later stages are recorded here, the figures above are the
flow's own estimates, and sign-off has not run on this layout.
