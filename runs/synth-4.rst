Synthesis 4: element names for the flops of unpacked arrays
===========================================================

The RTL of commit 79b7013 was synthesized with the flow at ``LANES`` = 32,
and the names of its flops were checked::

   make synth NUM_CORES=3    (6 minutes, run twice)
   make check-names

Sign-off's rtl check on run route-3 left 1,685 RTL registers and 1,665
netlist registers without a partner, for example
``u_engine0.u_select.queue_address[0][5]`` in the RTL and
``u_engine0.u_reader.out_count[10]`` in the netlist. Synthesis reads the RTL
without implicit memories, so an unpacked array such as
``logic [6:0] out_count [2]`` stays a register. The frontend elaborates it
into one 14-bit vector, however, and synthesis names each flop after the
wire at its output, so the flops were named by the bit of that vector.

The frontend lays the vector out as a packed array of the same ranges would
be: the element of the leftmost declared index takes the top bits, and a
second dimension follows row by row. Its own driver cells show this. In the
canonicalized design of main's synthesis (commit ac73072),
``$driver$out_count[0]`` drives ``out_count [13:7]`` and
``$driver$waiting_deadline[0]`` drives ``waiting_deadline [639:620]``. A small
design with the ranges ``[2]``, ``[3:1]``, ``[1:3]`` and ``[2][3]``, one-bit
elements and an output port gave the same layout (``$driver$b[3]`` on
``b [11:8]``, ``$driver$e[0][0]`` on ``e [11:10]``), and after synthesis the
flops of its element 0, written when the select bit is low, were the four top
bits with an active-low enable.

The canonicalize step of synthesis now sources ``flow/array_names.tcl`` right
after the frontend. For every element of an unpacked array that a flop
drives, it moves the drivers onto a new wire named after the element
(``out_count[0]``) and drives the array's slice from that wire. No cell
changes. The flop naming before ``dfflibmap`` then gives
``out_count[0][3]$_DFFE_PP_``, and a one-bit element keeps the element's name
(``row_segment[5]``). The array's own wire is removed by the step's
``opt_clean``, except where it is a port, as in ``ulbp_regs``. The arrays and
their ranges come from the frontend's syntax tree (``flow/unpacked_arrays.py``
runs the frontend with the flow's settings), and an array counts as a
register when a flop of the elaborated design drives it.

``make check-names`` lists the same arrays and reads the netlist and the
canonicalized design. It fails on a flop of such an array that is named by
flat bit or with an index outside the declared ranges, on an array with no
flop named by element, and on a frontend driver of an element that drives
another element's wire. The last test is needed because a one-bit element
has the same name form in either order (14 of the 42 arrays).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - main (ac73072)
     - synth-4
   * - Unpacked-array registers, bits
     - 42, 2,592
     - 42, 2,592
   * - Their flops named by element
     - 52, the one-bit arrays' flat names, which have that form in reverse
       order
     - 2,584
   * - Their flops named by flat bit
     - 2,532
     - 0
   * - Element drivers on their own element's wire
     - 0 of 184
     - 184 of 184
   * - ``make check-names``
     - FAIL, 42 of 42 arrays
     - PASS
   * - Cells, flops
     - 175,663, 17,927
     - 175,663, 17,927
   * - Synthesis time (canonicalize, then synthesis)
     - 0:06, 6:09
     - 0:12, 6:00 and 0:10, 5:30

Both synthesis runs, the second on the committed scripts, gave the same
netlist. The synthesis report is identical to main's, line for line, so every
module has the same cells by type. The netlists of main and synth-4 differ
only in the names and order of the renamed flops. With each old flop name
mapped to its element's name, all 100 modules give the same structure under
an iterated hash of cells and their connections, and the same comparison
with the two elements of one ``out_count`` swapped differs in that module.
That comparison was a one-off script and is not part of the project.

The check was also run on bad inputs: one flop renamed back to
``out_count[3]`` fails that array, and a canonicalized design with
``$driver$row_segment[5]`` moved onto ``row_segment[2]`` fails the driver
test of ``row_segment``.

Not run: placement, routing and sign-off. Whether sign-off's rtl check now
pairs these registers is unchecked, because it judges the routed netlist.
The names of the renamed flops after scan insertion and the later stages
were not looked at. The arrays hold 2,592 bits and 2,584 flops, while the
rtl check counted 1,685 unpaired RTL registers and 1,665 unpaired netlist
registers, so it did not count every flop of these arrays as unpaired; how
it counts was not examined.
