Route 14: room in front of the bank pins, and no hold repair at macro pins on the estimate
=========================================================================================

Route-13 took the mended RTL of commit ffc31c0 to detailed routing and left
two faults (runs/route-13). All 202 of its routing violations lay at x =
228.4 to 234.4 um, in the open channel in front of the pins of engine 0's
westmost bank column, where legalization had packed cells to 78 to 90% of the
row area. And global-route repair had buffered bank 6's address and enable
pins for hold against an estimated bank clock of 434.4 ps, 104.5 ps later than
extraction found, which cost 305.5 ps of setup on those pins once routed.

Commit 7ab2e94 changes two flow scripts and nothing else, so synthesis, the
floorplan, the grid and global placement of route-13 were reused:

- Placement pads the cells within 10 um of the bank macros too, not only
  those by the channel blockages, so the padding band now starts 10 um west
  of the westmost bank column.
- Global-route hold repair leaves the 2,248 macro input pins out. Their hold
  stays with the clock-tree stage, which repairs it on placement parasitics,
  and the ECO stage, which repairs it on extracted parasitics.

::

   cd /var/cache/ulbp-work/rel9                       # clone of commit 7ab2e94
   make views NUM_CORES=12                            # from placement; earlier stages reused

Placement and clock tree
------------------------

The band of padded cells grew from 16,044 to 25,538 cells. In 5 um bins the
densest rows in front of bank 0 fell from 90% to 74% and from 78% to 68% of
the row area, and the bins 5 um further west took the difference (54% to
69%). Placed setup read -241.1 ps, on the same four paths from engine 1's
``qm`` into its bank reader as in route-13 (-224.9 ps). The clock-tree
stage's repair closed them: setup +1.4 ps and hold +19.9 ps at SS after it,
on the segmenter's ``response_complete`` as before.

Global route
------------

Global routing again needed extra iterations (61, against 99 in route-13),
and again cleared its last overflow only by taking the double spacing off
``clock_engine0_out`` (GRT-0273). Its estimate put engine 0's banks at 224.6
to 352.8 ps at SS, against 434.4 ps in route-13. Setup read -182.0 ps before
repair (-102.6 ps after the slew repair) and +10.0 ps after it. Hold repair
left out the macro pins and inserted 330 buffers, and the report after it,
which times those pins again, reads hold -48.2 ps at engine 0's bank 6 data
pins on the estimate:

.. code-block:: text

   Clock report at WC on 5_1_grt.odb with global_routing parasitics
   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     352.8     224.6     262.1       0      0.00
   engine0_flops            7611     300.0     270.2     288.8     350     25.52
   engine1_banks               8     282.4     218.0     249.0       0      0.00
   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17613     323.0     262.6     292.4      60.4
   Hold buffers 2581, 188.15 um2 of 21174.62 um2 cell area (0.89%)

Detailed routing and extraction
-------------------------------

Detailed routing took 83 minutes (26.1 GB at its peak) and went from 68,010
violations after its first pass to 2 after its seventh: a short on M2 and a
spacing violation to VSS on M3, both in engine 1's half at x = 266 and 277
um. The window in front of engine 0's bank column, where route-13 left 202,
routed clean.

The ECO stage's extraction of that routing reads setup -126.1 ps at SS
(TNS -1.48 ns) and hold -5.0 ps with ``scan_en`` released; the report of the
same parasitics with ``scan_en`` held low reads hold +15.0 ps at SS. The
setup misses are the bank readers' paths from ``qm`` into ``held_data`` in
both engines, whose small gates drive long wires, and a few bank address
pins:

.. code-block:: text

   Endpoint                                         Required  Actual   Slack
   u_engine0/u_reader/held_data[3]$_DFFE_PP_/D        1537.8  1663.9  -126.1
   u_engine1/u_reader/held_data[21]$_DFFE_PP_/D       1510.8  1618.2  -107.4
   u_engine1/u_reader/held_data[10]$_DFFE_PP_/D       1511.6  1615.2  -103.6
   u_engine0/u_bank0/u_macro/addr_in[5]               1409.6  1447.2   -37.6

   u_engine0/_117525_/Y (OR3x1_ASAP7_75t_SL)    28.0 fF  236.4 ps slew  108.8 ps
   u_engine0/_117526_/Y (OA211x2_ASAP7_75t_SL)  26.6 fF  129.9 ps slew  186.7 ps

The ECO's repair, on its estimate, inserted 23 buffers and resized 6 cells
for slew, resized 46 cells and inserted 9 buffers for setup (+11.1 ps), and
inserted 173 hold buffers (+10.0 ps). It touched 2,040 nets and took the
wires off 1,683 of them.

