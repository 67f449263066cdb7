Runs
====

Every run that decided something has a record in this folder. The table
lists them in order. Timing is at the SS corner with 5% derates and 30 ps of
setup uncertainty. Before the clock tree, clocks are ideal. Hold, overflow
and DRC are blank where the run did not reach the stage that measures them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 11 9 8 8 15

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`place-1`
     - 07:16 tree
     - placement
     - -703
     - 
     - 
     - 
     - 
     - 36,162
   * - :doc:`place-2`
     - 08:36 tree
     - placement
     - -340.5
     - -1,033
     - 
     - 
     - 
     - 35,800
   * - :doc:`cts-1`
     - 07:16 tree
     - global route
     - -728.2
     - -470.6
     - +10.0
     - 0
     - 
     - 40,071
   * - :doc:`place-3`
     - 5a3cc70
     - placement
     - -168.6
     - -29.3
     - 
     - 
     - 
     - 32,585
   * - :doc:`place-4`
     - 417c20e
     - placement
     - -93.5
     - -10.6
     - 
     - 
     - 
     - 32,712
   * - :doc:`cts-2`
     - 417c20e
     - global route
     - -170.1
     - -26.5
     - -4.2
     - 0
     - 
     - 35,249
   * - :doc:`place-5`
     - 7200fa4
     - placement
     - -225.6
     - -20.9
     - 
     - 
     - 
     - 29,150
   * - :doc:`place-6`
     - 6372847
     - placement
     - -211.0
     - -30.1
     - 
     - 
     - 
     - 29,621
   * - :doc:`place-7`
     - a680922
     - placement
     - -99.8
     - -4.0
     - 
     - 
     - 
     - 32,322
   * - :doc:`place-8`
     - 1ea84ca
     - placement
     - -24.4
     - -0.08
     - 
     - 
     - 
     - 32,363
   * - :doc:`cts-3`
     - a680922
     - global route
     - +0.5
     - 0
     - +10.0
     - 0
     - 
     - 34,804
   * - :doc:`place-9`
     - 1ea84ca
     - placement
     - -24.4
     - -0.02
     - 
     - 
     - 
     - 33,879
   * - :doc:`cts-4`
     - 1ea84ca
     - clock tree
     - +2.5
     - 0
     - +10.0
     - 
     - 
     - 34,479
   * - :doc:`route-1`
     - 1ea84ca
     - sign-off
     - -177.8
     - -4.53
     - -17.3
     - 0
     - 8
     - 34,633
   * - :doc:`route-2`
     - 0f0bc42
     - detailed route
     - -105.3
     - 
     - -10.4
     - 0
     - 8
     - 
   * - :doc:`synth-1`
     - e6e4e5d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`place-10`
     - e6e4e5d
     - placement
     - -362.4
     - -103.6
     - 
     - 
     - 
     - 48,490
   * - :doc:`place-11`
     - e6e4e5d
     - placement
     - -339.9
     - -94.7
     - 
     - 
     - 
     - 48,494
   * - :doc:`trunk-1`
     - 28dc0c5
     - clock tree
     - -383.0
     - -130.5
     - +10.0
     - 
     - 
     - 34,622
   * - :doc:`synth-2`
     - 93ef97d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`place-12`
     - c8f97a2
     - placement
     - -61.0
     - -1.97
     - 
     - 
     - 
     - 38,115
   * - :doc:`cts-5`
     - c8f97a2
     - clock tree
     - +1.2
     - 0
     - +10.0
     - 
     - 
     - 38,622
   * - :doc:`place-13`
     - 944b331
     - placement
     - +9.0
     - 0
     - +12.1
     - 
     - 
     - 37,621
   * - :doc:`cts-6`
     - 944b331
     - global route, stopped
     - +0.8
     - 0
     - +10.0
     - not removed
     - 
     - 38,025
   * - :doc:`place-14`
     - 944b331
     - placement
     - -22.7
     - -0.21
     - +18.5
     - 
     - 
     - 37,720
   * - :doc:`cts-7`
     - 944b331
     - global route, stopped
     - +1.6
     - 0
     - +10.0
     - 5,685 after 2 iterations
     - 
     - 38,061
   * - :doc:`place-15`
     - 944b331
     - placement, trial global route
     - -22.0
     - -0.50
     - 
     - 252 after 2 iterations
     - 
     - 37,675
   * - :doc:`cts-8`
     - 944b331
     - clock tree
     - +0.0
     - 0
     - +10.0
     - 
     - 
     - 38,182
   * - :doc:`place-16`
     - 944b331
     - placement, trial global route
     - -70.5
     - -0.14
     - 
     - 1 after 2 iterations
     - 
     - 37,547
   * - :doc:`synth-3`
     - 79b7013
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`place-17`
     - 79b7013
     - placement
     - 0.0
     - 0
     - 
     - 
     - 
     - 35,998
   * - :doc:`cts-9`
     - 79b7013
     - clock tree
     - +9.7
     - 0
     - +10.0
     - 
     - 
     - 36,497
   * - :doc:`route-3`
     - 79b7013
     - sign-off
     - -65.8
     - -0.28
     - -2.2
     - 0
     - 3,192
     - 36,589
   * - :doc:`synth-4`
     - 79b7013
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-4`
     - 79b7013
     - sign-off
     - -4.4
     - -0.01
     - +3.1
     - 0
     - 8
     - 36,562
   * - :doc:`route-5`
     - 79b7013
     - detailed route
     - +7.0
     - 
     - -5.2
     - 0
     - 3
     - 36,478
   * - :doc:`route-6`
     - 79b7013
     - sign-off (release 1.0)
     - -12.4
     - -0.01
     - +3.6
     - 0
     - 9
     - 36,478
   * - :doc:`synth-5`
     - 79b7013
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-7`
     - 79b7013
     - sign-off (release 1.1)
     - -185.9
     - -0.51
     - -4.0
     - 0
     - 41
     - 36,456
   * - :doc:`route-8`
     - 79b7013 and two changes
     - sign-off (record)
     - +15.2
     - 0
     - +4.5
     - 0
     - 0
     - 36,593
   * - :doc:`route-9`
     - 79b7013 and two changes
     - sign-off (record)
     - +15.8
     - 0
     - +2.6
     - 0
     - 0
     - 36,580
   * - :doc:`synth-6`
     - 3339279, changes not applied
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-10`
     - cfe69e6
     - sign-off (record)
     - +14.1
     - 0
     - +5.6
     - 0
     - 0
     - 36,471
   * - :doc:`synth-7`
     - cfe69e6, flow settings
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`synth-8`
     - 5bd384e, changes not applied
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-11`
     - cfe69e6, flattened
     - swap stage
     - +11.9
     - 0
     - -15.0
     - 0
     - 0
     - 
   * - :doc:`route-12`
     - cfe69e6, flattened, 659 rows
     - detailed route
     - +2.7
     - 0
     - -4.4
     - 0
     - 0
     - 35,534
   * - :doc:`route-13`
     - ffc31c0, mended, 674 rows
     - ECO stage
     - -305.5
     - -3.60
     - -7.9
     - 0
     - 202
     - 35,448
   * - :doc:`route-14`
     - ffc31c0, flow of 7ab2e94
     - sign-off
     - +13.9
     - 0
     - +1.2
     - 0
     - 0
     - 35,856
   * - :doc:`route-15`
     - 225158a, flow of a6db55a
     - sign-off
     - +2.7
     - 0
     - +4.8
     - 0
     - 0
     - 36,020
   * - :doc:`synth-9`
     - 225158a, flow of 9e5b3fe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-16`
     - 225158a, flow of 9e5b3fe
     - final stage (flow)
     - +10.7
     - 0
     - +6.4
     - 0
     - 0
     - 
   * - :doc:`synth-10`
     - 9418880
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`route-17`
     - 9418880
     - ECO (routing)
     - -83.0
     - -1.86
     - +8.4
     - 0
     - 1
     - 

.. toctree::
   :hidden:

   place-1
   place-2
   cts-1
   place-3
   place-4
   cts-2
   place-5
   place-6
   place-7
   place-8
   cts-3
   place-9
   cts-4
   route-1
   route-2
   synth-1
   place-10
   place-11
   trunk-1
   synth-2
   place-12
   cts-5
   place-13
   cts-6
   place-14
   cts-7
   place-15
   cts-8
   place-16
   synth-3
   place-17
   cts-9
   route-3
   synth-4
   route-4
   route-5
   route-6
   synth-5
   route-7
   route-8
   route-9
   synth-6
   route-10
   synth-7
   synth-8
   route-11
   route-12
   route-13
   route-14
   route-15
   synth-9
   route-16
   synth-10
   route-17
