Synth 9: constants and unused ports carried across the engine boundary
=======================================================================

Route-15 failed sign-off's size check with 150,241 cells without buffers and
ties against a bar of 150,000. Its synthesis (RTL of commit 225158a) read
150,263 by the netlist count below, 707 more than route-14's, all from the
RTL mends of that commit. The flow keeps each engine as a module of its own
so that the floorplan can fence it by name (:doc:`synth-7`), and Yosys
optimizes a kept module with its ports free. A constant or a repeated bit
that the top drives into an engine therefore stayed logic inside it.

This run sets the flow's ``SYNTH_OPT_HIER`` (commit 9e5b3fe), which runs
Yosys's ``opt_hier`` inside each optimization loop of synthesis. It
propagates constant and tied-together inputs into a module that is
instantiated once, constant outputs out of it, and drops outputs that the
parent never reads. Every module of this design is elaborated once for each
instance, so this is sound for all of them. The RTL is unchanged.
Synthesis ran with ``make synth NUM_CORES=4`` in a scratch clone (13
minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Route-15 (225158a)
     - This run (225158a, 9e5b3fe)
     - Change
   * - Cells without buffers and ties (netlist count)
     - 150,263
     - 149,774
     - -489
   * - Sign-off's ``logic_cells``
     - 150,241
     - 149,752
     - -489
   * - Engine 0, without buffers and ties
     - 67,183
     - 66,751
     - -432
   * - Engine 1, without buffers and ties
     - 67,061
     - 67,004
     - -57
   * - Top level outside the engines
     - 15,516
     - 15,516
     - 0
   * - Flops
     - 18,043
     - 18,043
     - 0

Sign-off's figure comes from ``signoff run signoff/ulbp.toml --only size``
on this netlist, which passed: ``1.4975e+05 cells (at most 1.5e+05), buffers
and ties aside``. The route-15 figure is from its full sign-off run.

All of the change is inside the engines. The top drives each engine's
``record_write_data`` and ``start_descriptor`` ports from the same 256-bit
bus, which Yosys could not see with the engine's ports free. With the
setting it joins the two inside each engine, which then reads 222 of the
256 bits of ``record_write_data`` only through ``start_descriptor``. Where
the cells went inside each engine was not traced. ABC's mapping of a unit
moves by up to about 130 cells for small changes (:doc:`synth-8`), which may
explain part of the gap between engine 0 (-432) and engine 1 (-57).

No flop was removed or merged, so the registers pair with the RTL's as
before, and ``make check-names`` passed on the netlist (2,584 flops named by
element, 184 of 184 element drivers right). The UCI port keeps its 82 flops
and 447 cells.

Sign-off's equivalence checks were run on route-16's power-grid database
(``3_pdn.odb``, this netlist before scan insertion) with ``signoff run
signoff/ulbp.toml --only rtl,equiv`` in a scratch clone whose ``files.odb``
named that database. Both passed. The rtl check took 3,644 s and proved 338
of 338 outputs and 2,270 of 2,270 macro inputs equal to the RTL, and 155 of
56,878 compare points rest on 64 random runs of 20,000 cycles, as in
route-15's sign-off (155 of 56,914).

The margin of 248 cells under the bar is small. Synthesis of the same RTL
with the same settings repeats exactly, but any later RTL change must be
counted again before layout.

Not measured here: timing, placement and the checks on the layout. The
netlist is laid out in :doc:`route-16`.
