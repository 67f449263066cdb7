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

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Planned
     - Run place-8 (commit 1ea84ca)
   * - Standard cells
     - 50,000
     - 286,560
   * - Standard-cell area
     - 7,500 um2
     - 32,363 um2
   * - Core area
     - 41,500 um2
     - 89,388 um2
   * - Core width and height
     - 288 x 144 um
     - 423.90 x 210.87 um
   * - Die width and height
     -
     - 426.06 x 213.03 um

With that outline the macro rows keep their order and channels and end at the
core's east edge, from x = 231.4 um of the die, and everything west of them is logic.
The positions below are those of the planned core.

Macro placement
---------------

The engine area runs from x = 96 to 288, which is 192 um. Placed in one row,
an engine's 11 macros would be 200 um wide, so the eight interleave banks are
stacked two high (43.2 um). A row then holds 2 x 16.72 + 4 x 16.72 + 33.25 =
133.6 um of macros, and the remaining 58.4 um give four pin channels of
14.6 um.

Every macro has all its signal pins on its west edge on M4, so macros are
placed at R0 or MY only. Macros are paired across a channel. The west macro
of a pair is mirrored (MY) so that its pins face east, and the east macro
stays at R0 with its pins facing west. The context macro is placed alone at
R0 with its own channel on its west side. Along each row the order follows the
engine's pipeline from west to east: codeword slots, interleave banks, then
the context store beside the state registers of the UCI multiplexer, the
scrambler and the engine control.

The codeword macros are 84 um tall, more than half the core's 144 um, so the
two engines' codeword pairs are staggered in x. Each engine's codeword pair
stands across from the other engine's first bank pair and clears it by
144 - 84 - 43.2 = 16.8 um. The two context macros face each other across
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
     - MY, R0
   * - ``u_bank0`` over ``u_bank1``, ``u_bank2`` over ``u_bank3``
     - 144.0 to 192.1
     - 43.2
     - MY, R0
   * - ``u_bank4`` over ``u_bank5``, ``u_bank6`` over ``u_bank7``
     - 192.1 to 240.1
     - 43.2
     - MY, R0
   * - ``u_context_store``
     - 254.7 to 288.0
     - 46.8
     - R0

.. list-table:: Engine 1, flush with the south edge
   :header-rows: 1
   :widths: 40 25 15 20

   * - Macros (in ``u_engine1``)
     - x
     - Height
     - Orientation
   * - ``u_bank0`` over ``u_bank1``, ``u_bank2`` over ``u_bank3``
     - 96.0 to 144.0
     - 43.2
     - MY, R0
   * - ``u_slot0``, ``u_slot1``
     - 144.0 to 192.1
     - 84.0
     - MY, R0
   * - ``u_bank4`` over ``u_bank5``, ``u_bank6`` over ``u_bank7``
     - 192.1 to 240.1
     - 43.2
     - MY, R0
   * - ``u_context_store``
     - 254.7 to 288.0
     - 46.8
     - R0

In the netlist you find each macro inside its wrapper as ``u_macro`` (for
example ``u_engine0/u_slot0/u_macro``). Positions are rounded here and are
snapped to the manufacturing and row grid when the macros are placed. They
follow the planned core of 288 x 144 um and move with it if the first synthesis
run changes the outline. Engine 0's ``u_slot1`` and engine 1's ``u_slot0`` meet
at x = 144 between y = 60 and 84, back to back, with no pins on the edges that
touch.

Between the rows, the engines' logic has a band 16.8 um tall under the
codeword pairs, 57.6 um tall between the second bank pairs and 50.4 um tall
between the context macros. The free area of the engine region is
27,648 - 14,509 = 13,139 um2, channels included, against an estimated
5,100 um2 of engine cells (34,000 at 0.15 um2). Codeword read data is
registered at the macro, so those registers sit at the channel mouths in the
16.8 um bands.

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

Placement fences
----------------

Each engine's cells are placed inside a fence of their own, so that the
engine's flops stay in its half of the engine area and its clock tree spans
only that half. Without fences, placement spreads about half of each
engine's flops into the west third among the shared units. ``flow/floorplan.tcl``
creates a region and a group for each engine (``engine0`` and ``engine1``)
and puts into the group every instance whose name starts with
``u_engine0/`` or ``u_engine1/``, macros included. Global placement keeps the
members of a group inside its fence and every other cell outside both
fences.

A fence runs from the core's east edge westwards, and from the core edge
along its engine's macro row to a channel of 8 rows (2.16 um) at the middle
of the core. Engine 0 takes the north fence and engine 1 the south fence. The
channel stays open for the trunk end, the engine clock gates and the cells on
nets between the engines and the shared units.

