Synthesis 2: the reduced units at 64 and 32 lanes
=================================================

The RTL of commit 93ef97d (the UCI fetch, segmenter, scheduler and engine
core reductions, the ``CONFIG`` register and the bench for any width) was
synthesized with the flow at ``LANES`` = 64 and, in a scratch copy with only
``LANES`` changed, at 32::

   make synth unit-table BUILD=... NUM_CORES=4

Each took about 12 minutes, the two side by side. The bench passed 11 of 11
runs at both widths on the same RTL (``tests/run_bench.sh``).

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-1, 64 lanes
     - synth-1, 32 lanes
     - synth-2, 64 lanes
     - synth-2, 32 lanes
   * - Cells, whole design
     - 271,684
     - 220,704
     - 258,792
     - 191,446
   * - Cells without buffers and ties
     - 244,263
     - 198,611
     - 232,371
     - 171,544
   * - Flops
     - 25,549
     - 23,369
     - 22,841
     - 19,053
   * - Cell area (um2)
     -
     -
     - 43,863
     - 36,257
   * - One UCI multiplexer (engine 0)
     - 81,831
     - 58,811
     - 80,416
     - 51,845
   * - One engine core without multiplexer (engine 0)
     - 43,836
     - 41,698
     - 39,499
     - 34,641
   * - Segmenter, scheduler, registers
     - 9,512, 7,371, 2,641
     - the same
     - 7,814, 7,130, 2,656
     - 7,814, 7,130, 2,640

At 32 lanes the multiplexer's parts are its own logic (12,062 cells), the
planner (8,650), the UCI fetch (7,282), the UL-SCH gather (4,547), four
pattern generators of 2,291 and six deposit networks of 1,044. In the engine
core, bit selection has 10,577 cells and the bank reader 8,247.

The width in the accepted range whose count comes nearest the planned
50,000 cells is 32 lanes, so ``LANES`` is set to 32 (commit c8f97a2). The
design is still 171,544 cells without buffers and ties against the 150,000
that sign-off allows, and the multiplexer's own timing repair was not yet in
this RTL.

Placement at 32 lanes
---------------------

The 32-lane netlist was placed with the flow of commit 93ef97d
(``make place NUM_CORES=8``, about 20 minutes)::

   Core 373.68 x 185.76 um, starting utilization 52.9%
   Design area 37898 um^2 55% utilization.
   wns max -168.96
   tns max -14730.73

The die is 375.84 x 187.92 um (70,627 um2), within the outline goal of
90,764 um2 but 22 um wider than the 351.7 um core that run trunk-1 found
the clock can reach. All 114 endpoints that miss by more than 62 ps lie in
the two multiplexers, on paths from the pass registers of stages 1, 3 and 5
into the pattern generators' ``distance`` and ``remaining`` registers (worst
-151.8 ps in engine 0). Outside the multiplexers every listed endpoint
meets, the nearest being ``mod0_ready`` into engine 0's committed state at
+8.9 ps. The multiplexer's own timing repair was not in this RTL.
