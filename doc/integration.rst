Integration
===========

ULBP is delivered as one hardened block with a single clock pin at its
south-west corner, two synchronous resets and interfaces on all four sides
(see :doc:`floorplan` for the pin sides). Place it with that corner towards
the modem's clock source, the west side towards the MAC's uplink buffer, the
north side towards the LDPC and UCI encoders, the east side towards the
modulator and the south side towards the grant source, the register master
and the scan ports. The chip routes no signal over the block, because the
block uses M1 to M7 for its signals and M8 and M9 for its grid.

Clock
-----

Drive ``clk`` at 800 MHz in functional operation and at 100 MHz in scan
shift. Inside the block the clock reaches every flop and every macro clock pin
within 350 ps of the pin at SS, and the register domain within 420 ps through
the divider. The stage delays measured on the floorplan (run trunk-1) meet
this on a 2:1 core of at most 351.7 um wide (see :doc:`floorplan`). The
routed insertion at SS and FF of the current design is not yet measured.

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
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - Reset and test control
     - 600 ps, 4 ns in shift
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
asserted together.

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

The views are written from the routed database, so that the insertion they
carry is that of the routed tree. Each Liberty view is written in a session
that loads only its own corner, because with several corners loaded the fast
view takes the slow corner's clock-to-output, which hides hold misses at the
chip level. Timing through the SRAM macros rests on their typical-only
Liberty, derated by 10%, so figures on those paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed layout with the macros' layouts merged.
   * - LEF abstract
     - Outline, signal pins (M4 on the east and west sides, M5 on the north
       and south), VDD and VSS pins on M9, and obstructions on M1 to M9. The
       clock pin's insertion to the registers, the shortest and the longest
       at SS and FF, goes with it in the Liberty view and the clock report.
   * - Liberty
     - Timing model of every port, one file for each corner (SS at 0.63 V,
       100 C and FF at 0.77 V).
   * - Netlist
     - The final Verilog netlist, scan chains included.
   * - SPEF
     - Parasitics extracted from the routed layout. The kit has one set of
       extraction rules.
   * - SDC
     - One file for each mode. ``func`` has ``core_clk`` at 1.25 ns on
       ``clk`` and ``reg_clk`` at 2.5 ns, generated at the divider's clock
       gate. ``shift`` has ``scan_clk`` at 10 ns on ``clk``. Both have 30 ps
       of setup and 8 ps of hold uncertainty, 5% OCV and the port budgets
       above.
   * - Clock report
     - Skew, insertion and hold-buffer area for each macro group (codeword
       macros, banks and context macro of each engine).

The figures that these views carry are not yet measured.

Power and IR drop
-----------------

The specification's limit of 3% static drop per rail applies to the block
alone. It is measured with the supply held along the whole of every M9 block
pin, from those pins to the cell rails and macro pins. The chip's grid, from
its bumps to the block's M9 pins, drops as well, and the two drops add at every
cell inside the block. The chip's own allowance for a cell inside ULBP is
therefore shared out between the levels. The block takes at most 3%, so if your
chip allows D% in all, your grid must deliver the supply to the block's M9 pins
within D - 3%. Once the block's drop is measured (it is not yet), you can count
on that figure instead, as long as the block's layout stays frozen.

Connect every M9 pin along its length. A chip that joins only some pins, or
joins them at one end, raises the block's own drop above its measured figure.

Scan
----

The block has full scan in 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Hold ``scan_en`` high to shift, at up to 100 MHz on
``clk``, with 4 ns of input and output budget. Every clock gate passes the
clock while ``scan_en`` is high, the divider's gate included, so the whole
block shifts on ``clk``. Capture cycles run with ``scan_en`` low and are timed
by the ``func`` constraints. ``scan_en`` must be low in functional operation.

ASAP7's scan flop (``SDFHx1_ASAP7_75t_R``) has only an inverted output, so a
chain stitched from that output inverts the shifted data at every stage, and
the test patterns must allow for it. The chains are stitched by location, and
their lengths and order are not yet measured.
