Floorplan and clocking
======================

ULBP is one flat rectangle. Transport blocks enter at the west. At the
north, code blocks go out to the LDPC encoder, and codewords and coded UCI
come back. Grants and register accesses arrive at the south. The data then
flows east through the two engines and leaves at the east edge for the
modulator.

Engine 0 takes the north half of the core and engine 1 the south half, each
inside a placement fence that runs west from the east edge of the core, to
x = 77.2 um for engine 0 and 28.7 um for engine 1. An engine's eight
interleave banks and its context macro stand in a row along the engine's
outer edge at the east end. Its two codeword slots stand as a pair at the west edge of its fence, and engine 1's
fence reaches one pair further west than engine 0's, so that the two pairs
stand side by side. The shared units (segmenter, scheduler, UCI port,
registers and the register-clock divider) take the core west of the fences.

.. figure:: images/ulbp_placed.png

   Placement density of run place-17 (``make picture``). North is up.

Coordinates on this page are in um from the south-west corner of the die,
as the flow's logs print them. The core starts 1.08 um inside the die on
every side.

Outline
-------

The outline is a 2:1 rectangle fixed at RTL freeze (commit 79b7013): 674
rows of 0.27 um, a core of 366.12 x 181.98 um and a die of 368.28 x 184.14
um. With n rows the core is 0.27n um high and 0.54n + 2.16 um wide, so the
die is 2:1. The freeze took the fewest rows that held that netlist's macros
and synthesized cells at 53% starting utilization, where utilization counts
both over the core area. ``flow/floorplan.tcl`` builds exactly that outline
and stops if a netlist needs more rows at 53%, and the floorplan check fails
on any other die. The flattened synthesis of run synth-7 (19,250 um2 of
cells) starts at 50.7% in it.
Scan flops, the clock tree, well taps and timing repair add area
after synthesis, so utilization at sign-off will be above 53% inside the
same outline.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Plan
     - Run place-17 (RTL 79b7013); runs route-7 and route-8 in brackets
   * - Cells
     - 50,000
     - 175,663, of which 158,046 without buffers and ties (run synth-3); 176,940 (run synth-5); 177,878 (run route-8)
   * - Synthesized cell area
     - 7,500 um2, at an estimated 0.15 um2 a cell
     - 20,454 um2 (20,568 um2; 20,706 um2)
   * - Macros
     - 14,509 um2
     - 4 x 16.72 x 84.0, 16 x 16.72 x 21.6 and 2 x 33.25 x 46.8 um
   * - Core
     - 288 x 144 um (41,500 um2)
     - 364.50 x 181.17 um (66,036 um2), 671 rows (365.04 x 181.44 um, 66,233 um2, 672 rows; 366.12 x 181.98 um, 66,627 um2, 674 rows)
   * - Die
     -
     - 366.66 x 183.33 um (367.20 x 183.60 um; 368.28 x 184.14 um)
   * - Starting utilization
     - 53%
     - 52.9% (53.0%; 53.0%)

Macro placement
---------------

Every macro has all its signal pins on its west edge on M4, so macros are
placed at R0 or MY, and a macro at MY has its pins on its east edge. A macro
blocks M1 to M4 only, so signals can cross it on M5 to M7. Macros stand flush with
their engine's core edge, with their lower edges on the 48 nm grid of the M4
tracks. Pin channels are 15 um wide.

An engine's macros form two groups:

- The row, along the engine's core edge from x = 220.45 um to the east edge
  of the core. It holds a channel, two bank stacks back to back, a channel,
  two more stacks back to back, a channel and the context macro, which is
  4 x 16.72 + 3 x 15 + 33.25 = 145.13 um. A stack is two 128x64 banks,
  43.2 um high, with the lower-numbered bank at the core edge. The context
  macro ends the row beside the state registers of the UCI multiplexer, the
  scrambler and the engine control, which move 256 bits a cycle to and from
  it.