In run place-12 the engines hold 89% of the cell area after the scan swap,
which the east two thirds of the core cannot hold at a density that leaves
room for repair. The
fences' west edge therefore starts at the engine area's west edge, a third of
the core width, and moves west by ten sites at a time until the rows inside
each fence hold its engine's cells at 55%, so that repair, the clock tree and
hold buffers still find room. The shared units keep the core west of the
fences, at under 20% density.

.. list-table:: Fences of run place-12
   :header-rows: 1
   :widths: 28 24 24 24

   * - Fence
     - x (um)
     - y (um)
     - Cells in rows of the fence
   * - ``engine0``
     - 72.14 to 374.76
     - 95.04 to 186.84
     - 9,843 um2 in 18,009 um2, 54.7%
   * - ``engine1``
     - 72.14 to 374.76
     - 1.08 to 92.88
     - 9,886 um2 in 18,009 um2, 54.9%

Cells that the flow adds after the floorplan, such as port buffers, tie
cells, repair buffers and clock buffers, belong to no group. Global placement
therefore runs its timing repair only to weight the nets and keeps none of
its buffers, because it would place them outside the fences. Placement repairs
the nets after global placement and then rebuffers every net for timing.

The fences serve global placement only. The legalizer treats a group's cells
by random swaps whose run time grows with the square of the group's size, and
on groups of 78,000 cells it did not finish (run place-12). Placement
therefore writes each
fence's box as a block property (``fence_engine0``, ``fence_engine1``),
removes the fences and legalizes without them. In run place-12 the cells
moved by 0.5 um on average, and no engine flop left its fence. ``make
check-floorplan`` fails if a cell of an engine lies more than 2 um outside its
fence. Buffers and tie cells are left out of that check, because those on
nets that leave an engine stand outside its fence.

Pins
----

Each interface leaves on the side of its neighbour. Pins on the north and
south edges are on M5, which passes over the macros, and pins on the east and
west edges are on M4. The context macros reach the east edge, where they
block M4, so the modulator pins sit on the open 50.4 um between them.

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
     - ``cb_`` and ``cw_`` on the west half, ``uci_req_`` and ``uci_`` on
       the east half
   * - East
     - ``mod0_``, ``mod1_``
     - 152
     - ``mod0_`` from y = 72 to 97.2 and ``mod1_`` from y = 46.8 to 72, at a
       pitch of about 0.33 um
   * - South
     - ``grant_``, ``s_axi_``, ``rst_n``, ``reg_clk_phase``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 262
     - Within the west third (96 um), below the scheduler and registers
   * - Corner
     - ``clk``
     - 1
     - South-west corner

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

Clock plan
----------

The clock enters at ``clk`` in the south-west corner, where the clock source
sits on the modem die, while most sinks lie east. A root buffer (BUFx16f SLVT)
at the port drives a trunk on M7 and M6 to the engine tap, the middle of the
engines' clock sinks. The trunk has a BUFx12f SLVT every 100 um and runs with
a rule of 0.16 um width at 0.064 um spacing.

Both engine clock gates (``u_engine0_gate`` and ``u_engine1_gate``) sit at the
tap, each at the root of its own engine's subtree, so a closed gate stops the
whole subtree and every sink of an engine sees the same gate delay. The
clock-tree stage puts an ICGx2 SLVT in place of each gate's ICGx1 RVT, which
halves the gate's delay. Each subtree is balanced from the tap, not from the
port, and reaches the farthest corner of its engine's fence.

The clock-tree stage builds each engine's tree itself, as the split tree whose
delays are measured below. A BUFx16f SLVT beside the gate drives a BUFx12f
SLVT at the middle of each half of the engine's flops. Each box is then split
in quarters, with a BUFx12f SLVT at its middle, until a box holds 32 flops or
fewer on average, and a branch longer than 100 um gets a repeater. For 8,153
flops that is five levels below the first buffer. Every branch has the same
number of levels, whatever its own flop count, so that the leaves arrive
together, and each leaf buffer drives the flops of its box directly. The nets
of the first buffer and of the halves take the trunk's rule. The tool's tree
builder builds only the shared trees and the register tree, because its own
engine trees had seven and eight levels and took 232 ps from the gate outputs
(run trunk-1).

The stage estimates clock wires with the corrected layer values of
``flow/wire_rc.tcl``, which average 15.2 ohm/um and 0.145 fF/um over M6 and
M7, against the platform's 12.2 ohm/um and 0.161 fF/um. ``make clock-report``
still reads the platform's values.

