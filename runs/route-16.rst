Route 16: the netlist of synth-9 and two slew rounds, through the whole flow
============================================================================

Route-15 failed sign-off on size and on signal slew (:doc:`route-15`). Run
:doc:`synth-9` brought the same RTL under sign-off's size bar with the flow
setting of commit 9e5b3fe, so the layout starts again from synthesis. The
flow also runs the slew round twice since commit f28553e: the second round
extracts the first one's routing and repairs what that shows, because in
route-15 the round's own routing rerouted ``u_engine0/net52301`` to 340.2 ps
at SS and no stage measured it.

Changes against route-15 (RTL of 225158a in both; flow scripts of 9e5b3fe):

- Synthesis runs Yosys's ``opt_hier`` inside its optimization loops
  (``SYNTH_OPT_HIER``): 149,774 cells without buffers and ties against
  150,263.
- Stage ``5_slew`` runs two ECO rounds for slew and capacitance, the second
  on the first one's extracted routing.

::

   git clone <repository> rel11 && cd rel11      # commit 9e5b3fe
   make views NUM_CORES=12

The synthesis of run synth-9 was reused: its scratch clone differed from
commit 9e5b3fe only in the comment above the new setting, and the stage's
fingerprint was written again for the committed file.

Placement and clock tree
------------------------

Floorplan and placement ran on the frozen outline (674 rows) in 22
minutes. Placed setup read -16.9 ps (TNS -0.03 ns) at SS with ideal clocks,
against -221.0 ps in route-15, from the same scripts and a netlist that
differs only inside the engines. The engine trees have 288 and 285 leaf
buffers (route-15: 285 and 284), 5 levels below each gate. The clock-tree
stage ended at setup +0.3 ps and hold +22.5 ps at SS on placement
parasitics (route-15: +5.4 and +27.9 ps).

Global route
------------

Global routing needed 51 extra iterations (route-15: 7) and cleared its
last overflow only by taking the double spacing off the engine 0 trunk, as
in route-14:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_engine0_out
   Total          9417616       2409821           25.59%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:30:04
   After global route
   worst slack max -32.89
   worst slack min -19.15

Its repair inserted 74 buffers for slew, resized 7 cells for setup and
inserted 443 hold buffers, and ended at setup -3.5 ps and hold -19.2 ps at
SS on the estimate, with the macro pins timed again after the repair
(route-15: +3.5 and -12.5 ps).

Detailed routing
----------------

Detailed routing took 89 minutes (26.2 GB at its peak, 12 threads) and
left 2 violations, against 7 in route-15. Its passes read 69,191, 13,432,
10,531, 653, 103, 30, 4, 2 and 2 violations. What is left is a short on M2
between a bank word of engine 0's reader and a repair net beside it, and an
M3 spacing miss between one of engine 1's nets and VSS. The ECO's routing
takes both up again.

ECO
---

Extraction of the routed design read setup -124.1 ps (TNS -1.27 ns) and
hold -10.0 ps at SS with ``scan_en`` released (route-15: -130.0 ps and
-4.6 ps).
The measurement found 16 slew and capacitance violations. The repair, on a
copy without wires and with placement estimates on the nets that it
changes, inserted 19 buffers in 23 nets for slew, 8 buffers and 25 Vt swaps
for 123 setup endpoints, and 657 hold buffers for 621 hold endpoints, and
ended at setup +10.2 ps and hold +10.0 ps on those estimates. It touched
1,454 cells and 3,535 nets.

The edits went onto the routed database at the first attempt: no pin lost
its access point this time (DRT-1231 stopped the first attempt of route-14
and route-15). The ECO's routing took 36 minutes (28.3 GB at its peak)
and passed through 12,571, 993, 619, 39, 13, 4, 4 and 0 violations.

Slew rounds and swap
--------------------

Extraction of the ECO's routing read setup -29.9 ps (TNS -0.07 ns) and hold
+2.7 ps at SS, and no slew or capacitance violation, so the first slew
round kept the database as it was (``No timing miss: the routed database is
kept as it is``). Its one setup miss is left to the swap stage. The second
round measures the same database again.

The swap stage read setup -29.9 ps at SS and hold +6.4 ps at FF on that
extraction. It moved 41 cells to SLVT in one round and ended at setup
+10.7 ps at SS and hold +6.4 ps at FF, with nothing undone (route-15: 318
cells, +2.7 ps).

A ``make picture-routed`` started in the same clone while the views were
being written found ``5_slew.odb`` older than its fingerprint, since a round
without a miss copies its input with the input's date, and began the slew
rounds again. It was stopped during its first extraction, which had
overwritten only the log ``5_2_slew_measure.log``. The second round's log,
on the same database, reads the figures above. The two databases were given
a date after their fingerprint by hand, and commit 10a9c17 makes every ECO
round touch its output. The picture was then drawn with the recipe's own
command, outside make.

Clock tree on the final extraction
----------------------------------

``make clock-report NUM_CORES=2`` on the final database and its extraction:

.. code-block:: text

   Clock report at WC on 6_final.odb with 6_final.spef parasitics
   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     281.1     226.9     254.0       0      0.00
   engine0_flops            7649     329.8     292.7     313.5     741     54.02
   engine1_banks               8     298.9     225.5     262.7     101      7.36
   engine1_flops            7649     331.0     289.2     312.5     257     18.74
   shared_flops             2391     324.9     295.6     305.3     926     67.51
   register_flops            354     314.3     297.7     306.8    1298     94.62
   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17689     331.0     289.2     312.0      41.9
   reg_clk                   354     314.3     297.7     306.8      16.7
   Hold buffers 3350, 244.21 um2 of 21352.38 um2 cell area (1.14%)
   SLVT cells 17025 of 166139 (10.25%)
   Timing in functional mode at WC
   worst slack max 10.7
   worst slack min 28.4
   CLOCK REPORT PASS at WC

At BC the same report reads skew 37.4 ps and hold +6.4 ps, setup +219.2 ps,
and passes.

Not run yet
-----------

``make views`` ended without error after the GDS and the views at SS, TT
and FF (5 hours 20 minutes from the floorplan, synthesis reused). Sign-off
has not run on this layout, nor has ``make check-views``. Until ``make signoff`` runs, the figures here
are the flow's own extraction and timing, and size and signal slew stay
open.