- The codeword pair, slot 0 at R0 and slot 1 at MY back to back, behind a
  channel at the west edge of the fence. Slot 0's pins face that channel and
  slot 1's face the engine's logic to the east.

The positions below were read from the clock-tree database of run cts-9 with
``openroad -python -exit flow/report_macros.py build/ulbp/4_cts.odb``, and the
floorplan database of run place-17 gives the same. You can read any database
of the flow this way, because the script only reads it. In the netlist you
find each macro inside its wrapper as ``u_macro`` (for example
``u_engine0/u_slot0/u_macro``).

.. list-table:: Engine 0, flush with the north edge of the core
   :header-rows: 1
   :widths: 40 22 22 16

   * - Macros (in ``u_engine0``)
     - x
     - y
     - Orientation
   * - ``u_slot0``
     - 92.220 to 108.940
     - 98.208 to 182.208
     - R0
   * - ``u_slot1``
     - 108.940 to 125.660
     - 98.208 to 182.208
     - MY
   * - ``u_bank0`` and ``u_bank1``
     - 235.450 to 252.170
     - 139.008 to 182.208
     - R0
   * - ``u_bank2`` and ``u_bank3``
     - 252.170 to 268.890
     - 139.008 to 182.208
     - MY
   * - ``u_bank4`` and ``u_bank5``
     - 283.890 to 300.610
     - 139.008 to 182.208
     - R0
   * - ``u_bank6`` and ``u_bank7``
     - 300.610 to 317.330
     - 139.008 to 182.208
     - MY
   * - ``u_context_store``
     - 332.330 to 365.580
     - 135.408 to 182.208
     - R0

.. list-table:: Engine 1, flush with the south edge of the core
   :header-rows: 1
   :widths: 40 22 22 16

   * - Macros (in ``u_engine1``)
     - x
     - y
     - Orientation
   * - ``u_slot0``
     - 43.728 to 60.448
     - 1.104 to 85.104
     - R0
   * - ``u_slot1``
     - 60.448 to 77.168
     - 1.104 to 85.104
     - MY
   * - ``u_bank0`` and ``u_bank1``
     - 235.450 to 252.170
     - 1.104 to 44.304
     - R0
   * - ``u_bank2`` and ``u_bank3``
     - 252.170 to 268.890
     - 1.104 to 44.304
     - MY
   * - ``u_bank4`` and ``u_bank5``
     - 283.890 to 300.610
     - 1.104 to 44.304
     - R0
   * - ``u_bank6`` and ``u_bank7``
     - 300.610 to 317.330
     - 1.104 to 44.304
     - MY
   * - ``u_context_store``
     - 332.330 to 365.580
     - 1.104 to 47.904
     - R0

Codeword pairs at the fences' west edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A codeword pair is 84 um tall and a fence about 90 um. A pair inside the
fence therefore cuts the engine's logic in two, joined only by the strip
beside the pair and by M5 to M7 over it, and every net between the two parts
crosses there. At the fence's west edge the pair leaves no engine logic west
of it but its own channel. If the two pairs stood at the same x, they would
leave 181.17 - 2 x 84 = 13.2 um between them across the core, so engine 1's
fence reaches one pair and channel further west than engine 0's, which is
2 x 16.72 + 15 = 48.44 um rounded up to 48.49 um on the 0.054 um site grid.

The arrangement was judged by a scratch global route with two congestion
iterations on the netlist of run place-13, after the clock tree in run cts-7
and after placement in runs place-15 and place-16.

.. list-table:: Global-route overflow, in tracks
   :header-rows: 1
   :widths: 34 22 22 22

   * - Codeword pairs
     - M2, M4, M6
     - Total
     - Run
   * - Inside both fences
     - 550, 1,228, 3,814
     - 5,685
     - cts-7
   * - Engine 0's at its fence's west edge
     - 22, 96, 131
     - 252
     - place-15
   * - Both at their fences' west edges
     - 0, 0, 1
     - 1
     - place-16

