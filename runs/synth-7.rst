Synth 7: units flattened inside each engine and at the top level
===================================================================

The flow synthesized every RTL module as a module of its own, so each unit
was mapped with its inputs free. Constant fields that a unit receives, the
registers that two units each hold with the same value and the terms that
two units compute alike all stayed in the netlist. Run synth-6 found only
about 2,000 cells at the register level against a miss of about 9,500
(159,506 cells without buffers in the synthesis of commit cfe69e6).

This run measured the flow's own synthesis of the same RTL under its other
mapping and hierarchy settings, each in a scratch clone with
``make synth unit-table NUM_CORES=2`` and the setting on the command line
or in ``flow/config.mk``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Setting
     - Cells without buffers
     - Flops
     - Against 150,000
   * - Every module kept (commit cfe69e6, route-10)
     - 159,506
     - 17,901
     - 9,506 over
   * - ABC area script (``ABC_AREA=1``)
     - 174,549
     - 17,901
     - 24,549 over
   * - ABC target period 2,500 ps instead of 1,250 ps
     - 159,506
     - 17,901
     - 9,506 over
   * - Modules under 3,000 gate equivalents flattened
     - 155,014
     - 17,895
     - 5,014 over
   * - Modules under 20,000 gate equivalents flattened
     - 149,550
     - 17,893
     - 450 under
   * - Everything flattened
     - 144,946
     - 17,874
     - 5,054 under
   * - Flattened inside each engine and at the top level, with the engines,
       reset stages, clock gates, divider, UCI port and SRAM wrappers kept
       (commit of this run)
     - 147,097
     - 17,885
     - 2,903 under

The area script maps with one structural pass and sizes afterwards, and it
gives 15,000 more cells than the timing-driven script. The target period
gave the same count to the cell. Flattening is what removes cells. In each
engine the multiplexer and the core lose about 6,000 cells together (from
71,850 to about 65,650). The deposit networks and pattern generators see
their fixed stream and width inputs, and the engine's fetch and bit
selection share terms with the multiplexer.

Flattening everything merges registers that the design keeps apart on
purpose. The seven reset stages became one flop, so each unit's reset tree
would no longer start beside the unit, and five bits of ``uci_req_offset``
became ties, since the engines only fetch at offsets whose low five bits
are 0. A flat netlist also names an engine's gates ``_123_``, which the
floorplan cannot fence by engine. The setting chosen therefore keeps the
engines, reset stages, clock gates, the divider, the UCI port and the SRAM
wrappers as modules (``flow/canonicalize.tcl``), at a cost of 2,151 cells
against the fully flat netlist.

A name from a flattened unit is one escaped identifier in the netlist
(``\u_select/direct_base[3]`` inside ``u_engine0``), which OpenROAD reads
as ``u_engine0/u_select\/direct_base[3]``. Since the engines stay modules,
every engine cell is still named under ``u_engine0/`` or ``u_engine1/``, so
the fences, the clock-tree script and the reports find the cells as before.
(Commit 94fecda also renamed such names to their paths in the floorplan,
which broke the reading of the routed parasitics in :doc:`route-11`; commit
18d8d43 removes the rename.) ``make check-names``
reads the unit's path from such a name; it passed on this netlist (2,584
flops named by element, 184 of 184 element drivers right, 42 arrays) and
failed on a copy in which one flop of ``u_reader.out_count`` was named by
its flat bit.

Of the 16 flops that the engines lose, 12 are constant or equal to another
register (``starting``, ``direct_base[14]``, bit 5 of six deposit shifts),
and two in each bank reader merge with an equal register under the other
name (``held_skip[0]`` with ``held_shift[0]``, ``spill_count[0]`` with
``spill_shift[0]``).

The per-unit table now comes from a synthesis of its own that keeps every
module (``make unit-table``), since the flow's netlist no longer has the
units.

Not measured here: timing. The placement and routing of this netlist are
in :doc:`route-11` and :doc:`route-12`.
