Route 2: the register port fix, feed buffers and correlated wires
=================================================================

Commit 0f0bc42's RTL (the register port's valids and readies masked with the
sampled register reset) went through the flow of commit 1fe809d in one
folder: synthesis, floorplan, power grid, placement, the clock-tree stage
with feed buffers for the macro clock buffers, and global routing with
layer values correlated with extraction.

Placement
---------

Synthesis gave 46,873 um2 of cells (46,872 before the fix). The constant
sweep tied 3,411 nets and removed 7,833 cells, as in :doc:`place-9`.
Placement ended at WNS -3.45 ps and TNS -0.003 ns at SS with ideal clocks,
design area 48,402 um2 (54%).

A first placement of the same RTL with the port's outputs masked by the
register file's whole reset (commit 30b4512) read -108.7 ps on
``s_axi_arready`` from ``u_clock_divider/hold_count[1]``: that mask put a
core_clk register in front of the reg_clk-timed AXI4-Lite outputs. Commit
0f0bc42 masks them with ``register_reset`` alone.

Clock tree
----------

The clock-tree stage of commit f6e604e ran first on this placement (25
minutes). Its tree was then replaced by that of commit 1fe809d, in which a
feed buffer beside the chosen tree net's driver drives each macro clock
buffer, and the stage ran again (25 minutes). ``flow/report_clocks.tcl`` on
each stage's ``4_cts.odb``, placement parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, SS
     - Feed buffers, SS
     - Before, FF
     - Feed buffers, FF
     - Limit
   * - core_clk skew
     - 118.6 ps
     - 84.1 ps
     - 98.4 ps
     - 67.6 ps
     - 80 ps
   * - Insertion, engine flops (max)
     - 467.5 ps
     - 433.1 ps
     - 343.0 ps
     - 312.2 ps
     - 350 ps
   * - Insertion, shared flops (max)
     - 420.5 ps
     - 420.5 ps
     - 308.2 ps
     - 308.2 ps
     - 350 ps
   * - Insertion, bank macros (max)
     - 359.0 ps
     - 358.1 ps
     - 282.1 ps
     - 255.0 ps
     - 350 ps
   * - Register domain, through the divider
     - 398.1 to 405.6 ps
     - 398.1 to 405.6 ps
     - 266.7 to 273.7 ps
     - 266.7 to 273.7 ps
     - 420 ps
   * - Hold buffers, share of cell area
     - 1.41%
     - 1.33%
     -
     -
     - 10%
   * - Setup, hold WNS (func)
     - +0.3, +10.8 ps
     - +0.1, +10.3 ps
     - +252.2, +10.0 ps
     - +217.0, +10.0 ps
     - 0

With feed buffers the macros lead their engine's flops by 38.8 to 78.3 ps
(the stage aims at 60 ps), against -35.7 to 86.9 ps in :doc:`cts-4`. Skew
at SS still misses its 80 ps, and insertion its 350 ps everywhere but at the
macros and through the divider.

Global route
------------

``flow/global_route.tcl`` of commit f6e604e, 8 threads, 87 minutes (pin
access and routing about 15, hold repair about 55): the global-route
estimate now takes the platform's layer resistance raised by 25% and its
capacitance lowered by 10% on M2 to M7 (``flow/wire_rc.tcl``). Routing
needed extra iterations to remove overflow and ended without any::

   M2             1959179       1026651           52.40%             0 /  0 /  0
   M3             2636660       1082844           41.07%             0 /  0 /  0
   M4             2285213        895814           39.20%             0 /  0 /  0
   Total         13114834       3723652           28.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2674783 um

On the correlated estimate, setup read -97.6 ps (run route-1: -87.8 ps on
the platform's values) and hold -121.0 ps on 2,033 endpoints (route-1:
-29.5 ps on 1,305). Repair::

   [INFO RSZ-0038] Inserted 182 buffers in 123 nets.
   [INFO RSZ-0051] Resized 28 instances: 3 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0032] Inserted 3356 hold buffers.
   After repair
   Design area 49500 um^2 55% utilization.
   worst slack max -2.33
   worst slack min 6.95
   tns max -4.62

The 123 slew violations that the correlated estimate found were repaired
here; route-1's estimate had found 8 and left them. The hold buffers
placed after setup repair left setup 2.33 ps short (TNS 4.6 ps), which the
ECO stage is to take. Why hold read 91 ps worse than in route-1 was not
traced; the worst endpoint was ``u_engine0/u_slots/read_data[102]``'s scan
input.

Detailed route
--------------

``make route NUM_CORES=12`` (``flow/detail_route.tcl``) took 78 minutes,
69 of them in the router's passes, with a peak of 35.5 GB. Violations after
each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - route-2
     - 103,893
     - 18,289
     - 13,828
     - 744
     - 113
     - 32
     - 10
     - 8
     - 8
   * - route-1
     - 75,475
     - 15,143
     - 12,036
     - 535
     - 55
     - 14
     - 14
     - 8
     - 8

::

   Total wire length = 2183646 um.
   Total number of vias = 3260109.
   Detailed route left 8 violations

The eight are the same as in route-1: M4 spacing between each of eight
interleave bank macros and the wire to its read-data pin of lowest index.

Timing after extraction
-----------------------

The ECO stage's first session (``ECO_STEP=measure``, 12 threads, 7
minutes) extracted the routed database with the platform's rules and timed
it at SS and FF in one session (functional mode, scan_en low)::

   Routed, functional
   worst slack max -105.25
   tns max -6763.07
   worst slack min -10.35
   tns min -204.63

Against route-1 (setup -177.76 ps, TNS -8.28 ns; hold -18.41 ps, TNS
-2.10 ns on the same measure), setup improved by 72 ps and hold by 8 ps, but
the correlated estimate did not bring the extracted setup near the
-2.33 ps that global routing reported. The ECO stage's repair and routing
and the final views had not been run when the session ended.

A session at SS alone on the same parasitics found 282 endpoints short of
setup. The worst is ``u_engine0/u_reader/held_data[2]`` (-105.25 ps); most
of the rest are engine 0's UCI multiplexer (``stage2_ack_mask``, 28
endpoints from -95.1 ps) and the scheduler (``beat1_data``,
``displaced_deadline``, ``running_deadline``, ``preempt_latency``). The
segmenter's ``tbs`` registers, route-1's worst, are no longer among them.
These paths were not read further.

The run table gives this session's worst slacks; its TNS column stays empty
for route-2, because OpenROAD's TNS here sums more endpoints than sign-off's
(route-1: -8.28 ns here, -4.53 ns in sign-off).
