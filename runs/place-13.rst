Placement 13: 32 lanes with the multiplexer's timing repair
===========================================================

The RTL of commit 944b331 (``LANES`` = 32, the unit reductions of
:doc:`synth-2` and the multiplexer's stage-ahead registers) went through
synthesis, floorplan, power grid, scan stitching and placement with the
flow of that commit::

   make place NUM_CORES=6

Synthesis took about 10 minutes and the rest about 20. The outline follows
from the netlist at 53% starting utilization::

   Synthesized cells 22185 um2, macros 14509 um2
   Core 373.68 x 185.76 um, starting utilization 52.9%
   Design area 37621 um^2 54% utilization.
   wns max 0.00
   tns max 0.00

Setup at SS with ideal clocks now meets. The worst path is +9.0 ps, from
the bank reader's ``column`` register of engine 0 into the address of bank
4, and the nearest port path is ``mod0_ready`` into engine 0's committed
state at +21.7 ps. The worst hold path is +12.1 ps, from ``scan_in[3]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`place-11` (64 lanes)
     - synth-2 placement (32 lanes)
     - place-13 (32 lanes)
   * - Cells without buffers and ties, synthesized
     - 244,263
     - 171,544
     - 171,095
   * - Core (um)
     - 417.42 x 207.63
     - 373.68 x 185.76
     - 373.68 x 185.76
   * - WNS, TNS at SS, ideal clocks
     - -339.9 ps, -94.7 ns
     - -169.0 ps, -14.7 ns
     - +9.0 ps, 0
   * - Cell area after placement (um2)
     - 48,494
     - 37,898
     - 37,621

The multiplexers' pattern-generator paths that failed at -151.8 ps in the
placement of :doc:`synth-2` meet here, because the levels' lanes, symbol
modes and deposit counts are registered a stage ahead. The core is still
22 um wider than the 351.7 um that the clock reaches within 350 ps
(:doc:`trunk-1`), and the design is 171,095 cells without buffers and ties
against the 150,000 that sign-off allows.

The placed picture is ``doc/images/ulbp_placed.png`` (``make picture``).
The flow checks pass on this placement (``make check-flow
check-floorplan``)::

   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed
   Die 375.84 x 187.92 um, starting utilization 52.9%, placed 54.2%
   Scan chains [2439, 2439, 2439, 2439, 2439, 2439, 2439, 2438], each inverting at every flop
   Floorplan check: all passed