The shared units and the divider take their own branch from the root near the
corner, to a tap in the middle of the west third. That branch is padded so
that its flops are clocked with the engines' flops. This keeps the skew across
all flops within 80 ps and gives the crossings between ``core_clk`` and
``reg_clk`` balanced edges. ``reg_clk`` is the output of the divider's clock
gate (``u_clock_divider/u_gate``), and its generated clock is defined on that
pin, never on the toggle flop.

The port registers are balanced as a group of their own. Sign-off counts the
port budgets from the mean clock arrival at the registers on port paths, and
at every corner each of them must lie within 62.5 ps of that mean (5% of the
period). In run route-1, 226 of the 1,187 port registers were up to 82.4 ps
from the mean, because they sit at all four edges and the units' trees reach
the edges at different times. The port registers' branch takes each cluster
of neighbouring port registers behind the same gate (30 at most within a
40 um square) off its tree and clocks it from a buffer of its own, fed from
the net of its domain's tree whose arrival brings the cluster to its clock's
mean flop arrival. In run trunk-1 that branch held the port registers within
38.3 ps of their mean at SS, but it widened the skew across all flops from
69.5 to 86.6 ps, while the trees without it already held them within 35.2 ps
at SS and 46.1 ps at FF. The clock-tree stage therefore leaves the port
registers on their trees, and the branch is for a tree whose routed figures
show them beyond 62.5 ps.

The macros' clock pins hang on their engine's register tree, about 60 ps ahead
of the flops that feed them, and not on a tree of their own. At SS the lead
covers the macros' hold at their inputs. It gives the codeword and bank read
paths 60 ps more and takes 60 ps from the address and write-data paths, which
still have most of the 1.25 ns cycle after the macro's 50 ps setup.

Every clock gate has its test enable on ``scan_en``, so in scan shift every
register, the register domain included, is clocked from ``clk``.

Stage delays
~~~~~~~~~~~~

``make measure-trunk`` builds the trunk, the gates and the trees of this plan
on the floorplan database and times them at SS with the flow's wire values
(the layer values of ``flow/wire_rc.tcl``, averaged over M6 and M7:
15.2 ohm/um and 0.145 fF/um). It places probe cells on the real core and
never writes the database. Run trunk-1 gave the figures on this page, on the
core of 417.42 x 207.63 um.

.. list-table:: Trunk delay per 100 um at SS, with the input slew of each buffer
   :header-rows: 1

   * - Buffer
     - Every 50 um
     - Every 75 um
     - Every 100 um
     - Every 150 um
   * - BUFx12f SLVT
     - 48.2 ps, 25 ps
     - 40.2 ps, 35 ps
     - 37.4 ps, 48 ps
     - 36.5 ps, 84 ps
   * - BUFx16f SLVT
     - 52.2 ps, 25 ps
     - 43.0 ps, 34 ps
     - 39.6 ps, 47 ps
     - 38.0 ps, 82 ps
   * - BUFx24 SLVT
     - 60.7 ps, 26 ps
     - 49.0 ps, 35 ps
     - 44.2 ps, 47 ps
     - 41.6 ps, 82 ps

The smallest of the three buffers is the fastest, because a larger buffer
loads the stage before it more than it speeds its own. Beyond 100 um the
delay falls by only 1 ps per 100 um while the slew grows from 48 to 84 ps,
and a segment routed round a macro is longer than its spacing.
The trunk therefore takes the BUFx12f every 100 um, the fastest choice whose
slew stays under 60 ps.

The trunk rule gains less than its width suggests. Extraction with the
platform's rules, which hold one width per layer, gives a 0.16 um wire on M6
the resistance of a minimum-width one (11.9 ohm/um), and the rule's spacing
lowers its capacitance from 0.267 to 0.159 fF/um. With those values the trunk
costs 1 to 2 ps per 100 um less than with the flow's values above, so the flow's
values are kept for the budget.

A balanced tree over the farthest corner of an engine's half is built in two
ways. The three levels of the first plan leave 178 flops on each of 64 leaf
buffers, and a tree that splits the area in two and then in fours, with a
buffer on every branch longer than 100 um, needs five levels to get down to
23 flops a leaf. The two take the same time over 121.5 um, and the split
tree is 30 ps faster over 243 um. Its flops also see a quarter of the clock
slew.

.. list-table:: Tree delay from the first buffer to the farthest flop at SS
   :header-rows: 1

   * - Span from the tap
     - Three levels
     - Split tree, five levels
   * - 121.5 um
     - 150.9 ps, slew 89 ps
     - 150.4 ps, slew 21 ps
   * - 182.2 um
     - 183.1 ps, slew 99 ps
     - 169.6 ps, slew 24 ps
   * - 243.0 um
     - 218.6 ps, slew 108 ps
     - 188.5 ps, slew 27 ps

