Route 11: the flattened netlist on the 674-row outline
======================================================

This run took the flattened synthesis of run synth-7 (commit 94fecda, 147,097
cells without buffers) through the flow on the outline of route-10, to see
whether it places, routes and closes timing::

   cd /var/cache/ulbp-work/rel6/ulbp                  # flow files of commit 94fecda
   make views NUM_CORES=12

Its floorplan renamed every flattened name to its path (``u_engine0/u_select\/base``
to ``u_engine0/u_select/base``), which was the state of ``flow/floorplan.tcl``
at that commit.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Route-10 (every module kept)
     - Route-11 (flattened)
   * - Placement, setup at SS, ideal clocks
     - met
     - -106.2 ps (TNS -381 ps, bank reader ``held_data`` from ``qm``)
   * - Clock-tree stage after repair, SS
     - setup +12.9 ps, hold +9.8 ps
     - setup +2.8 ps, hold +10.0 ps
   * - Global route before and after repair
     - +9.9 ps, +12.1 ps, no overflow
     - -117.1 ps, +11.4 ps, no overflow
   * - Detailed routing
     - 32 violations
     - 27 violations, 49 minutes, 26.1 GB peak
   * - Flow extraction before the ECO
     - setup -150.9 ps
     - setup -156.1 ps, hold -33.1 ps
   * - After the ECO's routing (0 violations)
     - setup -15.2 ps, hold +5.6 ps
     - setup -70.4 ps, hold -15.0 ps at FF
   * - After the swap stage
     - setup +13.7 ps (3 cells)
     - setup +11.9 ps (208 cells), hold -15.0 ps at FF

The hold misses after the swap are scan shift hops with no cell between the
flops, for example from ``u_engine0/u_uci_mux/stage9_counts[3]`` to the
scan input of ``u_engine0/u_uci_mux/u_first/distance[5]``, whose clocks
differ by 49 ps at FF.

Two faults of the run
---------------------

A name that the floorplan renamed to a path looks like a hierarchical name
to OpenROAD, whose database keeps the module instances of the netlist. The
path ``u_segmenter/payload[0]`` names no module instance once the segmenter
is flattened, so reading the routed SPEF back failed on such names::

   [WARNING STA-1650] ulbp_WC.spef line 1257732, net u_segmenter/payload\[0\]$_DFFE_PP_ not found.

``report_parasitic_annotation`` on the final database counted 1,207
unannotated and 34,903 partly annotated drivers (route-10: 4 and 0). The
ECO stage reads the routed SPEF the same way, so its repair worked on
incomplete parasitics, which explains at least part of the setup and hold
that it left. With the engines kept as modules, every engine cell is named
under ``u_engine0/`` or ``u_engine1/`` without a rename, so commit 18d8d43
removes it. The fences held the same cells (65,853 and 65,478).

The outline of 674 rows starts the flattened netlist at 50.7%, and
``make ci``'s floorplan check failed on it (target 53% within 1.5 points).
Commit 76ce0d4 makes the outline follow the netlist: 659 rows, die
360.18 x 180.09 um (specification, section RTL freeze). That floorplan
placed at -36.8 ps and ended the clock-tree stage at setup +0.4 ps and
hold +9.8 ps, still with the renamed names.

What was not run
----------------

No sign-off: the outline fails the project's floorplan check, the hold
misses at FF stand, and the parasitics of the final views are incomplete.
The next run (route-12) takes the 659-row outline with the names kept.
