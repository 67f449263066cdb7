Clock tree 5: split engine trees on the fenced placement
========================================================

Run trunk-1 gave engine flop insertions of 398.6 and 394.6 ps at SS, for two
causes: half of each engine's flops lay west of the engine area, and the
tool's own builder made the engine trees seven and eight levels deep. Run
:doc:`place-12` fences each engine in its half of the core. This run builds
each engine's tree as the split tree of *Floorplan and clocking*, section
Clock plan, and estimates clock wires with the corrected values of
``flow/wire_rc.tcl``. The flow is that of commit 47d8381, on the database of
place-12 (a later commit changes only a comment in ``flow/cts.tcl``)::

   make cts BUILD=... NUM_CORES=4 SETUP_REPAIR_TNS=5
   make clock-report CLOCK_STAGE=4_cts BUILD=... NUM_CORES=4
   make check-flow check-floorplan BUILD=... NUM_CORES=4

The three sessions took 12, 2 and 2 minutes. Setup repair worked on 5% of
the violating endpoints, because repair of every endpoint can run for hours
when setup is far off (run trunk-1). It reached a positive WNS all the
same. The first session's own lines::

   Engine tap at 222.7 93.8 um over 16328 sinks
   Shared tap at 48.0 104.5 um over 2122 sinks, 272 shared sinks at the engine tap
   Trunk of 313 um in 4 segments
   Engine 0 split tree over 72.1 95.0 to 373.3 186.6 um: 8153 flops on 342 leaf buffers, 6 levels below the gate
   Engine 1 split tree over 72.3 1.1 to 373.3 92.6 um: 8153 flops on 343 leaf buffers, 6 levels below the gate
   Trunk end 157.0 ps, engine gate outputs 175.2 and 175.2 ps
   Mean arrival unpadded: engines 374.6, shared units 232.9, register domain 201.8 ps
   Padded clock_shared with 6 buffers of 21.7 ps to 365.6 ps
   Padded clock_shared_east with 5 buffers of 21.7 ps to 377.2 ps
   Padded u_clock_divider/u_gate/u_icg with 8 buffers of 21.7 ps to 376.8 ps
   Before repair
   worst slack max -89.03
   worst slack min -127.14
   [INFO RSZ-0032] Inserted 2734 hold buffers.
   After repair
   worst slack max 0.33
   worst slack min 10.01

The session at FF alone ended at ``worst slack min 10.01`` and the session at
SS alone at ``worst slack max 1.22`` and ``worst slack min 16.53``.
``make check-flow check-floorplan`` passed on the placement of place-12.

Results
-------

``make clock-report`` read ``4_cts.odb`` at each corner with placement
parasitics and the platform's clock wire values. It takes each pin's
arrival as the mean of its early and late arrival. The port registers were
found by a probe that traces the combinational cones from the data ports
(the scan and reset ports left out), as in trunk-1, and their spread is the
worst distance from the mean of their clock.

.. list-table:: Clock report at SS (FF in brackets)
   :header-rows: 1

   * - Figure
     - Run trunk-1, run a
     - cts-5
     - Limit
   * - Engine 0 and 1 flops (max)
     - 398.6, 394.6 ps (276.4, 274.6)
     - 365.2, 361.9 ps (245.8, 244.6)
     - 350 ps
   * - Shared flops (max)
     - 417.1 ps (310.1)
     - 366.7 ps (252.3)
     - 350 ps
   * - Macros, slots, banks and context stores (max)
     - 333.0, 332.6, 323.8 ps
     - 304.0, 318.7, 294.8 ps (204.4, 218.0, 213.4)
     - 350 ps
   * - Register domain
     - 366.2 to 371.4 ps
     - 350.5 to 360.7 ps (229.9 to 239.9)
     - 420 ps
   * - core_clk skew across flops
     - 69.5 ps (68.1)
     - 40.1 ps (32.2)
     - 80 ps
   * - reg_clk skew
     -
     - 10.2 ps (10.0)
     -
   * - Port registers of core_clk (1,182), worst from their mean
     - 35.2 ps (46.1)
     - 17.2 ps (17.6)
     - 62.5 ps
   * - Port registers of reg_clk (266), worst from their mean
     - 3.0 ps (3.2)
     - 6.6 ps (6.1)
     - 62.5 ps
   * - Hold buffers, share of cell area
     - 5,564 (run b)
     - 2,734, 0.83%
     - under 10%
   * - SLVT cells
     -
     - 17.78%
     - 35%
   * - Setup WNS, hold WNS (func)
     - -383.0 ps, +17.4 ps (hold +10.0), run b
     - +1.1 ps, +17.1 ps (setup +262.0, hold +8.7)
     - 0

