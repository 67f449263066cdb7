Integration
===========

ULBP is delivered as one hardened block with a single clock pin at its
south-west corner, two synchronous resets and interfaces on all four sides.
Place it with that corner towards the modem's clock source, the west side
towards the MAC's uplink buffer, the north side towards the LDPC and UCI
encoders, the east side towards the modulator and the south side towards the
grant source, the register master and the scan ports. The chip routes no
signal over the block, because the block uses M1 to M7 for its signals and
M8 and M9 for its grid.

The die is 368.28 x 184.14 um (674 rows), the outline fixed at RTL freeze.
The pin positions below were read from the final databases of runs route-8
and route-14 on that outline, which agree on every interface's edge, layer,
pin count and range. :doc:`floorplan` gives how the outline is derived.

Pins
----

Signal pins on the north and south edges are on M5, and those on the east
and west edges on M4. VDD and VSS are block pins on M9 over the whole block,
17 shapes each. Within the range of its edge that the floorplan gives each
interface, the pin placer puts the pins near the cells that they connect,
at least two tracks apart.

The table was read with
``openroad -python -exit flow/report_macros.py build/ulbp/6_final.odb``. That
script does not list ``clk``, whose position is route-8's.
Positions are the centres of the pins, in um along the edge from the die's
south-west corner, x on the north and south edges and y on the east and west
edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 10 34

   * - Edge
     - Layer
     - Interface
     - Pins
     - Position
   * - West
     - M4
     - ``tb_req_``
     - 31
     - 87.71 to 97.12
   * - West
     - M4
     - ``tb_``
     - 72
     - 87.42 to 97.21
   * - North
     - M5
     - ``cb_``
     - 82
     - 169.40 to 183.42
   * - North
     - M5
     - ``cw_``
     - 72
     - 169.88 to 184.09
   * - North
     - M5
     - ``uci_req_``
     - 32
     - 187.84 to 190.81
   * - North
     - M5
     - ``uci_``
     - 40
     - 184.19 to 191.00
   * - East
     - M4
     - ``mod0_``
     - 76
     - 92.12 to 99.32
   * - East
     - M4
     - ``mod1_``
     - 76
     - 84.83 to 92.03
   * - South
     - M5
     - ``grant_``
     - 136
     - 105.56 to 118.52
   * - South
     - M5
     - ``s_axi_``
     - 107
     - 118.62 to 189.56
   * - South
     - M5
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 17
     - 119.00 to 189.37
   * - South
     - M5
     - ``rst_n``, ``reg_clk_phase``
     - 2
     - 188.41 and 178.72
   * - South
     - M5
     - ``clk``
     - 1
     - 1.98

In all there are 103 pins on the west edge, 226 on the north, 152 on the
east and 263 on the south, 744 signal pins.

Clock
-----

Drive ``clk`` at 800 MHz in functional operation and at 100 MHz in scan
shift. Inside the block the clock must reach every flop and every macro
clock pin within 350 ps of the pin at SS, and the register domain within
420 ps through the divider. ``make clock-report`` measures it at SS and FF,
taking at each clock pin the mean of the early and the late arrival. Run
cts-9 measured it after the clock-tree stage, on placement parasitics.
:doc:`floorplan` (section Clock reach and core size) compares that reading
of the limit with the late arrival.

.. list-table:: Insertion from ``clk`` in run cts-9, placement parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS
     - FF
   * - Engine flops
     - 309.2 to 346.9 ps
     - 216.1 to 240.4 ps
   * - Shared flops
     - 288.0 to 340.7 ps
     - 196.9 to 242.7 ps
   * - Macro clock pins
     - 254.9 to 299.4 ps
     - 182.4 to 217.7 ps
   * - Register flops, through the divider
     - 325.4 to 336.9 ps
     - 219.6 to 229.6 ps
   * - Skew across ``core_clk`` flops
     - 58.9 ps
     - 45.8 ps

