Floorplan and clocking
======================

ULBP is one flat rectangle. Transport blocks enter at the west. At the
north, code blocks go out to the LDPC encoder, and codewords and coded UCI
come back. Grants and register accesses arrive at the south. The data then
flows east through the two engines and leaves at the east edge for the
modulator. The shared
units (segmenter, scheduler, UCI port, registers and the register-clock
divider) take the west third, and the engines take the east two thirds with
engine 0 in the north half and engine 1 in the south half. Each engine's 11
macros stand along its outer edge, and its logic lies between the two macro
rows.

The clock enters at the south-west corner, and the clock budget decides how
far from that corner a flop can be clocked within the insertion limit (its
reach, section Clock reach). The part of the core beyond the reach of the
engine flops holds macros only.

Coordinates on this page are in um from the south-west corner of the core.

Outline
-------

The outline is a 2:1 rectangle at 53% starting utilization, where
utilization counts the macros and the synthesized cells over the core area.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - Basis
   * - Macros
     - 14,509 um2
     - 4 x 16.72 x 84.0, 16 x 16.72 x 21.6 and 2 x 33.25 x 46.8 um
   * - Standard cells
     - 7,500 um2
     - 50,000 cells at an estimated 0.15 um2 a cell
   * - Core area
     - 41,500 um2
     - (14,509 + 7,500) / 0.53
   * - Core
     - 288 x 144 um
     - A 2:1 rectangle of that area

The cell area is an estimate. The synthesis run replaces it, and
``flow/floorplan.tcl`` sizes the core from the synthesized cell area and the
macros at 53%. The outline is frozen at RTL freeze. Scan flops, the clock
tree, well taps and timing repair add area after synthesis, so utilization
at sign-off will be above 53% inside the same outline.

The netlist of run route-2 (commit 0f0bc42) has 286,583 standard cells of
32,831 um2, which is 0.1146 um2 a cell as the floorplan script measures it
from the cells' outlines. That netlist is 5.7 times the plan, and its
outline of 423.90 x 210.87 um is beyond the clock's reach. The table gives
the outline that the floorplan script derives for smaller netlists at the
same area per cell, with the free core (not covered by macros) beyond the
reach of 280 um and the density of the cells on the free core inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 16 16 18

   * - Cells
     - Cell area (um2)
     - Core (um)
     - Farthest corner (um)
     - Free core beyond reach (um2)
     - Cells on free core inside reach
   * - 50,000
     - 5,728
     - 277.56 x 137.70
     - 415
     - 3,822
     - 29%
   * - 60,000
     - 6,874
     - 285.66 x 141.75
     - 427
     - 4,795
     - 32%
   * - 65,000
     - 7,446
     - 289.44 x 143.64
     - 433
     - 5,321
     - 34%
   * - 70,000
     - 8,019
     - 292.68 x 145.26
     - 438
     - 5,740
     - 36%
   * - 80,000
     - 9,165
     - 300.24 x 149.04
     - 449
     - 6,809
     - 39%
   * - 100,000
     - 11,456
     - 314.28 x 156.06
     - 470
     - 9,015
     - 45%
   * - 140,000
     - 16,038
     - 340.74 x 169.29
     - 510
     - 13,991
     - 55%
   * - 286,583 (run route-2)
     - 32,831
     - 423.90 x 210.87
     - 635
     - 39,122
     - 92%

Every size from 50,000 to 80,000 cells fits: the core beyond the reach is
blocked, and the cells still fill only 29 to 39% of the free core inside it.
The floorplan script blocks the core beyond the reach only while the cells
fill at most 60% of the free core inside it, the placer's target density.
Above that, which the table puts somewhere past 140,000 cells, no placement
keeps the engine flops within the insertion limit. The script then says so
and leaves the core open, as it does for the netlist of run route-2. The
figures come from the floorplan script run on that netlist with its cell
area set to each size, so they cover the macros, blockages and pins and not
the placement.

Macro placement
---------------

The engine area runs from x = 96 to 288, which is 192 um. Placed in one row,
an engine's 11 macros would be 200 um wide, so the eight interleave banks are
stacked two high (43.25 um with the gap described below). A row then holds
2 x 16.72 + 4 x 16.72 + 33.25 = 133.6 um of macros, and the remaining
58.4 um give four pin channels of 14.6 um.