Insertion fell by 33 ps at the engine flops and by 50 ps at the shared
flops, and skew by 29 ps. The clock report still fails at SS::

   FAIL engine0_flops insertion 365.2 ps over 350 ps
   FAIL engine1_flops insertion 361.9 ps over 350 ps
   FAIL shared_flops insertion 366.7 ps over 350 ps
   CLOCK REPORT FAIL at WC

Every macro is clocked 37 to 87 ps ahead of its engine's flops, as the
first session reported.

Where the time goes
-------------------

A probe read the latest flop of each engine on ``4_cts_tree.odb`` (the tree
before repair) at SS with the late arrival, once with the corrected wire
values and once with the platform's, which differed by under 1.5 ps. Engine
0's path, with the corrected values:

.. list-table::
   :header-rows: 1

   * - Stage
     - Output arrival
     - Loads
   * - Port, root buffer and trunk to the gate input (313 um)
     - 156.1 ps
     -
   * - ICGx2 SLVT gate
     - 174.1 ps
     - 1
   * - BUFx16f beside the gate
     - 198.8 ps
     - 4
   * - Repeater on the branch to the east half
     - 232.0 ps
     - 5
   * - Buffer of the east half
     - 272.3 ps
     - 7
   * - Buffers of the quarter levels (three)
     - 310.3, 338.4, 361.8 ps
     - 4, 4, 4
   * - Leaf buffer
     - 391.5 ps
     - 50 flops
   * - Latest flop, ``u_engine0/u_uci_mux/queue_data[109]``
     - 393.8 ps
     -

The split tree takes 219.7 ps from the gate output to the latest flop,
against the 188.5 ps measured for the same 243 um span. The difference has
three visible causes: the macro feed buffers hang on the upper levels (the
first buffer, the repeater and the half buffer drive 2, 4 and 3 of them
beside their tree loads), the latest flop's leaf drives 50 flops where the
measurement spread 23, and the legalizer moved the tree's buffers by up to
10.5 um into dense logic. A trial that left the first buffer, the repeaters
and the half buffers out of the macros' picks was stopped after the picks,
because it put the macros between 5.7 ps behind and 39.0 ps ahead of their
engine's flops instead of about 60 ps ahead.

The trunk reaches the gate input at 156.1 ps, which is the measured 27.6 ps
plus 39.1 ps per 100 um over 313 um (150 ps) and 6 ps more.

Not run or not met
------------------

- Insertion misses 350 ps at SS for the engine and shared flops by 12 to
  17 ps. The fences reach west to x = 72.1 um, so an engine tree spans
  243 um, as on the core of trunk-1, and the reach assumed 218 um on this
  core.
- ``make clock-report`` estimates clock wires with the platform's values,
  and the clock-tree stage with the corrected values. The stage's inputs
  (``flow/backend.mk``) do not list ``flow/wire_rc.tcl``, so a change there
  does not rebuild the stage.
- All figures are on placement estimates. Global routing, routing,
  extraction and sign-off were not run, and detailed routing was not
  started.
- The port-register figures come from a probe outside the flow, not from
  sign-off's check.
- Setup repair was limited to 5% of the violating endpoints.