On extracted parasitics (run route-7, release 1.1, the project's clock
report at SS) the engine flops arrive from 285.1 to 346.4 ps, the shared
flops from 280.0 to 320.3 ps, the macro clock pins from 227.3 to 297.4 ps and
the register flops from 283.5 to 297.7 ps, with 66.3 ps of skew across
``core_clk`` flops. At FF the engine flops arrive from 195.1 to 250.2 ps,
with 61.8 ps of skew. The 344 registers that sample an input or drive an
output through buffers only arrive from 285.5 to 333.8 ps at SS, at most
24.5 ps from the flops' mean of 310.0 ps. Release 1.0 (run route-6) read
287.6 to 341.7 ps for the engine flops and 54.2 ps of skew. Each Liberty view carries the insertion of its
corner as the shortest and the longest clock tree path.

The port budgets below count from the mean arrival of the clock at the
block's registers, not from ``clk``. A neighbour therefore clocks its own
registers on these interfaces one insertion delay after the clock at ``clk``,
within the chip's skew. The modulator must balance against this figure. Its
500 ps on ``mod0_`` and ``mod1_`` assume that its capture registers are
clocked with the block's registers, and clocked at the time of ``clk`` instead
it would lose the whole insertion delay, up to 350 ps of the 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Interface
     - Neighbour
     - Budget
     - Clock
   * - ``tb_req_``, ``tb_``
     - MAC uplink buffer
     - 650 ps
     - ``core_clk``
   * - ``cb_``, ``cw_``
     - LDPC encoder
     - 450 ps
     - ``core_clk``
   * - ``uci_req_``, ``uci_``
     - UCI encoder
     - 450 ps
     - ``core_clk``
   * - ``mod0_``, ``mod1_``
     - Modulator
     - 500 ps
     - ``core_clk``
   * - ``grant_``
     - Grant source
     - 600 ps
     - ``core_clk``
   * - ``s_axi_``, ``s_axi_aresetn``
     - Register master
     - 1.1 ns of 2.5 ns
     - ``reg_clk``
   * - ``reg_clk_phase``
     - Register master
     - 550 ps
     - ``core_clk``
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - Reset and test control
     - 600 ps, 4 ns in shift
     - ``core_clk``
   * - ``scan_en``
     - Test control
     - 4 ns in shift, held low in functional mode
     - ``core_clk``

Each budget is the time left to the neighbour, given as input and output
delay. The constraints assume a ``BUFx4_ASAP7_75t_R`` driver on every input
and a load of 5 fF on every output, 10 fF on ``tb_``.

Register clock phase
--------------------

``reg_clk`` is divided from ``clk`` inside the block and rises on every second
rising edge of ``clk``. ``reg_clk_phase`` is high in the ``clk`` cycle that
ends with one of those edges. Run the register master on ``clk`` and use
``reg_clk_phase`` as its clock enable. The master then samples the block's
AXI4-Lite outputs, and changes its own AXI4-Lite outputs and
``s_axi_aresetn``, only at those edges, so every signal holds for a whole
``reg_clk`` period of 2.5 ns. Follow ``reg_clk_phase`` in every cycle rather
than counting cycles, because the phase can change when both resets are
asserted together. While both resets hold ``reg_clk`` stopped, no edge is
marked, so ``s_axi_aresetn`` may then change at any edge of ``clk``.

Resets
------

Both resets are synchronous and active low, so ``clk`` must run while either
is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Reset
     - Domain
     - Drive it from
     - What it does alone
   * - ``rst_n``
     - ``core_clk``
     - A flop on ``clk``
     - Drops every context and holds the core ports, while ``reg_clk`` and
       the registers go on
   * - ``s_axi_aresetn``
     - ``reg_clk``
     - The register master, at the edges that ``reg_clk_phase`` marks
     - Returns the registers to their reset values, while the core goes on