Every macro has all its signal pins on its west edge on M4, and its clock
pin at the upper end of that edge. Macros are therefore placed with their pins
facing west or east, and turned so that the clock pin comes to the edge that
faces the engine logic, near the engine's clock taps. Engine 0's macros hang
from the north edge at MX (pins west) or R180 (pins east), and engine 1's
stand on the south edge at R0 (pins west) or MY (pins east). Columns come in
pairs that stand back to back: the first column of a pair faces the channel
on its west, the second the channel on its east. The context macro stands
alone with its own channel on its west side. Along each row the order
follows the engine's pipeline from west to east: codeword slots, interleave
banks, then the context store beside the state registers of the UCI
multiplexer, the scrambler and the engine control.

The codeword macros are 84 um tall, more than half the core's 144 um, so the
two engines' codeword pairs are staggered in x. Each engine's codeword pair
stands across from the other engine's first bank pair and clears it by
144 - 84 - 43.25 = 16.75 um. The two context macros face each other across
144 - 2 x 46.8 = 50.4 um.

.. list-table:: Engine 0, flush with the north edge
   :header-rows: 1
   :widths: 40 25 15 20

   * - Macros (in ``u_engine0``)
     - x
     - Height
     - Orientation
   * - ``u_slot0``, ``u_slot1``
     - 96.0 to 144.0
     - 84.0
     - MX, R180
   * - ``u_bank0`` over ``u_bank1``, ``u_bank2`` over ``u_bank3``
     - 144.0 to 192.1
     - 43.25
     - MX, R180
   * - ``u_bank4`` over ``u_bank5``, ``u_bank6`` over ``u_bank7``
     - 192.1 to 240.1
     - 43.25
     - MX, R180
   * - ``u_context_store``
     - 254.7 to 288.0
     - 46.8
     - MX

.. list-table:: Engine 1, flush with the south edge
   :header-rows: 1
   :widths: 40 25 15 20

   * - Macros (in ``u_engine1``)
     - x
     - Height
     - Orientation
   * - ``u_bank0`` over ``u_bank1``, ``u_bank2`` over ``u_bank3``
     - 96.0 to 144.0
     - 43.25
     - R0, MY
   * - ``u_slot0``, ``u_slot1``
     - 144.0 to 192.1
     - 84.0
     - R0, MY
   * - ``u_bank4`` over ``u_bank5``, ``u_bank6`` over ``u_bank7``
     - 192.1 to 240.1
     - 43.25
     - R0, MY
   * - ``u_context_store``
     - 254.7 to 288.0
     - 46.8
     - R0

The two banks of a stack stand one M4 pitch (48 nm) apart. A bank's lowest
read-data pin (``rd_out[0]``) lies 48 nm inside its edge, and the kit
requires 72 nm between a wire and wide metal, which a neighbouring bank's
obstruction counts as. With the banks abutted, the router left one M4
spacing violation at that pin of every upper bank in runs route-1 and
route-2, eight in all, each a marker 24 x 48 nm between the pin's wire and
the lower bank's obstruction. The gap gives 96 nm. Two stacked banks routed
alone with the same tools showed the same marker when abutted and none with
the gap. Whether the full routed design is clean there has not yet been
run.

In the netlist you find each macro inside its wrapper as ``u_macro`` (for
example ``u_engine0/u_slot0/u_macro``). Positions are rounded here and are
snapped to the manufacturing and row grid when the macros are placed. They
follow the planned core of 288 x 144 um and move with it if the first synthesis
run changes the outline. Engine 0's ``u_slot1`` and engine 1's ``u_slot0`` meet
at x = 144 between y = 60 and 84, back to back, with no pins on the edges that
touch.

Between the rows, the engines' logic has a band 16.75 um tall under the
codeword pairs, 57.5 um tall between the second bank pairs and 50.4 um tall
between the context macros. The free area of the engine region is
27,648 - 14,509 = 13,139 um2, channels included, against an estimated
5,100 um2 of engine cells (34,000 at 0.15 um2). Codeword read data is
registered at the macro, so those registers sit at the channel mouths in the
16.75 um bands. In the planned core, the reach line crosses the north edge
at x = 136 and the east edge lies wholly beyond it from y = 0 up, since the
line meets the south edge at x = 280. Engine 0's macros east of its codeword
pair and most of engine 1's context macro therefore stand beyond it, and the
engine logic keeps to the part of these bands inside it.

