Trunk 1: the trunk's delay per length, the clock's reach and the clock-tree stage
=================================================================================

The RTL and flow of commit 28dc0c5 were built to placement with four threads
(``make place NUM_CORES=4``, 25 minutes), on the outline that the flow
derives from this netlist::

   Synthesized cells 31366 um2, macros 14509 um2
   Core 417.42 x 207.63 um, starting utilization 52.9%
   Design area 48545 um^2 56% utilization.
   wns max -338.09

The figures below are at SS. The measurement and the clock-tree stage used
placement estimates. The measurement ran with the layer values of
``flow/wire_rc.tcl``, and the clock-tree stage and the clock report ran with
the platform's values, as the flow sets them for those stages.

Measurement
-----------

``make measure-trunk`` (``flow/measure_trunk.tcl``, commit aed0acc) builds
probe cells on ``2_floorplan.odb`` and never writes it. The trunk chains run
600 um along the core's diagonal and are timed from their second buffer on::

   Extracted M6 at the minimum rule: 11.88 ohm/um, 0.2674 fF/um
   Extracted M6 at the trunk rule: 11.90 ohm/um, 0.1588 fF/um
   Chosen: BUFx12f_ASAP7_75t_SL every 100 um, 37.4 ps/100um with 48.0 ps of slew
   Port and root buffer 27.6 ps
   Trunk 148.8 ps over 380.6 um, 39.1 ps/100um, slew at the tap 25.3 ps
   Gate ICGx1_ASAP7_75t_R    37.4 ps into one BUFx16f
   Gate ICGx2_ASAP7_75t_SL   19.7 ps into one BUFx16f
   split_1_0       243.0     37.4    188.5        0.5         26.7
   Tree split: 112.4 ps + 31.3 ps/100um of span
   Insertion model: 159.7 ps + 0.541 ps/um of core width, 385.6 ps at this core's width
   Largest core within 350 ps: 351.7 x 175.8 um, farthest flop 527.5 um from the port
   At 53%: 18268 um2 of cells and 14509 um2 of macros, 152610 cells of 0.1197 um2

The full tables and the choice of buffer and spacing are in *Floorplan and
clocking*, section Clock plan. The 152,610 cells use the
placed netlist's mean cell area, with synthesis buffers removed and scan
flops counted at their unscanned size. At the synthesized netlist's mean
(31,366 um2 in 272,066 cells) the same area is about 158,000 cells, which the
floorplan page gives as the size goal.

The extracted resistance of the 0.16 um trunk rule equals that of a
minimum-width wire, because the platform's extraction rules hold one width
per layer, so the rule gains only through its spacing.

Clock-tree stage
----------------

The first ``make cts`` ran with the trunk of BUFx12f SLVT every 100 um and the
engine and divider gates swapped to ICGx2 SLVT (the ``flow/cts.tcl`` of commit
fdd7507). It was stopped at the start of repair, after it had written
``4_cts_tree.odb``, because it would then have repaired setup on every
endpoint from -381.7 ps, which the flow's own comment warns can take hours.
Run a below is that database, before repair.

The second ``make cts SETUP_REPAIR_TNS=0`` ran all three sessions (about
30 minutes) with the port-register branch of commit 0a5b473 added. That
branch found the port registers by tracing the combinational cones from the
data ports (the scan and reset ports left out), took them off their trees in
clusters of at most 30 within 40 um, and fed each cluster from the tree net
whose arrival brought it nearest its clock's mean flop arrival::

   Engine tap at 200.5 104.5 um over 22734 sinks
   Trunk of 301 um in 4 segments
   Trunk end 151.5 ps, engine gate outputs 169.6 and 169.6 ps
   Found 1448 port registers
   Port registers in 75 clusters
   Port registers of core: 1182 from 378.5 to 446.6 ps against a target of 406.0 ps
   [INFO RSZ-0032] Inserted 5564 hold buffers.

Setup was not repaired, so setup stayed at -383.0 ps. Hold ended at +17.4 ps
(SS) and +10.0 ps (FF). ``make clock-report`` read each database at SS and
FF. Its insertion figures for run b are the same before and after repair.

.. list-table:: Clock report at SS (FF in brackets)
   :header-rows: 1

   * - Figure
     - :doc:`cts-4`
     - Run a, trunk and gates
     - Run b, with the port branch
     - Limit
   * - Engine 0 and 1 flops (max)
     - 455.8, 460.2 ps
     - 398.6, 394.6 ps (276.4, 274.6)
     - 401.1, 400.8 ps (278.1, 276.6)
     - 350 ps
   * - Shared flops (max)
     - 413.2 ps
     - 417.1 ps (310.1)
     - 418.4 ps (292.3)
     - 350 ps
   * - Macros, slots, banks and context stores (max)
     - 397.1, 418.7, 363.9 ps
     - 333.0, 332.6, 323.8 ps
     - 333.0, 332.6, 323.8 ps
     - 350 ps
   * - Register domain
     - 400.1 to 406.1 ps
     - 366.2 to 371.4 ps
     - 363.2 to 380.4 ps
     - 420 ps
   * - core_clk skew
     - 109.8 ps
     - 69.5 ps (68.1)
     - 86.6 ps (61.6)
     - 80 ps

Run cts-4 is placement 9's netlist, not this one. Every macro is now clocked
42 to 73 ps ahead of its engine's flops, and none after them. The latest
engine flops came about 60 ps earlier. Of that, 21 ps is at the gate outputs
(169.6 ps against 191.0 ps), 5 ps of it in the trunk (151.5 ps to the trunk
end over 301 um, against 156.5 ps over 306 um), and the rest is in the trees
of this netlist. The tool's engine trees take 232 ps on average from the gate
outputs (401.6 ps mean latest arrival) at seven and eight levels, against the
188.5 ps of the measured split tree to its farthest flop over 243 um.

The port registers' spread was measured with a probe of the same tracing on
each database (placement estimates, mean of early and late arrival):

.. list-table:: Port registers, worst distance from their mean
   :header-rows: 1

   * - Clock
     - Run a, SS
     - Run a, FF
     - Run b, SS
     - Run b, FF
     - Limit
   * - core_clk (1,182)
     - 35.2 ps
     - 46.1 ps
     - 38.3 ps
     - 20.5 ps
     - 62.5 ps
   * - reg_clk (266)
     - 3.0 ps
     - 3.2 ps
     - 8.7 ps
     - 8.2 ps
     - 62.5 ps

Without the branch the port registers already lie within the limit on this
netlist and placement, and the branch widened the core_clk skew by 17 ps,
because its clusters start from nets of different levels. Commit fdd7507
takes the branch out again, so the flow's ``flow/cts.tcl`` is run a's.

Not run or not met
------------------

- Insertion misses 350 ps for every flop group, and run b misses the skew.
  The engine trees are the tool's own, not the split tree that the reach
  assumes, and half of each engine's flops are placed west of the engine
  area (5,237 of engine 0's and 5,954 of engine 1's 11,356, found by a probe
  on ``4_place.odb``).
- Run a went through no repair, and neither run through setup repair.
- The probe finds 1,448 port registers, and sign-off's check found 1,187 on
  the netlist of run route-1. The probe is not that check, and sign-off was
  not run.
- Routing, extraction, ``make check-flow check-floorplan`` (no macro or
  floorplan input changed) and the layout picture were not run.
- The reach is on placement estimates with no margin for routing.
