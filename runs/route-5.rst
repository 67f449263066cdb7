Route 5: element names, a stack gap and a shallower clock tree
==============================================================

This run takes the netlist of :doc:`synth-4`, whose unpacked-array flops
carry the RTL's element names, through the flow of commit 0785e37. It
ended at detailed routing: the ECO stage and sign-off were not run on it,
because run :doc:`route-6`, the release run, took its flow with the clock
rule and ECO fixes that its predecessor's sign-off called for, and the two
routers do not fit in memory side by side.

::

   make place NUM_CORES=6
   make check-floorplan
   make cts NUM_CORES=6
   make global-route NUM_CORES=4
   make route NUM_CORES=13

Placement
---------

Beside the mouth blockages and the padding of :doc:`route-4`, stacked banks
now stand 0.48 um apart, so that the wire from an upper bank's lowest
read-data pin keeps its spacing to the bank below. The blockages take rows,
so the fences start 4.3 um further west than in :doc:`place-17` (engine 0
at x = 72.90 um, engine 1 at 24.41 um). ``make check-floorplan`` passed:
no cell in a keep-out, every engine cell within 2 um of its fence, eight
chains of 2,240 or 2,241 flops. Its stacking test now allows the gap; a copy
set to allow none failed on the same database with every upper bank "not
flush with engine 0's edge" (and engine 1's).

Placement padded 16,119 cells and moved 737 port buffers to their pins.
Setup at SS with ideal clocks was -65.4 ps on three endpoints in the bank
readers (``u_engine0/u_reader/column[5]`` to ``held_data[4]``), a chain of
and-or gates whose wires the padding lengthened, against 0.0 ps in
route-4 on the old names. That misses the placement target of -62 ps
(5% of the period); the clock-tree stage's repair met setup (below).

Clock tree
----------

Four trees were built on this placement and the one before the stack gap,
each judged with ``make clock-report CLOCK_STAGE=4_cts`` at SS on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, max
     - Skew
     - Setup, hold
   * - Route-4's (stray leaves only)
     - 353.6 ps (shared flops)
     - 84.7 ps
     - +2.7, +25.9 ps
   * - Stray flops behind wire buffers moved too
     - 351.5 ps (engine 0)
     - 30.9 ps
     - +17.7, +20.8 ps
   * - Engine boxes of 64 flops, leaves of at most 40
     - 344.3 ps (engine 0)
     - 35.5 ps
     - +6.6, +24.9 ps
   * - The same on the placement with the stack gap
     - 347.7 ps (engine 1)
     - 37.4 ps
     - +2.5, +23.6 ps
   * - Engine branches repeated only beyond 140 um
     - 343.2 ps (engine 1)
     - 34.9 ps
     - +2.2, +17.4 ps

The first fix moves every flop that stands more than 40 um from its leaf
buffer to the nearest leaf of the same tree, behind the tree builder's wire
buffers too, and removes a wire buffer that is left without loads. In
route-4 one such flop arrived 377 ps after the clock port, and the padding
of the east shared tree, which aims at the engines' latest flop minus the
tree's own spread, then stopped at 297 ps. With the strays moved, the shared
trees arrive with the engines and skew falls from 84.7 to 30.9 ps.

The other two fixes take stages out of the engine trees. Boxes of up to 64
flops remove one level of quarters, and a box with more than 40 flops gets
leaf buffers side by side, so no leaf drives more. The first branches from
the gates run 103 to 131 um, and at the trunk's 100 um spacing each took a
repeater of 32 to 34 ps; without it the wire costs less. The last tree has
5 levels below each gate and 232 and 234 leaf buffers, 2,191 hold buffers
(0.74% of cell area) and 18.43% SLVT cells. From this stage to final
parasitics, the latest engine flop moved by +7.6 ps in route-3 and by
-3.1 ps in route-4, so the 6.8 ps left here are likely but not sure to hold.

Global route
------------

``make global-route NUM_CORES=4`` ran beside the sign-off run of
:doc:`route-4`. It needed 6 extra iterations and ended with no overflow
(M2 to M7 25.6% used). Repair on global-route parasitics inserted 19
buffers for slew and 956 hold buffers::

   After global route   worst slack max -15.73, min -22.01
   After repair         worst slack max   6.97, min  -5.15

The hold miss that repair left is again at the ``cw_`` port registers at
FF (``codeword_data``), which the ECO stage repairs on extracted parasitics,
as in route-4. Detailed routing waits for memory: with the sign-off run
beside it, route-3's trial of the router was stopped by the machine's
memory limit.

Detailed routing
----------------

``make route NUM_CORES=13`` took 39 minutes with a peak of 26.9 GB. The
router's passes left 51,752, 11,838, 9,322, 520, 128, 39, 24, 7 and 3
violations (route-4: 70,103 to 26). The 3 left are on M3 at about
(263, 132) um in engine 0's half, two rechecks of one net and one spacing
to a VSS rail, away from the banks. None is at a stacked bank, where
route-4's router left its 8 M4 violations at the lowest read-data pins: the
0.48 um stack gap removed them. The M6 clock wires are not judged here,
since the router holds a rule's nets to the rule's own spacing; sign-off
holds them to the LEF's, which asks 72 nm beside wide wires, and route-6
gives the rule that spacing.