A channel carries the pins of the macros that face it. Wires run along the
channel on the vertical layers M3, M5 and M7, which give 405, 304 and 228
tracks in 14.6 um, 937 in all before power straps. Because macros block only
M1 to M4, wires can also leave over the macros on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Channel
     - Signals
     - Length
     - Share of tracks
   * - Codeword pair, 2 x 267 pins
     - 534
     - 84.0 um
     - 57%
   * - Bank pair, 4 x 138 pins
     - 552
     - 43.2 um
     - 59%
   * - Context macro, 521 pins
     - 521
     - 46.8 um
     - 56%

Pins
----

Each interface leaves on the side of its neighbour. Pins on the north and
south edges are on M5, which passes over the macros, and pins on the east and
west edges are on M4. Every port register must lie within the clock's reach,
so the interfaces that face the far side keep to the near end of their edge.
The context macros reach the east edge, where they block M4, so the modulator
pins stand just above engine 1's context macro.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Side
     - Interfaces
     - Pins
     - Placement
   * - West
     - ``tb_req_``, ``tb_``
     - 103
     - Along the whole edge, beside the segmenter
   * - North
     - ``cb_``, ``cw_``, ``uci_req_``, ``uci_``
     - 215
     - ``cb_`` and ``cw_`` on the west half, ``uci_req_`` and ``uci_`` from
       the middle of the edge to where it meets the reach (at least 20 um)
   * - East
     - ``mod0_``, ``mod1_``
     - 152
     - Between engine 1's context macro (2 um above it) and the middle of the
       edge, ``mod1_`` below ``mod0_``
   * - South
     - ``grant_``, ``s_axi_``, ``rst_n``, ``reg_clk_phase``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 262
     - Within the west third (96 um), below the scheduler and registers
   * - Corner
     - ``clk``
     - 1
     - South-west corner

The modulator pins lie 327 to 376 um from the clock port in the outlines of
50,000 to 80,000 cells, so up to 76 um beyond the reach. Their port
registers stay inside it, and the wire to the pin is part of the 500 ps
output budget.

Routing layers
--------------

Signals are routed on M1 to M7. M8 and M9 carry only power. Over the macros,
which block M1 to M4, signals cross on M5 to M7. The clock trunk runs on M7
and M6 with a rule of double width and double spacing.

Power grid
----------

The grid has the following layers:

- M1 and M2 rails along every standard-cell row.
- M5 and M6 straps over the core, joined to the rails.
- M5 straps over every macro, crossing the macro's M4 power pins, which run
  across its full width.
- M8 and M9 straps over the whole block, joined to M6 through via stacks on
  M7.
- Block pins for VDD and VSS on M9, where the chip connects.

The static drop must stay within the specification's limit of 3% per rail,
which is 21 mV of the typical 0.70 V supply. The limit is shared out over the
grid as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the grid
     - Share
     - At 0.70 V
   * - M9 and M8 straps, from the block pins
     - 0.5%
     - 3.5 mV
   * - Via stacks through M7, and the M6 and M5 straps
     - 1.0%
     - 7.0 mV
   * - M2 and M1 rails, and the M5 straps to the macro pins
     - 1.5%
     - 10.5 mV
   * - Total
     - 3.0%
     - 21.0 mV

The macros draw 36.2 mW in all (four codeword macros at 3.0 mW, 16 banks at
1.2 mW and two context macros at 2.5 mW), which is 51.7 mA at 0.70 V, drawn
along the north and south edges. The
power of the cells comes from the workload run on the final netlist, so the
total power and the drop are not yet measured. The chip's own grid drops on
top of this figure, as described in :doc:`integration`.

Clock tree
----------

The clock enters at ``clk`` in the south-west corner, where the clock source
sits on the modem die, while most sinks lie east. A root buffer
(``BUFx16f_ASAP7_75t_SL``) at the port drives a trunk of the same buffers on
M6 and M7, 160 nm wide at double spacing, with a buffer at most every 130 um.
The trunk runs to the nearer engine's clock gate and on to the other's, or
starts again from the root when the other gate does not lie north-east of the
first.

