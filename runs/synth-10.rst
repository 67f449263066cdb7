Synth 10: the RTL mends of commit 9418880 under the size bar
=============================================================

Commit 9418880 mends two faults of the RTL that bench cases of commit
a008fb3 show (document Verification, bench cases). The engine now holds the
code-block progress of a resumed context that is displaced again before its
multiplexer is loaded, and the scheduler lets a free engine keep a URLLC
grant from preempting only while no other context waits. Both add logic, and
the netlist of :doc:`synth-9` was 248 cells under sign-off's bar, so the
size was measured again before layout.

Synthesis ran with ``make synth NUM_CORES=8`` on commit 9418880, with the
flow settings of synth-9 (12 minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off's size figures
     - Synth-9 (225158a)
     - This run (9418880)
     - Change
   * - ``logic_cells`` (without buffers and ties)
     - 149,752
     - 149,659
     - -93
   * - ``registers``
     - 18,043
     - 18,057
     - +14

Both figures come from ``signoff run signoff/ulbp.toml --only size`` on
this netlist, which passed: ``1.4966e+05 cells (at most 1.5e+05), buffers
and ties aside``. The mends add one flop to each engine and a handful of
gates, and the count fell by 93. ABC's mapping of a unit moves by about 130
cells for small changes (:doc:`synth-8`), which covers this. Where the other
12 flops came from was not traced. ``make check-names`` passed on the
netlist (2,584 flops named by element, 184 of 184 element drivers right).

The margin under the bar is now 341 cells. Synthesis repeats exactly for the
same sources, but any later RTL change must be counted again.

Not run here: sign-off's rtl and equivalence checks, and everything on the
layout. The netlist is laid out in :doc:`route-17`.