The ECO's first routing attempt stopped after nine minutes with DRT-1231 (no
access point on ``codeword_data[14]``'s SE pin, a net the ECO had not
touched). The stage routed that net again as well on its second attempt,
which ended with 0 violations.

Swap and final stage
--------------------

Extraction of the ECO's routing read setup -158.5 ps at SS, again on engine
1's ``held_data`` paths: the nets that the ECO rerouted carry more than its
placement estimate (``AO221x2`` driving 21.7 fF at 166.5 ps, ``AO21x2``
driving 29.1 fF at 184.0 ps slew). The swap stage moved 105 cells on those
paths to SLVT in one round:

.. code-block:: text

   Before the swap: setup -158.52 ps at SS, hold 1.17 ps at FF
   Round 1: 105 cells swapped, setup 13.91 ps at SS, hold 1.17 ps at FF

Clock report on the final parasitics (``make signoff``'s clock report)::

   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     322.3     228.4     261.9      10      0.73
   engine0_flops            7611     337.1     299.8     318.2     479     34.92
   engine1_banks               8     275.8     226.0     255.8       0      0.00
   engine1_flops            7611     333.9     292.5     312.0     296     21.58
   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17613     337.1     288.1     314.2      49.0   (SS)
   reg_clk                   354     296.6     284.9     291.1      11.7   (SS)
   core_clk                17613     242.3     198.2     219.4      44.1   (FF)
   Hold buffers 2906, 211.85 um2 of 21204.90 um2 cell area (1.00%)
   SLVT cells 17798 of 164841 (10.80%)
   Timing in functional mode: setup +13.9 ps at SS, hold +1.2 ps at FF

The pins of the final database match route-8's table in the integration
notes on every interface's edge, layer, count and range
(``flow/report_macros.py``).

Sign-off
--------

The clone was fast-forwarded to commit ceea5b1, which changes documents and
the mutant proofs only, so no stage ran again, and then::

   make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The project's own parts of that target passed: the clock report and timing
report on the final parasitics, scan shift on 8 chains of 17,967 flops, the
four-state simulation in 4 reset orders, and the Liberty and abstract checks
of the views. The run took 137 minutes, wrote ``runs/signoff.csv`` and ended::

   SIGNOFF FAIL ulbp (not signed off): 24 passed; failed: clocks, electrical;
   open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals row is the direct-mode throughput under its pending row (0.9912).
From the report:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 4214 s
         fail slew/func/SS: 4 pins over; worst u_engine1/place50735/A 0.3722 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_engine1/place50735/A 0.3386 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 4232 s
   FAIL  clocks       11 of 13 items passed, 6394 s
         fail slew/func/TT: 69.124 ps (at most 60), u_engine0/u_reader/out_data[0][12]$_DFFE_PP_/CLK; 13 of 17967 pins over

- slack: setup +13.9 ps at SS, +157.3 ps at TT, +230.4 ps at FF in mode
  func, +4.79 ns at SS in mode shift; hold +1.2 ps at FF, +11.3 ps at TT and
  +28.0 ps at SS in both modes.
- electrical: the four pins are the inputs of placement buffers on engine
  1's ``bank_write_data[157]`` and ``[148]``. Each net runs from an INVx4 at
  x = 229 um, in front of the westmost bank column, to loads at x = 269 to
  288 um, with 28.4 and 34.6 fF of wire. The ECO's slew repair, with its 10%
  margin, judged them on estimates, and no later stage measures slew.
- clocks: the 13 pins hang on one leaf of engine 0's tree
  (``clock_engine0_0_2_3_1_leaf_0``, a BUFx12f with 41 sinks over an 11 x 11
  um box by the bank reader). Route-10's worst clock pin read 59.1 ps.
- bench 15 of 15 (its runs took 42 s, over the 40 s that sign-off notes),
  gatesim 24 of 24, mutants 29 of 30 and 20 of 20 with survivor 2 of the
  UCI pass, LVS 7 of 7, DRC 3 of 3, rtl 7 of 7 (155 of 56,696 compare points
  rest on random cycles), size 2 of 2, coverage 98.51% of lines and 96.53%
  of branches, IR drop 1.22% on each rail.
- lock: not applicable, because the clone has no locked limits beside it.
  ``signoff lock`` in the repository passes.

What was not run
----------------

No ECO for the two slew misses was run. It needs a scripted stage on the
routed database that repairs slew on the extracted parasitics (sizing or
splitting the two bank write-data drivers and the clock leaf), then the
views and sign-off again, about three hours in all.