Each engine's flops are cut into subtrees of at most 60 um radius, starting
from the engine's farthest flops. Each subtree gets a tap at the point
nearest to all its flops in the Manhattan sense. The engine's clock gate
stands where the latest tap is reached earliest, counting the trunk to the
gate and the branch from it, and a buffer beside the gate drives a branch
of trunk buffers to every tap. Nearer taps are branched first, and each
later branch starts at the nearest branch point south-west of its tap, with
at most four branches on one net. A closed gate still stops the whole engine. The
engine's port registers (``mod0_`` and ``mod1_`` stages) get their own
branch and tree from the same buffer.

The shared units take a branch from the root to the median of their flops.
The divider's clock gate sits at the end of that branch and feeds the
register tree. The shared port registers (``tb_``, ``cb_``, ``cw_``,
``uci_``, ``grant_`` and ``reg_clk_phase`` stages) take a third branch from
the root to the middle of those registers, with a tree of their own. A port
register is any register that combinational logic alone joins to a data port,
found by query when the tree is built. Shared flops that lie nearer an engine
gate than the shared tap hang on the trunk there.

Every tree is then padded until its flops arrive with the latest engine
subtree. The padding is meant to keep the skew across all flops within
80 ps, to give the crossings between ``core_clk`` and ``reg_clk`` balanced
edges, and to bring the port registers to the mean arrival against which
their budgets count.
``reg_clk`` is the output of the divider's clock gate
(``u_clock_divider/u_gate``), and its generated clock is defined on that pin,
never on the toggle flop.

The macros' clock pins hang on their engine's tree, about 60 ps ahead of the
flops that feed them, and not on a tree of their own. Each macro gets a buffer
beside its clock pin and a feed buffer beside the driver of the tree net
whose arrival gives the lead. At SS the lead covers the macros' hold at their
inputs. It gives the codeword and bank read paths 60 ps more and takes 60 ps
from the address and write-data paths, which still have most of the 1.25 ns
cycle after the macro's 50 ps setup.

Every clock gate has its test enable on ``scan_en``, so in scan shift every
register, the register domain included, is clocked from ``clk``.

Measured stage delays
~~~~~~~~~~~~~~~~~~~~~

The stage delays were read on run route-2's routed database with its
extracted parasitics (``5_route.odb`` and ``5_route.spef``), at SS with the
late rising arrival, on that run's tree: one trunk of three segments to a
single tap for both engines. The subtree delays come from trees that the
tree builder built with the flow's settings over windows of engine 1's flops
in run route-2's placement, timed with placement parasitics. The branch
figure comes from this clock-tree stage, run up to its padding and macro
buffers on a new placement of run route-2's netlist with this floorplan.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Stage
     - Delay at SS
     - Source
   * - Port driver to root input, and root buffer
     - 6.0 + 21.5 = 27.5 ps
     - route-2, extracted
   * - Trunk, 104.5 um segments of ``BUFx16f_ASAP7_75t_SL``
     - 33.4 and 34.9 ps per 100 um
     - route-2, extracted
   * - First trunk segment, whose root also drives the branches (174 um
       of wire)
     - 43.1 ps per 100 um
     - route-2, extracted
   * - Engine clock gate (``ICGx1_ASAP7_75t_R``)
     - 34.3 ps
     - route-2, extracted
   * - Buffer beside the gate
     - 25.8 and 29.3 ps
     - route-2, extracted
   * - Leaf levels of ``BUFx16f_ASAP7_75t_SL``
     - 21 to 31 ps each, plus 3 to 16 ps of wire
     - route-2, extracted
   * - Engine trees of 12,091 flops within 271 and 294 um of the tap, 7 and
       8 levels, gate output to flops
     - 238.5 and 245.2 ps mean, 267 ps at the 99.9th percentile
     - route-2, extracted
   * - Shared tree of 1,854 flops within 150 um, 4 levels
     - 111 to 136 ps
     - route-2, extracted
   * - Register tree of 354 flops within 39 um, from the divider gate
       output
     - 77 to 90 ps
     - route-2, extracted
   * - Macro feed buffer (``BUFx12f_ASAP7_75t_SL``), and its wire
     - 19 to 24 ps; wire 3 ps at 28 um, 17 ps at 100 um, 76 to 140 ps at
       180 to 235 um
     - route-2, extracted
   * - Macro clock buffer to the pin
     - 19 to 37 ps
     - route-2, extracted
   * - Engine branches from the buffer beside the gate to a subtree root,
       29 to 471 um, the buffer and intermediate branch buffers included
     - 34 ps at 29 um, then about 0.48 ps per um
     - placement of run route-2's netlist, clock-tree stage trial
   * - Subtrees of 302 to 857 flops within 41 to 65 um, 3 levels
     - up to 76 to 101 ps
     - route-2 placement, tree trial
   * - Subtree of 2,007 flops within 82 um, 4 levels
     - 105 to 115 ps
     - route-2 placement, tree trial
   * - Subtree of 3,577 flops within 130 um, 5 levels
     - 124 to 159 ps
     - route-2 placement, tree trial

