Clock tree 6: the 32-lane design with the measured trunk
========================================================

The placement of :doc:`place-13` (RTL of commit 944b331) went through the
clock-tree stage of the same commit, which carries the trunk of
:doc:`trunk-1` (BUFx12f SLVT every 100 um on M7 and M6) and ICGx2 SLVT
engine clock gates, and the clock report ran at SS and FF with placement
parasitics::

   make cts NUM_CORES=8
   make clock-report CLOCK_STAGE=4_cts

The stage took about 22 minutes. The tool's builder made the engine trees
7 buffers deep below the gates (``Maximum number of buffers in the clock
path: 7``). Setup and hold meet at both corners, and skew across the core
flops meets, but insertion misses at SS for the engine flops and the shared
flops::

   FAIL engine0_flops insertion 372.4 ps over 350 ps
   FAIL engine1_flops insertion 373.7 ps over 350 ps
   FAIL shared_flops insertion 356.5 ps over 350 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF)
     - cts-4 (old RTL, 64 lanes)
     - :doc:`trunk-1` run a (synth-1 netlist)
     - cts-6
   * - Core (um)
     - 423.90 x 210.87
     - 417.42 x 207.63
     - 373.68 x 185.76
   * - Insertion, engine flops, max
     - 460.2 ps
     - 398.6 ps
     - 373.7 ps (266.4 ps)
   * - Insertion, shared flops, max
     -
     - 417.1 ps
     - 356.5 ps (250.2 ps)
   * - Insertion, macros, max
     -
     - 333.0 ps
     - 291.4 ps (213.2 ps)
   * - Insertion through the divider (register flops), max
     - 406.1 ps
     -
     - 329.4 ps (221.1 ps)
   * - Skew across core_clk flops
     - 109.8 ps
     - 69.5 ps
     - 71.3 ps (60.6 ps)
   * - Setup, hold worst slack
     - +2.47, +21.7 ps
     -
     - +0.8, +14.2 ps (+266.0, +10.0 ps)
   * - Hold buffers, share of cell area
     - 1.70%
     -
     - 3,997 cells, 1.24%
   * - SLVT cells
     - 22.6%
     -
     - 17.45%

Every macro is clocked 42 ps or more ahead of its engine's flops, as the
plan asks. Insertion is 24 ps over the limit at the engine flops. The core
is 22 um wider than the 351.7 um that :doc:`trunk-1` found the trunk and a
split tree can reach, and the engine trees are still the tool's own, seven
levels deep, where trunk-1 measured five levels of a split tree at 188.5 ps
over 243 um. Engine flops are also spread into the west third, which moves
the engine tap west. These three causes are the next work: confine each
engine's cells to its area, build the engine trees as split trees from the
tap, and reduce the cell count so that the outline shrinks.

Global routing of this database (``make global-route NUM_CORES=8``) was
stopped after 42 minutes. The router left overflow after its first pass,
ran 50 extra iterations without removing it, then took the double-width
rule off the trunk net (``GRT-0273 Disabled NDR (to reduce congestion) for
net: clock_trunk_2_out``) and began another 50. The congestion report is
written only at the end, so where the overflow lay was not read. The
placement that follows (engine fences, run place-12's flow) packs each
engine into its fence, so its routability must be judged at global route
before any detailed routing.

Not run: detailed routing, and sign-off's clocks check, which needs the
routed design. Insertion and skew here rest on placement parasitics.
