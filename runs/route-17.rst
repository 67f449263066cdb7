Route 17: the mended RTL of commit 9418880 through the flow
===========================================================

Commit 9418880 mends two faults of the RTL that route-16 carries: a resumed
context displaced again before its multiplexer is loaded asked again for a
code block that it already had, and a URLLC grant checked as an engine
freed, while a context that beat the grant waited, neither preempted nor
started. Both mends add logic, so the layout starts again from synthesis
(:doc:`synth-10`, 149,659 cells by sign-off's size check alone). The flow
scripts are those of route-16 through detailed routing. The ECO script
changed twice during the run, as below.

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

Detailed routing
----------------

Detailed routing took 59 minutes (26.5 GB at its peak, 12 threads), against
89 in route-16, and left 33 violations (route-16: 2). Its passes read
69,340, 13,734, 11,249, 636, 159, 96, 44, 33 and 33 violations. The ECO's
routing takes them up again.

ECO
---

Extraction of the routed design read setup -117.4 ps (TNS -2.38 ns) and
hold -7.0 ps at SS with ``scan_en`` released (route-16: -124.1 ps and
-10.0 ps). The measurement found 15 slew and capacitance violations. The
repair, on a copy without wires and with placement estimates on the nets
that it changes, inserted 31 buffers in 35 nets for slew, 9 buffers, 9
upsizes and 19 Vt swaps for 145 setup endpoints, and 247 hold buffers for
241 hold endpoints. It ended at setup +11.3 ps and hold +10.0 ps on those
estimates and touched 692 cells and 2,079 nets (route-16: 1,454 and 3,535).

The first attempt of the ECO's routing stopped after 8 minutes with
DRT-1231 (no access point for ``u_engine0/u_uci_mux\/u_fetch\/entry\[695\]$_DFFE_PP_/SE``),
as in route-14 and route-15. The second, with that pin's net routed again,
took 21 minutes (28.8 GB at its peak) and passed through 11,869, then 450,
52, 27, 27, 4, 4 and 1 violations. It left one:

.. code-block:: text

   violation type: Short
   	srcs: net:u_engine1/u_context_store/net51727 net:VDD
   	bbox = (314.7270, 51.0130) - (314.7300, 51.0470) on Layer M3

Extraction of that routing read setup -83.0 ps and hold +8.4 ps at SS,
against -29.9 and +2.7 ps in route-16, and the first slew round's repair
began on it. A round without a miss keeps its database, and the swap stage
does not route, so the short would have reached sign-off. The run was
stopped there, during the slew round's repair.

Commit ff4d215 makes the ECO's routing route the signal nets of the
violations it leaves again, up to three times, with guides from a new
global route. The script is an input of the ECO and slew stages, so the run
went on from its detailed routing with ``make -k -j4 signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` in the same clone, fast-forwarded to that commit.
The ECO stage repeated the same measurement, repair and routing exactly
(692 cells, DRT-1231 on the same pin, the same passes and the same short).
Routing ``u_engine1/u_context_store/net51727`` again alone took 17 minutes
(14 of them in the detailed router, 29.1 GB at its peak) and left the same
short: the router repeats its solution for the same input, so the second
and third retries could not have differed. The run was stopped during the
second retry.

The net runs from a placement buffer at (307.9, 55.6) um to the write-data
pin ``wd_in[206]`` of engine 1's context store at (334.0, 30.5) um. Near
x = 314.7 um it jogs on M3 along the track at x = 314.721 um, between M4
segments at y = 50.748 and 51.132 um. That track's 18 nm wire reaches
x = 314.730 um, and the M3 pad of the VDD via stack from the M5 strap to the
M2 rail at y = 51.03 um begins at x = 314.727 um.

Commit 6cfc5c1 makes each retry also block the marker's layer over the
marker, grown by one track pitch more per retry (an M3 blockage from
314.691 to 314.766 um by 50.977 to 51.083 um at the first retry here), and
removes the blockages before the database is written. The run went on from
its detailed routing again with the same command.

Not run yet
-----------

The ECO stage repeated its repair and routing once more, with the same
DRT-1231 stop and the same short. The first retry, with the blockage, took
17 minutes and left the same short at the same place
(``bbox = (314.7270, 51.0130) - (314.7300, 51.0470) on Layer M3``), so the
router either did not honour the blockage there or the short comes from a
shape that it does not move. Which of the two was not found. The run was
stopped during the second retry, which had the same input grown by one
more pitch, so that the session could end between runs.

Route-17 has therefore not passed its ECO stage. The slew rounds, the swap
stage, the final stage, the views and sign-off have not run on it, and the
swap stage has not met its -83.0 ps at SS. The last layout that finished
is route-16 (RTL of commit 225158a, recorded at commit d0a5f14), which
does not carry the mends.