A subtree's delay is set by its levels, and each level costs about as much as
70 um of trunk, so a subtree's delay grows with its radius about three times
as fast as the trunk's delay grows with its length. The engine trees of run
route-2 spanned each engine's whole area from one tap and took 240 ps below
the gate, which put engine 0's flops at up to 541.6 ps. Small subtrees at the
end of long trunk branches carry the clock farther within the limit.

The clock-tree stage of this rule was run on a placement of run route-2's
netlist with this floorplan, up to its padding and macro buffers
(``4_cts_tree.odb``, no timing repair), and read with ``flow/report_clocks.tcl``
at SS with placement parasitics. That outline is beyond the clock's reach,
and the engine flops spread over the whole core, so each engine got 12
subtrees of up to 3,003 flops. The unpadded subtrees arrived from 293.9 to
458.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run route-2, clock-tree stage
     - This stage, same netlist
     - Limit
   * - Engine flops, latest
     - 433.1 ps
     - 494.3 ps
     - 350 ps
   * - core_clk skew
     - 84.1 ps
     - 104.5 ps
     - 80 ps
   * - Macros ahead of their engine's mean flop
     - 38.8 to 78.3 ps
     - 20.4 to 95.0 ps
     - 60 ps planned

The route-2 column comes after that stage's timing repair, this one before
it. The new stage does not meet the limits on this outline, which the reach
predicts. The skew comes mostly from the spread inside the largest subtrees,
which hold three times the flops that the reach allows for.

Clock reach
~~~~~~~~~~~

The reach is the Manhattan distance from the clock port at which a sink can
still be clocked within its insertion limit. A sink at distance D is reached
by trunk to its engine gate over a length L, by an engine branch of length b
to its tap and by a subtree of radius r, with L + b + r >= D. The margin is
40 ps, what the latest engine flop gained between the clock-tree stage's
estimate and the extracted design in run route-1 (460.2 to 500.9 ps). In
run route-2 one leaf cluster gained 71 ps that way, which this margin does
not cover. The trunk is counted at 34.5 ps per 100 um, and the port, root
buffer and the slower first segment at 36.1 ps. The engine branches are
counted at 0.48 ps per um, as measured below: their nets fan out to further
branches, so they are slower than the trunk. A branch of 60 um is allowed
for.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 14 14

   * - Sinks
     - Path below the trunk
     - Fixed delay
     - Limit less margin
     - Reach
   * - Flops behind an engine gate
     - gate 34.3, buffer beside it 29.3, branch of 60 um 28.8, subtree
       root 27, subtree within 65 um 101 ps
     - 256.5 ps
     - 310 ps
     - 155 + 60 + 65 = 280 um
   * - Engine macro clock pins
     - gate, buffer beside it, branch of 60 um, feed buffer 24, feed wire
       of 100 um 17, macro buffer 37 ps
     - 206.5 ps
     - 310 ps
     - 300 + 60 + 100 = 460 um
   * - Shared units, port registers outside the engines
     - tree root 17, tree within 150 um 136 ps
     - 189.3 ps
     - 310 ps
     - 350 + 150 = 500 um
   * - Register domain, through the divider
     - gate 34.3, register tree within 39 um 90 ps
     - 160.5 ps
     - 380 ps
     - 636 + 39 = 675 um

The flops behind the engine gates set the floorplan's reach of 280 um. An
engine's port registers sit on an engine branch, so the same reach holds for
them. A macro keeps its clock pin's full 60 ps lead only within 286 um of
the port, and beyond that the lead shrinks and hold repair covers the
macro's inputs. The shared units and the register domain reach every point
of the outlines above.

Rule
~~~~

The floorplan follows from the reach.

