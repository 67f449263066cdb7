Clock tree 7: split engine trees on the fenced 32-lane placement
================================================================

The placement of :doc:`place-14` went through the clock-tree stage of
commit 1ee1e81 (the engine trees built by the project's script as split
trees from the tap, clock wires on the corrected values), and the clock
report ran at SS and FF with placement parasitics::

   make cts NUM_CORES=10
   make clock-report CLOCK_STAGE=4_cts

The stage took about 13 minutes::

   Engine 0 split tree over 71.4 95.0 to 373.3 186.6 um: 8382 flops on 345 leaf buffers, 6 levels below the gate
   Engine 1 split tree over 71.6 1.1 to 373.3 92.9 um: 8382 flops on 347 leaf buffers, 6 levels below the gate
   FAIL engine0_flops insertion 363.2 ps over 350 ps
   FAIL engine1_flops insertion 362.2 ps over 350 ps
   FAIL shared_flops insertion 379.5 ps over 350 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF)
     - :doc:`cts-6` (no fences, tool's trees)
     - cts-7
   * - Insertion, engine flops, max
     - 373.7 ps (266.4 ps)
     - 363.2 ps (250.2 ps)
   * - Insertion, shared flops, max
     - 356.5 ps (250.2 ps)
     - 379.5 ps (266.4 ps)
   * - Insertion, macros, max
     - 291.4 ps
     - 315.0 ps
   * - Insertion through the divider, max
     - 329.4 ps
     - 362.0 ps (242.4 ps)
   * - Skew across core_clk flops
     - 71.3 ps (60.6 ps)
     - 53.4 ps (43.1 ps)
   * - Setup, hold worst slack at SS
     - +0.8, +14.2 ps
     - +1.6, +21.4 ps
   * - Hold at FF
     - +10.0 ps
     - +10.0 ps
   * - Hold buffers, share of cell area
     - 3,997 cells, 1.24%
     - 2,623 cells, 0.81%
   * - SLVT cells
     - 17.45%
     - 17.54%

The split trees bring the engine flops 10 ps earlier and skew down by
18 ps, but the shared units' branch, which is padded to the engines'
arrival, now overshoots it: its latest flop is 379.5 ps, 16 ps after the
latest engine flop, with a mean of 343.7 ps. Every macro still leads the
flops of its engine. The remaining engine miss of 13 ps follows the reach
of :doc:`trunk-1`: the fences start at x = 71.6 um, so each tree spans
243 um, and the core is 22 um wider than the 351.7 um that the trunk and a
split tree reach within 350 ps.

Global route
------------

``make global-route NUM_CORES=12`` on this database left overflow after its
first pass and was stopped in its 21st extra iteration, after 50 minutes,
at the session's end, so whether it converges is not known. A scratch
session with the stage's layer adjustments and two congestion iterations
(``global_route -allow_congestion -congestion_iterations 2``) gave the
overflow and its report::

   M2             1451935        696978           48.00%             4 /  0 / 550
   M4             1683151        755190           44.87%             5 /  0 / 1228
   M6             1482878        506217           34.14%             3 /  1 / 3814
   M7             1504436         46501            3.09%             1 /  2 / 89
   Total          9864651       3015728           30.57%            13 /  4 / 5685

Of the 5,301 overflowed tracks in its report, 4,436 lie in engine 0's fence
between x = 150 and 250 um, where engine 0's codeword slot macros stand, and
most of the nets there are the slot write and read data, the bank write data
and the multiplexer's nets. Engine 1's half holds 865. The layers are not
full on average (M6 at 34%), so the cause is local: the fence packs
engine 0's logic against its slot macros, whose buses meet it from both
sides. The next step is to give the slot pair and its buses room (a channel
or a lower fill beside the slot macros), judged at global route.

Not run: detailed routing, and sign-off's clocks check. Insertion and skew
rest on placement parasitics.
