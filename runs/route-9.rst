Route 9: stray clock sinks within reach
========================================

Route-8 missed the clock pin slew limit at one flop: ``u_scheduler/beat1_data[7]``
read 63.7 ps at TT against 60 ps. The clock-tree log of route-8 shows why::

   Stray sink u_scheduler/beat1_data\[7\]$_DFFE_PP_ stays 76.0 um from its leaf
   clknet_leaf_10_clock_shared_east_out

The stray-sink step moved a flop only to a leaf at most half as far, and the
nearest other leaf (``clknet_leaf_0``) stood 38.2 um away, just over half of
75.9 um. Five other flops of the east shared tree stayed between 40 and 49 um
from their leaves for the same reason. Commit 3339279 moves a stray flop to
the nearest leaf of its tree when that leaf is within the 40 um reach as well.

::

   cd /var/cache/ulbp-work/rel4/ulbp                  # clone of commit 3339279
   # build folder copied from route-8, so the stages up to placement were kept
   make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The run restarted at the clock-tree stage, since only ``flow/cts.tcl``
changed.

Clock tree to routing
---------------------

26 stray flops moved (route-8: 20), none stayed, and the farthest ended
38.3 um from its new leaf. The stage ended at setup +23.6 ps and hold
+20.4 ps at SS, as in route-8.

Global routing ended without overflow (M2 48.2% used) at setup +17.3 ps on
its estimate, with 742 hold buffers and hold -10.0 ps at FF after the
legalization that followed. Detailed routing took 49 minutes (peak 26.9 GB)
and left 0 violations.

Extraction of the routed design read setup -15.5 ps at SS and hold +0.1 ps
at FF (route-8: -113.9 and -2.8 ps). The ECO inserted 13 buffers for slew
and 325 hold buffers (808 cells and 1,911 nets changed), its routing ended
with 0 violations, and it gave 98 patches over the kept clock-rule wires.
Extraction of the ECO's routing read setup -37.2 ps at SS, and the swap stage
took it to +15.8 ps with 18 cells moved to SLVT in one round, hold unchanged
at +2.6 ps at FF. Route-8's swap stage had changed nothing.

Clock report and sign-off
-------------------------

The project's clock report on the final parasitics passed at SS and FF::

   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17547     329.6     278.8     305.8      50.8   (SS)
   reg_clk                   354     315.2     303.4     309.4      11.7   (SS)
   core_clk                17547     236.4     190.2     212.1      46.2   (FF)
   Hold buffers 3414, 248.88 um2 of 22070.53 um2 cell area (1.13%)
   SLVT cells 33697 of 175085 (19.25%)

``signoff run --record`` (74 minutes at 12 jobs) wrote ``runs/signoff.csv``
and ended::

   SIGNOFF FAIL ulbp (not signed off): 25 passed; failed: gatesim, clocks;
   open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

- clocks: clock pin slew 55.9 ps at TT at most, 0 of 17,901 pins over 60 ps.
  The check failed only on its pending row, which is removed.
- gatesim: the synthesized netlist passed every run. The final netlist
  failed all 12 runs from its third random start, each with
  ``ERROR cycle 1: core reset: high in reset: tb_req_valid``. The segmenter's
  unit reset comes through a register stage, and its request register was
  the one core valid that was not gated by that stage, so from a power-up
  state with the stage and the request register set it stayed high one edge
  into the reset. Which netlist shows it depends only on the random values
  that the check draws for each netlist's flops. The RTL is fixed in commit
  cfe69e6 (specification, section RTL freeze); route-9 itself ran on the old
  RTL.
- slack: setup +15.8 ps at SS (``tb_valid`` to the segmenter's
  ``response_complete``), hold +2.6 ps at FF (a scan shift path in engine 0's
  multiplexer), in both modes.
- electrical: worst signal slew 309.5 ps at SS against 320 ps.
- routing: 0 violations, opens and shorts. rtl: every register pairs.
- size: 160,110 cells without buffers and ties against 150,000.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Route-8
     - Route-9
   * - Worst clock pin slew, TT
     - 63.7 ps (1 pin over)
     - 55.9 ps
   * - Routed setup before the ECO
     - -113.9 ps
     - -15.5 ps
   * - Sign-off setup, SS
     - +15.2 ps
     - +15.8 ps
   * - Sign-off hold, FF
     - +4.5 ps
     - +2.6 ps
   * - Latest clock arrival, SS
     - 324.7 ps
     - 329.6 ps
   * - Skew, SS
     - 44.2 ps
     - 50.8 ps
   * - Hold buffers
     - 1.19%
     - 1.13%

What was not run
----------------

- No release run: the gate-level simulation of this build fails.
- The fixed RTL of commit cfe69e6 has not been through sign-off. Its bench
  (12 of 12 at 32 and at 64 lanes), four-state simulation (4 orders at both
  widths) and change proofs pass.