The split tree costs 112.4 ps plus 31.3 ps per 100 um of span. The stages add
up as follows on this core, where the tap in the middle of the engine area
lies 380.6 um from the root and 243 um from the farthest flop.

.. list-table:: Insertion budget at SS, in ps
   :header-rows: 1
   :widths: 40 35 25

   * - Stage
     - Cells
     - Delay
   * - Port and root buffer
     - BUFx16f
     - 27.6
   * - Trunk, 380.6 um
     - BUFx12f every 100 um
     - 148.8
   * - Clock gate
     - ICGx2 SLVT (ICGx1 RVT 37.4)
     - 19.7
   * - Tree, 243 um span
     - Split tree, five levels
     - 188.5
   * - Total to the farthest engine flop
     -
     - 384.6
   * - Limit
     -
     - 350

Clock reach and core size
~~~~~~~~~~~~~~~~~~~~~~~~~

For a 2:1 core of width W, the engine tap in the middle of the engine area
lies 11W/12 from the corner, and the farthest engine flop lies 7W/12 beyond
it. The trunk is counted at the 39.1 ps per 100 um of the built trunk above,
whose first and shorter segments cost more than a long chain. The insertion
to the farthest flop is then 159.7 ps plus 0.541 ps per um of W, which meets
350 ps at W = 351.7 um, with the farthest flop 527.5 um from the port. The
shared units, the divider and the port registers have nearer sinks and are
padded to the engines' arrival, and the macros are clocked 60 ps ahead of
the flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Outline of run trunk-1
     - Largest core within reach
   * - Core
     - 417.42 x 207.63 um
     - 351.7 x 175.8 um
   * - Core area
     - 86,669 um2
     - 61,829 um2
   * - Insertion to the farthest engine flop
     - 384.6 ps
     - 350 ps
   * - Synthesized cell area at 53%
     - 31,366 um2
     - 18,268 um2
   * - Cells
     - 272,066
     - about 158,000

That core is the 53% outline of a netlist whose synthesized cells take at
most 18,268 um2 beside the 14,509 um2 of macros. At the current netlist's
mean of 0.115 um2 a cell, buffers included, that is about 158,000 cells,
which is the size goal. Each picosecond of margin kept below 350 ps costs
1.85 um of core width, or about 3,000 cells. The core of 351.7 x 175.8 um
still holds the macro rows, which need 193.6 um of the 234.5 um engine area
and 84 + 43.2 um of the height.

The figures are on placement estimates with no margin for routing, and they
assume that each engine's flops lie in its own half of the engine area, that
an engine has 11,356 flops, and that the clock-tree stage builds the split
tree. In run cts-5, on the netlist of 32 lanes (8,153 flops an engine) and
the 373.68 um core, the fences hold every engine flop in its own half and
the stage builds the split tree. The fences reach west to x = 72.1 um,
however, because the engine cells need more rows than the east two thirds
hold, so the tree spans 243 um from the tap instead of 7W/12 (218 um). The
measured parts add up to 358 ps for that span, and the clock report gave
365.2 ps at the latest engine flop and 366.7 ps at the latest shared flop.

.. list-table:: Engine 0's latest flop in run cts-5 at SS, late arrival
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Reach model
     - Run cts-5
   * - Port, root buffer and trunk to the gate
     - 150.0 (313 um)
     - 156.1
   * - Clock gate
     - 19.7
     - 18.0
   * - Split tree, 243 um span
     - 188.5
     - 219.7
   * - Total
     - 358.2
     - 393.8

The split tree is 31 ps slower than measured. Its upper levels also drive
the macros' feed buffers, its fullest leaf drives 50 flops instead of 23,
and legalization moves its buffers into dense logic. The clock report takes
the mean of early and late arrival, 365.2 ps here, while this table takes
the late arrival.

Hold and SLVT budgets
---------------------

Hold must close at SS and FF with 8 ps of uncertainty and 5% OCV. Paths between
the engines and the shared units share only the port and the root buffer, so
about 280 ps of each clock path is not in common, and the derate costs those
paths about 28 ps of hold margin at SS.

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
     - The trunk of BUFx12f SLVT buffers costs 37.4 ps per 100 um at SS, and
       each engine subtree is balanced from the tap. Macro clock pins hang on
       the register tree 60 ps early, and codeword read data is registered at
       the macro. The shared units are padded to the engines' arrival. The
       stages meet 350 ps on a 2:1 core of at most 351.7 um width, which the
       netlist reaches at about 158,000 cells.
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