In run cts-7, 4,436 of the overflowed tracks lay around engine 0's pair,
and in run place-15 all 252 lay in engine 1's half, where its pair still
stood between its banks and its context macro. In run place-16 the use of
M6 fell from 31.5% to 22.0%.

In the clock-tree database of run cts-9, engine 0's channel at its fence's
west edge holds 4,845 of engine 0's cells, 845 of them flops, but engine 1's
channel holds none of engine 1's cells (``flow/report_macros.py``). Global
placement put all of engine 1's logic east of its pair, so the wires of
engine 1's slot 0 pins leave their channel round the ends of the pair or
over it on M5 to M7. The global route of run place-16, with the same macros
and fences, overflowed by one track, but whether that placement also left
engine 1's channel empty was not read. No global route of the reduced RTL of
run place-17 has been recorded.

Pin channels
~~~~~~~~~~~~

A channel carries the pins of the macros that face it, and wires run along
it on the vertical layers. A channel of 15 um holds 416 tracks on M3, 312 on
M5 and 234 on M7 (pitches of 36, 48 and 64 nm), 962 in all before the power
straps, which take M5 in pairs every 5.4 um and M7 in pairs every 10.8 um.
The two channels between bank stacks are blocked for cells over the height
of a stack, 2 um clear of the macros on each side, because cells there would
take the tracks that the pins need. The west channel of each row and the
channel at each fence's west edge open onto the engine's logic and stay
open. Slot 1's pins face the open logic east of the pair and need no
channel. The channels of the rows lie at the same x in both engines.