- The core farther than 280 um from the clock port holds no standard cell.
  It is blocked in strips of 20 rows, each starting where its upper edge
  meets the reach, except where macros stand.
- Macros may stand beyond the reach, because their clock pins reach 460 um.
  Engine 0's macros east of its codeword pair and engine 1's context macro
  mostly do, in every size above.
- Every macro's clock pin faces the engine logic (section Macro placement).
- Port pins on the edges that face the far side keep to the near end of their
  edge (section Pins), and their registers stay inside the reach.
- Each engine's flops form subtrees of at most 60 um radius, reached by
  branches from the engine's gate, which stands where the latest tap is
  reached earliest.

.. list-table:: Insertion at SS, in ps, for a sink at the reach
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Stage
     - Engine flops
     - Engine macro pins
     - Shared units
     - Register domain
   * - Port, root buffer and first segment
     - 36
     - 36
     - 36
     - 36
   * - Trunk, 155 um (215 um for the shared units and the divider)
     - 53
     - 53
     - 74
     - 74
   * - Clock gate and the buffer beside it
     - 64
     - 64
     - 0
     - 34
   * - Engine branch, 60 um
     - 29
     - 29
     - 0
     - 0
   * - Feed and macro buffers, or tree root
     - 27
     - 78
     - 17
     - 0
   * - Tree to the sinks
     - 101
     - 0
     - 136
     - 90
   * - Total
     - 310
     - 260
     - 263
     - 234
   * - Limit
     - 350
     - 350
     - 350
     - 420

Nearer sinks arrive earlier and are padded to the latest engine subtree, so
the totals are the latest that the rule allows before routing, and the
40 ps to the limit is the margin for extraction. These figures rest on the
routed tree of run route-2 and on tree trials. The tree of this rule has not
yet been built on a netlist of the planned size.

Hold and SLVT budgets
---------------------

Hold must close at SS and FF with 8 ps of uncertainty and 5% OCV. Paths between
the engines and the shared units share only the port and the root buffer, so
up to about 280 ps of each clock path is not in common, and the derate costs
those paths up to about 28 ps of hold margin at SS.

At a macro input, the macro needs 50 ps of hold, 55 ps with the 10% derate of
its typical-only Liberty, and 63 ps with the uncertainty. At SS the 60 ps
clock lead and the clock-to-output of the launching flop cover it. At FF the
tree is faster and the lead shrinks with it, while the macro's figure stays
the same, so some macro inputs are expected to need hold buffers there. Each
engine has 1,124 macro inputs (276 on the codeword macros, 584 on the banks
and 264 on the context macro), 2,248 in all.

Hold buffers must stay under 10% of the cell area. At the estimated
7,500 um2 that is 750 um2, about 10,000 buffers of 0.073 um2
(``BUFx2_ASAP7_75t_R``). One buffer on every macro input would take 164 um2
of it.

SLVT cells must stay at or under 35% of the cells, which is 17,500 of 50,000.
The trunk takes only a few of them, and the rest is left to timing repair.
Hold-buffer area and the SLVT count are not yet measured.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Risk named in the requirements
     - How it is handled
   * - The clock lands at one corner while the engines, their 22 macros and
       the modulator outputs sit mostly east. Macro clock pins arrive
       differently from flops, so the codeword-read and interleave paths and
       the hold between macros and their neighbour flops fight the insertion
       cap.
     - The SLVT trunk costs 34.5 ps per 100 um and branches to engine
       subtrees of at most 60 um radius. No standard cell stands beyond the
       engine flops' reach of 280 um, and the macros in the far corner turn
       their clock pins towards the logic. Macro clock pins hang on the
       engine's tree 60 ps early, and codeword read data is registered at the
       macro. Every other tree is padded to the latest engine subtree. The
       budget is 310 ps of 350 ps at SS (section Clock reach).
   * - Each engine moves a 256-bit state bus, two words per record, to and
       from its context macro.
     - The context macro stands at the east end of its row, beside the state
       registers, across its own 14.6 um channel (521 signals on 937
       tracks). A record takes two cycles on the bus.
   * - The preempt sequence must fit in 10 cycles, and the decision (a 20-bit
       deadline compare and the engine stop, about 12 gates) in one.
     - The scheduler and the grant input register sit in the south-west by
       the ``grant_`` pins. The stop crosses under 200 um to the engine
       control in the middle of the engine area, and the record is written
       beside the context macro.