The resets can be asserted and released in either order or together. While
both are low, ``reg_clk`` stops. Once they rise it starts again, and the
register domain stays in reset for its first two rising edges. At power-up,
assert both resets with ``clk`` running, release them, and start the first
AXI4-Lite transfer no earlier than the third rising edge of ``reg_clk`` after
the later of the two rises. After a core reset, L1 software sends the grants
of the dropped contexts again. What each port does during and after each reset
is given in :doc:`interface`.

Neighbours
----------

Transport blocks and coded UCI are pulled. The block sends a request tagged
with a context, and the neighbour answers with data tagged the same way. A
neighbour must never send data that was not requested, because data for a
context that no engine is running would block the port, and with preemption
reordering the work that is a deadlock. The rules at each port are in
:doc:`interface`. What each neighbour must do is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - What it must do
   * - MAC uplink buffer
     - Answer each request on ``tb_req_`` with the requested words in order,
       tagged with the request's context and with ``tb_last`` on the final
       one. Drop responses that were due when ``rst_n`` was asserted.
   * - LDPC encoder
     - Return one codeword for each code block, in the order of the code
       blocks, with fillers as 0. ``cw_ready`` is high except in core reset,
       so the encoder needs no buffer for back-pressure from the block.
   * - UCI encoder
     - Answer each request with ceil(G/32) words of the selected stream from
       bit 0, with a 0 in every placeholder position.
   * - Modulator
     - Take words tagged by context with ``modN_qm``. A context's words can
       stop for a preemption, other contexts can run to their end on the same
       port, and the context then resumes with its next word. Each port has
       at most one stopped context at a time.
   * - Grant source
     - Send each descriptor as two beats with one context number, keep the
       deadlines of contexts in flight within 2^19 slots, and reuse a context
       number only once ``CONTEXT_DONE`` shows it finished.

Hand-off views
--------------

``make views`` writes the views into ``build/ulbp`` from the final routed
database ``6_final.odb``, and ``make check-views`` holds the timing and
abstract views to that database. Both run in ``make signoff``. Timing through
the SRAM macros rests on their typical-only Liberty, derated by 10%, so
figures on those paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``6_final.gds``
     - Layout with fill and the macros' layouts merged.
   * - ``ulbp.lef``
     - Abstract with the outline, the signal pins of the table above, VDD
       and VSS on M9, and obstructions on every layer that carries wires.
   * - ``ulbp_WC.lib``, ``ulbp_TC.lib``, ``ulbp_BC.lib``
     - Timing model in functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C). Setup and hold of every input, the latest
       and the earliest clock-to-output of every output, the insertion of
       ``clk`` as shortest and longest clock tree path, and ``reg_clk`` as a
       clock generated from ``clk`` with edges 1, 2 and 5.
   * - ``ulbp_WC_early.lib``, ``ulbp_TC_early.lib``, ``ulbp_BC_early.lib``
     - The same model with the earliest clock-to-output alone, for
       ``read_liberty -min`` in OpenSTA, which keeps only the first of two
       arcs between the same pins.
   * - ``ulbp_WC.spef``, ``ulbp_TC.spef``, ``ulbp_BC.spef``
     - Parasitics extracted from the routed layout for each corner. The
       kit has one set of extraction rules, so the three hold the same
       resistance and capacitance.
   * - ``ulbp_func.sdc``, ``ulbp_shift.sdc``
     - Copies of the sign-off constraints of each mode. They source the
       sign-off command's clock arrival script, which the chip needs to read
       them.
   * - ``ulbp_boundary.sdc``
     - Copy of ``constraints/ulbp_boundary.sdc``: ``core_clk`` on ``clk``,
       ``reg_clk`` at the divider's clock gate, ``scan_en`` held low, the
       neighbours' drivers and loads, and the port budgets. ``clk`` has no
       driving cell, so that the chip's clock driver is counted once.
   * - ``ulbp.v``, ``ulbp_physical.v``
     - Netlist without physical-only cells, and netlist with them (fill,
       taps, end caps) and the supply connections.
   * - ``reports/6_final_clocks_WC.rpt``, ``reports/6_final_clocks_BC.rpt``
     - Clock report of ``make clock-report`` on the final database and its
       SPEF, at SS and FF. It gives insertion, skew and hold buffers for each
       group of sinks (codeword macros, banks, context macro and flops of
       each engine, shared flops, register flops).