.. list-table::
   :header-rows: 1
   :widths: 26 20 24 14 16

   * - Channel
     - x
     - Pins that face it
     - Length
     - Share of 962 tracks
   * - Fence edge, engine 0
     - 77.22 to 92.22
     - 267 (``u_slot0``)
     - 84.0 um
     - 28%
   * - Fence edge, engine 1
     - 28.73 to 43.73
     - 267 (``u_slot0``)
     - 84.0 um
     - 28%
   * - Row, west
     - 220.45 to 235.45
     - 276 (``u_bank0`` and ``u_bank1``)
     - 43.2 um
     - 29%
   * - Row, middle, blocked
     - 268.89 to 283.89
     - 552 (``u_bank2`` to ``u_bank5``)
     - 43.2 um
     - 57%
   * - Row, east, blocked
     - 317.33 to 332.33
     - 797 (``u_bank6``, ``u_bank7`` and the context macro's 521)
     - 46.8 um
     - 83%

The east channel of each row is the fullest, because the context macro's 521
pins share it with the last bank stack. Its wires can also leave over the
macros on M5 to M7, and the global route of run place-16, with the same
channels, overflowed by one track in the whole core.

Channel mouths
~~~~~~~~~~~~~~

Each blocked channel ends in a mouth, where its wires leave the bank row for
the readers' cells. In run route-3 legalization packed the rows just
outside the mouths to 85 to 104% of their area (cell area in 2.5 um bins),
where global placement had left 40 to 60%, and detailed routing left its
3,192 violations there and nowhere else. Global routing showed no overflow
in those rows, because the fault is pin access under a bundle of several
hundred wires that turn onto the horizontal layers.

Three changes keep the mouths open:

- A second hard blockage over each mouth spans the channel and the 2 um
  halos beside it, from the inner edge of the deeper macro beside the
  channel to 8 um beyond it (``mouth_depth`` in ``flow/floorplan.tcl``).
  The blocked channel itself now reaches the inner edge of that macro, the
  context macro's in the east channel, so the 3.6 um beside the context
  macro's lowest pins holds no cells either.
- Placement pads every cell within 10 um of an engine's channel and mouth
  blockages, towards the middle and the west of the core, by one site on
  each side while it legalizes. A packed row there then keeps about a
  quarter of its sites free for pin access.
- Stacked banks stand 0.48 um apart (ten M4 tracks). Abutted, the wire from
  the upper bank's lowest read-data pin ran too close to the lower bank's M4
  obstruction, which gave the 8 M4 spacing violations of runs route-1,
  route-3 and route-4.

The blockages take about 700 um2 of rows, so the fence sizing moves the
fences 4.3 um further west than in run place-17 (engine 0 from
x = 72.90 um, engine 1 from 24.41 um in run route-5). With the first two
changes, detailed routing of run route-4 ended after 40 minutes with 26
violations, against 3,192 in route-3: 8 at the stacked banks, and 18 at
the corners of two mouths. The stack gap came after that run.

Placement fences
----------------

Each engine's cells are placed inside a fence of their own, so that the
engine's flops stay in its half of the core and its clock tree spans only
that half. ``flow/floorplan.tcl`` creates a region and a group for each
engine (``engine0`` and ``engine1``) and puts into the group every instance
whose name starts with ``u_engine0/`` or ``u_engine1/``, macros included.
Global placement keeps the members of a group inside its fence and every
other cell outside both fences.

A fence runs from the core's east edge westwards, and from the core edge
along its engine's row to a channel of 8 rows (2.16 um) at the middle of the
core. The channel stays open for the trunk end, the engine clock gates and
the cells on nets between the engines and the shared units.

The fences are sized before the taps go in. Their west edge starts at a
third of the core width (x = 122.58 um in run place-17) and moves west by
ten sites (0.54 um) at a time until the rows in each fence hold its engine's
cells at 55%, which leaves room for repair, the clock tree and hold buffers.
Free rows are counted around the macros' 2 um halos and the channel
blockages, and the area of a codeword pair with its halo is taken off each
fence, wherever the pair will stand. The pairs are then placed, and engine
1's fence moves one pair further west. After the taps, the floorplan stage
counts the rows again and stops if the rows of a fence hold its engine's
cells at more than 55.6%.

.. list-table:: Fences of run place-17
   :header-rows: 1
   :widths: 20 24 22 34

   * - Fence
     - x
     - y
     - Cells in rows of the fence
   * - ``engine0``
     - 77.220 to 365.580
     - 92.610 to 182.250
     - 9,012 um2 in 16,546 um2, 54.5%
   * - ``engine1``
     - 28.728 to 365.580
     - 1.080 to 90.450
     - 9,054 um2 in 20,802 um2, 43.5%

Engine 1's fence is filled less because the 48.49 um that it reaches further
west hold its own pair, so that its rows east of x = 77.22 um, where engine 0
keeps its pair, are free for logic. Its channel at the west edge counts among
its rows and holds none of its cells (see above).

Cells that the flow adds after the floorplan, such as port buffers, tie
cells, repair buffers and clock buffers, belong to no group. Global placement
therefore runs its timing repair only to weight the nets and keeps none of
its buffers, because it would place them outside the fences. Placement
repairs the nets after global placement and then rebuffers every net for
timing.

The fences serve global placement only. The legalizer treats a group's cells
by random swaps whose run time grows with the square of the group's size, and
on groups of 78,000 cells it did not finish (run place-12). Placement
therefore writes each fence's box as a block property (``fence_engine0``,
``fence_engine1``), removes the fences and legalizes without them. ``make
check-floorplan`` fails if a cell of an engine lies more than 2 um outside
its fence, and it passed in run place-17. Buffers and tie cells are left out
of that check, because those on nets that leave an engine stand outside its
fence.

Pins
----

