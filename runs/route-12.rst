Route 12: the flattened netlist on its own outline
==================================================

This run takes the flattened synthesis of run synth-7 through the flow on
the outline that it needs, 659 rows (commit 76ce0d4), with the flattened
names kept as synthesis writes them (commit 18d8d43)::

   cd /var/cache/ulbp-work/rel7/ulbp                  # flow files of commit 18d8d43
   make global-route NUM_CORES=12
   make route NUM_CORES=12

Synthesis gave the same netlist as route-11, byte for byte (147,097 cells
without buffers, 17,885 flops). ``make ci CI_CORES=2`` on a fresh clone of
commit 18d8d43 with an empty HOME passed in 27.4 minutes, beside this run,
with the floorplan check at 53.0% starting utilization and the names check
at 2,584 flops named by element.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Route-10 (674 rows, every module kept)
     - Route-12 (659 rows, flattened)
   * - Die
     - 368.28 x 184.14 um
     - 360.18 x 180.09 um
   * - Engine fences, cells over rows
     - 55.0% and 43.4%
     - 54.9% and 43.1%
   * - Placement, setup at SS, ideal clocks
     - met
     - -36.8 ps (TNS -64.5 ps, bank reader ``column`` to ``held_data``)
   * - Clock-tree stage after repair, SS
     - setup +12.9 ps, hold +9.8 ps
     - setup +0.4 ps, hold +9.8 ps
   * - Global route, M2 use
     - no overflow
     - no overflow, 48.5%
   * - Setup at SS before and after repair
     - +9.9 ps, +12.1 ps
     - -100.9 ps, +2.7 ps
   * - Hold after the repair's 794 buffers
     - +2.3 ps
     - -4.4 ps

The placed picture of this run is ``doc/images/ulbp_placed.png``.

Placement meets the placed-setup target of 62.5 ps (5% of the period) with
26 ps to spare, but the slack after the clock-tree and global-route repairs
is thinner than route-10's. The worst paths stay in the bank readers, from
``qm`` and ``column`` to ``held_data``, where flattening let synthesis merge
the engine's Qm decoding into the reader. One stray clock sink,
``codeword_valid``, stays 41.5 um from its leaf (route-9's clock pin slew
miss was at 76 um).

Detailed routing took 47 minutes (26.2 GB at its peak) and left 0
violations, against 32 in route-10 and 27 in route-11.

What was not run
----------------

Extraction, the ECO, the swap stage, the final stage, the views and sign-off
have not run on this netlist. The count is 147,097 cells without buffers in the
flow's own synthesis report; sign-off's size check has not counted it.