Each Liberty view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output, which hides hold misses at the chip level. OpenSTA reads the
view's generated ``reg_clk`` without applying it, so a chip timed in
OpenSTA needs ``reg_clk`` of the boundary SDC, or a multicycle of 2 on the
register master's paths. The boundary SDC states in a comment only that its
budgets count from the mean clock arrival at the block's registers. Against
the clock at ``clk``, add the midpoint of the Liberty view's shortest and
longest clock tree path.

``make signoff`` writes and checks the views of the database that it signs
off. The README names the run whose views are the current ones.

Power and IR drop
-----------------

The specification's limit of 3% static drop per rail applies to the block
alone. It is measured with the supply held along the whole of every M9 block
pin, from those pins to the cell rails and macro pins. The chip's grid, from
its bumps to the block's M9 pins, drops as well, and the two drops add at every
cell inside the block. The chip's own allowance for a cell inside ULBP is
therefore shared out between the levels. The block takes at most 3%, so if your
chip allows D% in all, your grid must deliver the supply to the block's M9 pins
within D - 3%.

Sign-off's IR check on the routed database of run route-3 gave a worst drop
of 1.21% on VDD and 1.22% on VSS at the workload's power. The macros' power
in that figure is the specification's estimate, so count on 3% until the
memories have views of their own.

Connect every M9 pin along its length. A chip that joins only some pins, or
joins them at one end, raises the block's own drop above its measured figure.

Scan
----

The block has full scan in 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Hold ``scan_en`` high to shift, at up to 100 MHz on
``clk``, with 4 ns of input and output budget. Every clock gate passes the
clock while ``scan_en`` is high, the divider's gate included, so the whole
block shifts on ``clk``. Capture cycles run with ``scan_en`` low and are timed
by the ``func`` constraints. ``scan_en`` itself is timed in the ``shift``
mode: it can change up to 4 ns after an edge of ``clk`` and reaches every scan
flop and clock gate before the next edge at the 10 ns shift period, so give it
one shift period to settle before a capture edge. ``scan_en`` must be low in
functional operation.

ASAP7's scan flop (``SDFHx1_ASAP7_75t_R``) has only an inverted output, so a
chain stitched from that output inverts the shifted data at every stage, and
the test patterns must allow for it. The chains are stitched by location
during placement. In run place-17 seven chains hold 2,241 flops and one
holds 2,240, 17,927 in all (the placement log). The order of the flops
changes with every placement until the layout is frozen.

Known misses
------------

Release 1.1 (commit a5e4140, run route-7) is not signed off. What the chip
team should know of its misses, from that run's sign-off:

- Setup at SS misses by up to 185.9 ps on 8 register paths inside engine
  0's bank reader (0.51 ns in all), and hold at FF by 4.0 ps on two scan
  paths into engine 0's multiplexer, in both modes. Every other endpoint
  meets, so no port path misses at SS, TT or FF against the budgets below.
- Signal slew exceeds 320 ps at 24 pins at SS (up to 457.7 ps) and at 1 pin
  at TT (333.7 ps), all inside engine 0's bank reader.
- The routed layout has 41 metal spacing violations on M6 and M7 between
  the wide clock branch wires of the engines and signal wires 32 nm away,
  where the LEF asks 72 nm. The connectivity check finds no short.
- The block holds 159,122 logic cells against 150,000, on the outline of
  367.20 x 183.60 um.

Release 1.0 (commit 4171909, run route-6) had setup -12.4 ps on one reader
path, hold met, 13 slew pins up to 359.2 ps and one capacitance miss, 9
routing violations with 5 shorts in engine 0, and 158,024 logic cells on the
366.66 x 183.33 um outline.