Each interface leaves on the side of its neighbour. Pins on the north and
south edges are on M5, which passes over the macros, and pins on the east
and west edges are on M4. ``flow/floorplan.tcl`` gives each interface a
range of its edge, and the pin placer puts each pin inside it near the cells
that it connects. The placed pins are listed in :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Interfaces
     - Range
   * - West
     - ``tb_req_``, ``tb_``
     - The whole edge
   * - North
     - ``cb_``, ``cw_``
     - x = 0 to 183.33 (west half)
   * - North
     - ``uci_req_``, ``uci_``
     - x = 183.33 to 366.66 (east half)
   * - East
     - ``mod0_``
     - y = 91.67 to 133.45
   * - East
     - ``mod1_``
     - y = 49.88 to 91.67
   * - South
     - ``grant_``
     - x = 4 to 117.73
   * - South
     - ``s_axi_``, ``rst_n``, ``reg_clk_phase``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - x = 117.73 to 235.45
   * - South
     - ``clk``
     - x = 2, on M5

The context macros block M4 at the east edge, so the modulator pins stay
between them with 2 um of halo. The south pins stay west of engine 1's first
bank stack at x = 235.45 um, with the grants on the west half of that span.

Every port has a buffer, which placement moves to 1 um inside the core from
its pin before it repairs the design. Global placement draws the buffers
towards their loads, and the long wire from the pin was then driven through
the port's assumed driving cell: in run route-3 the buffers of
``s_axi_awaddr[10]`` and ``[11]`` stood 156 um from their pins, with 439 ps
of input slew at SS against 320 ps. At the pin, the buffer drives that wire
itself and repair buffers it.

Routing layers
--------------

Signals are routed on M1 to M7. M8 and M9 carry only power. Over the macros,
which block M1 to M4, signals cross on M5 to M7. The clock trunk runs on M7
and M6 with a wider rule than the signals (see Clock plan).

Power grid
----------

The grid has the following layers:

- M1 and M2 rails along every standard-cell row.
- M5 and M6 straps every 5.4 um and M7 straps every 10.8 um over the core,
  joined to the rails.
- M5 straps over every macro, crossing the macro's M4 power pins, which run
  across its full width.
- M8 and M9 straps every 21.6 um over the whole block, joined to M7.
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
   * - M7, M6 and M5 straps and the vias between them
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
along the north and south edges. The power of the cells comes from the
workload run on the final netlist, and the drop is measured on the routed
database, so neither is known for the current floorplan. :doc:`integration`
gives the last measured drop and how the chip's own grid adds to it.

Clock plan
----------

The clock enters at ``clk`` in the south-west corner, where the clock source
sits on the modem die, while most sinks lie east. A root buffer (BUFx16f SLVT)
at the port drives a trunk on M7 and M6 to the engine tap, the median of the
engines' clock sinks. The trunk has a BUFx12f SLVT every 100 um and runs with
a rule of 0.16 um width at 0.072 um spacing, the spacing that the LEF's
spacing table asks beside a wire wider than 33 nm (the 0.064 um of runs up
to route-5 left 4 M6 spacing violations in route-4). In run cts-9 the tap stood at
(203.9, 91.4) in the channel between the fences, at the end of 292 um of
trunk in three segments.

Both engine clock gates (``u_engine0_gate`` and ``u_engine1_gate``) sit at the
tap, each at the root of its own engine's subtree, so a closed gate stops the
whole subtree and every sink of an engine sees the same gate delay. The
clock-tree stage puts an ICGx2 SLVT in place of each gate's ICGx1 RVT, which
halves the gate's delay. Each subtree is balanced from the tap, not from the
port, and reaches the farthest flop of its engine.

The clock-tree stage builds each engine's tree itself, as the split tree whose
delays are measured below. A BUFx16f SLVT beside the gate drives a BUFx12f
SLVT at the middle of each half of the engine's flops. Each box is then split
in quarters, with a BUFx12f SLVT at its middle, until a box holds 32 flops or
fewer on average, and a branch longer than 100 um gets a repeater. In run
cts-9, with 7,590 flops an engine, that gave six levels below the gate and
350 leaf buffers in engine 0 and 391 in engine 1. Every branch has the same
number of levels, whatever its own flop count, so that the leaves arrive
together, and each leaf buffer drives the flops of its box directly. The nets
of the first buffer and of the halves take the trunk's rule. The tool's tree
builder builds only the shared trees and the register tree, because its own
engine trees had seven and eight levels and took 232 ps from the gate outputs
(run trunk-1).

The stage and ``make clock-report`` estimate clock wires with the corrected
layer values of ``flow/wire_rc.tcl``, which average 15.2 ohm/um and
0.145 fF/um over M6 and M7, against the platform's 12.2 ohm/um and
0.161 fF/um.

The shared units and the divider take their own branch from the root near
the corner, to a tap at the median of the shared sinks in the west, at
(45.5, 130.7) in run cts-9. Shared sinks nearer the engine tap than that (275 in
run cts-9) get a tree of their own from the end of the trunk, ahead of the
gates. Each shared tree is padded until its latest flop is clocked with the
engines' latest flop, with its mean arrival never past the engines' mean,
and the divider's gate is padded until the register flops arrive at the
engines' mean. Padded to the engines' mean alone, the shared flops' own
spread made them the latest sinks by 16 ps in run cts-7 (379.5 against
363.2 ps). The padding keeps the skew across all flops within 80 ps and
gives the crossings between ``core_clk`` and ``reg_clk`` balanced edges.
``reg_clk`` is the output of the divider's clock gate
(``u_clock_divider/u_gate``), and its generated clock is defined on that pin,
never on the toggle flop.

The shared sinks at the engine tap are scattered over the engine area, and
the tree builder's clustering leaves some of them on a leaf far from the
rest. Once the trees are built, every flop more than 40 um from its leaf
buffer moves to the nearest leaf of the same tree, if that leaf is within
40 um or at most half as far. With the second rule alone, run route-8 left
one flop 76 um from its leaf while another leaf stood 38.2 um away, and its
clock pin read 63.7 ps of slew at TT against 60 ps. In run route-9, 26 flops
moved, none stayed, and the farthest ended 38.3 um from its new leaf.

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
of the flops that feed them, and not on a tree of their own. Each macro gets
a feed buffer beside its clock pin, on the tree net whose arrival comes
nearest that lead. In run cts-9 the leads were 33.1 to 81.9 ps at SS (the
stage's log). At SS the lead covers the macros' hold at their inputs. It
gives the codeword and bank read paths that much more time and takes it from
the address and write-data paths, which still have most of the 1.25 ns cycle
after the macro's 50 ps setup.

Every clock gate has its test enable on ``scan_en``, so in scan shift every
register, the register domain included, is clocked from ``clk``.

Stage delays
~~~~~~~~~~~~

``make measure-trunk`` builds the trunk, the gates and the trees of this plan
on the floorplan database and times them at SS with the flow's wire values
(the layer values of ``flow/wire_rc.tcl``, averaged over M6 and M7:
15.2 ohm/um and 0.145 fF/um). It places probe cells on the real core and
never writes the database. Run trunk-1 gave the figures of this section, on the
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
up as follows on the core of run trunk-1, where the tap in the middle of the engine area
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
   * - Total to the farthest engine flop, late arrival
     -
     - 384.6
   * - Limit of 350 ps as a late arrival (see below)
     -
     - 367.5

Clock reach and core size
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit of 350 ps is judged by ``make clock-report``, which takes the mean
of the early and the late arrival at each clock pin. A clock path holds only
standard cells and wires, whose derates are 0.95 early and 1.05 late, so that
mean is the arrival without derates, and the late arrival is 5% above it.
The stage delays above and the figures that the clock-tree stage prints are
late arrivals. In run cts-9 the stage's late mean over the engine flops was
355.3 ps and the clock report's mean 338.1 ps, a ratio of 1.051.

The stages add up as follows to the latest engine flop on the floorplan of
run cts-9. The tap lies 292 um of trunk from the port, and the far corner of
engine 0's tree (364.1, 181.7) lies 250.5 um from the tap. The model takes
the root's 27.6 ps, 39.1 ps per 100 um of trunk, 19.7 ps for the gate and
the split tree's 112.4 ps plus 31.3 ps per 100 um of span. The run's trunk
end and gate output are from the stage's log, and its late arrival at the
latest flop is 1.05 times the clock report's 346.9 ps.

.. list-table:: Insertion to the latest engine flop at SS, in ps
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Reach model
     - Run cts-9
   * - Port, root buffer and trunk, 292 um
     - 141.8
     - 143.2
   * - Clock gate
     - 19.7
     - 18.3
   * - Split tree, 250.5 um span
     - 190.8
     - 202.7
   * - Total, late arrival
     - 352.3
     - 364.2
   * - Total as the clock report counts it, against 350
     - 335.5
     - 346.9

The trunk and the gate agree with the model within 1.4 ps, and the split
tree is 11.9 ps slower. In run cts-5 it was 31 ps slower, because its upper
levels also drove the macros' feed buffers, its fullest leaf drove 50 flops
instead of 23, and legalization moved its buffers into dense logic. The
difference in run cts-9 was not broken down.

The first estimate of reach (run trunk-1) put the tap in the middle of the
engine area, 11W/12 from the corner of a 2:1 core of width W, and the
farthest flop 7W/12 beyond it, and it held the late arrival to 350 ps. That
gave 159.7 ps plus 0.541 ps per um of W and a core of at most 351.7 um,
which the current core of 364.50 um exceeds. The estimate was pessimistic
for two reasons. The clock report holds the mean arrival to 350 ps, which
allows 367.5 ps of late arrival. The fences also reach further west than the
engine area, so that the tap lies 292 um of trunk from the port instead of
334 um, while the tree spans 250.5 um instead of 213 um.

On the floorplan of run cts-9 the trunk and the tree grow with the core by
(114.2 + 78.4) / 364.5 = 0.53 ps of late arrival per um of W, which is
0.50 ps as the clock report counts it. The 3.1 ps left below 350 ps are
then about 6 um of core width. A core of about 370.7 x 184.3 um is the
largest that the clock reaches at placement, and at 53% it holds about
21,700 um2 of synthesized cells beside the 14,509 um2 of macros, against
20,454 um2 in run place-17.

These are placement figures. In run route-1 the routed tree arrived 40.7 ps
later than the clock-tree stage had estimated with the platform's wire
values. The stage now uses the corrected values of ``flow/wire_rc.tcl``, but
no routed tree of the current floorplan has been measured, so the margin has
to be read again on the routed database's extracted parasitics.

The margin also rests on the clock report's reading of the limit. Sign-off's
clocks check was not run on the database of run cts-9, so this page does not
show that it counts the same arrival. Counted as late arrival, the latest
engine flop of run cts-9 is at 364.2 ps, over 350 ps.

Hold and SLVT budgets
---------------------

Hold must close at SS and FF with 8 ps of uncertainty and 5% OCV. Paths between
the engines and the shared units share only the port and the root buffer, so
about 280 ps of each clock path is not in common, and the derate costs those
paths about 28 ps of hold margin at SS.

At a macro input, the macro needs 50 ps of hold, 55 ps with the 10% derate of
its typical-only Liberty, and 63 ps with the uncertainty. At SS the clock lead
of about 60 ps and the clock-to-output of the launching flop cover it. At FF
the tree is faster and the lead shrinks with it, while the macro's figure
stays the same, so some macro inputs are expected to need hold buffers there.
Each engine has 1,124 macro inputs (276 on the codeword macros, 584 on the
banks and 264 on the context macro), 2,248 in all. One ``BUFx2_ASAP7_75t_R``
(0.073 um2) on every macro input would take 164 um2.

Hold buffers must stay under 10% of the cell area, and SLVT cells at or
under 35% of the cells. The trunk takes only a few SLVT cells, and the rest
is left to timing repair. In run cts-9, on placement parasitics, hold
buffers were 2,466 cells and 0.82% of the cell area (179.77 of
21,815.59 um2), and SLVT cells 18.70% (32,116 of 171,717). Hold closed with
+27.2 ps at SS and +10.0 ps at FF. The routed figures come from the routed
run, which has not been made on the current floorplan.

Clock report on final parasitics
--------------------------------

``make clock-report CLOCK_STAGE=6_final`` on release 1.0 (run route-6),
one corner a session, on the final extraction. Insertion is the mean of the
early and the late arrival at each clock pin, from ``clk``; hold buffers are
charged to the group of the nearest clocked sink that they feed.

.. list-table:: Insertion and hold buffers by group, run route-6
   :header-rows: 1
   :widths: 28 10 22 22 18

   * - Group
     - Sinks
     - SS, min to max (ps)
     - FF, min to max (ps)
     - Hold buffers (um2)
   * - Engine 0 codeword slots
     - 2
     - 251.5 to 265.6
     - 177.5 to 189.3
     - 119 (8.68)
   * - Engine 0 interleave banks
     - 8
     - 226.6 to 292.3
     - 155.1 to 217.9
     - 72 (5.25)
   * - Engine 0 context store
     - 1
     - 290.5
     - 217.2
     - 32 (2.33)
   * - Engine 0 flops
     - 7,590
     - 287.6 to 341.7
     - 197.9 to 243.6
     - 634 (46.22)
   * - Engine 1 codeword slots
     - 2
     - 250.4 to 259.3
     - 175.9 to 183.7
     - 0
   * - Engine 1 interleave banks
     - 8
     - 227.5 to 278.1
     - 155.7 to 193.3
     - 46 (3.35)
   * - Engine 1 context store
     - 1
     - 262.5
     - 186.8
     - 0
   * - Engine 1 flops
     - 7,590
     - 292.6 to 336.5
     - 201.3 to 238.9
     - 446 (32.51)
   * - Shared flops
     - 2,393
     - 296.7 to 324.4
     - 201.1 to 222.5
     - 932 (67.94)
   * - Register-clock flops (through the divider)
     - 354
     - 306.6 to 314.5
     - 204.4 to 212.6
     - 1,234 (89.96)
   * - Port registers, behind buffers only (also in the groups above)
     - 343
     - 296.7 to 327.0
     - 201.1 to 231.5
     - 353 (25.73) between input ports and their registers

Skew across ``core_clk`` flops is 54.2 ps at SS and 45.8 ps at FF, across
``reg_clk`` flops 7.9 and 8.2 ps. Hold buffers are 3,515 cells, 1.17% of the
cell area, and SLVT cells 18.29%. The clock report passes at both corners.
The port-register row comes from the same database with the report of
commit 404b0ff, which added it after the release.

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
       the register tree about 60 ps early. The shared units are padded to
       the engines' latest flop. In run cts-9 every sink was within 350 ps
       at SS on placement parasitics, the latest at 346.9 ps, which leaves
       about 6 um of core width.
   * - Each engine moves a 256-bit state bus, two words per record, to and
       from its context macro.
     - The context macro stands at the east end of its row, beside the state
       registers. Its 521 pins share a 15 um channel with the 276 pins of
       the last bank stack, 797 signals on 962 tracks. A record takes two
       cycles on the bus.
   * - The preempt sequence must fit in 10 cycles, and the decision (a 20-bit
       deadline compare and the engine stop, about 12 gates) in one.
     - The scheduler and the grant input register sit in the south-west by
       the ``grant_`` pins. The stop crosses under 200 um to the engine
       control, and the record is written beside the context macro.
