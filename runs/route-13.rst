Route 13: the mended RTL on the frozen outline
==============================================

This run takes the mended RTL of commit ffc31c0 through the flow on the
outline fixed at RTL freeze (674 rows, die 368.28 x 184.14 um). The RTL
carries the mends of the preempt start at a victim's end, the code-block
requests before the multiplexer's load, short code blocks, the
URLLC grant beside a free engine, the Ncb > N check and the register clock
phase (specification, section RTL freeze). Shift mode now times ``scan_en``::

   cd /var/cache/ulbp-work/rel8                       # clone of commit ffc31c0
   make views NUM_CORES=12                            # stopped in the ECO stage's routing

Sign-off follows once the run reaches the views, which it did not.

Trial on the previous RTL
-------------------------

A trial took the RTL of commit 0d6360e (before the mends) through global
route on the frozen outline, with ``NUM_CORES=8``, to see the flattened
netlist there with intact parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Trial (commit 0d6360e)
     - Route-13 (commit ffc31c0)
   * - Cells without buffers and ties
     - 147,075 (netlist count)
     - 149,534 (sign-off size check)
   * - Starting utilization
     - 50.7%
     - 51.1%
   * - Placement, setup at SS, ideal clocks
     - -106.2 ps (engine 1, ``qm[0]`` to ``held_data[3]``)
     - -224.9 ps (engine 1, ``qm[2]`` to ``held_data[3]``)
   * - Clock-tree stage, setup before and after repair, hold
     - -1.6 ps, +2.8 ps, +23.0 ps
     - -8.8 ps, +1.4 ps, +19.9 ps
   * - Global route
     - no overflow (M2 46.1%)
     - no overflow (M2 47.1%) after 99 extra iterations, with the double-spacing rule taken off engine 0's clock root net
   * - Setup at SS before and after repair
     - -117.1 ps, +11.4 ps
     - -52.9 ps, +10.0 ps in the repair, -155.2 ps once the repaired nets were routed again
   * - Hold after the repair
     - -12.1 ps (715 buffers, ``cw_data`` to ``codeword_data``)
     - -124.0 ps before (engine 0 bank 6 ``addr_in[4]``), -14.5 ps after 316 buffers

Placement leaves only a few paths from engine 1's ``qm`` register into its
bank reader's ``held_data`` beyond the placed-setup target of 62.5 ps. Each
stage of the path drives a long wire from a small gate (12 to 14 fF on x1
cells): engine 1's fence runs from x = 35 um to the east edge, so the reader
logic is spread over a wider area than engine 0's. The clock-tree stage's
repair sizes those gates and closes the paths in both runs.

The floorplan check passed on the trial's placed database and failed on a
copy whose die was shrunk by 2.16 x 1.08 um ("die is 366.12 x 183.06 um, not
the frozen 368.28 x 184.14 um").

Global routing of route-13 needed 99 extra iterations where the trial needed
6, and removed the last overflow only after the router took the double
spacing off ``clock_engine0_out``, the net from engine 0's clock root to its
macros' feed buffers (GRT-0273). The clock report of the global-route
database (``make clock-report CLOCK_STAGE=5_1_grt``) then reads one bank
clock of engine 0 at 434.4 ps at SS, against 297.7 ps at most for the banks
after the clock-tree stage. The bank's feed net runs about 110 um east in
M6 and M7 with many short jogs. That late bank clock gave the hold miss of
-124 ps at the bank's address pins, and the hold buffers that repair put on
those pins gave the setup miss of -155.2 ps on the same pins once their
nets were routed again:

.. code-block:: text

   Clock report at WC on 5_1_grt.odb with global_routing parasitics
   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_banks               8     434.4     224.1     267.8     542     39.51
   engine0_flops            7611     316.8     280.0     302.2     378     27.56

   Clock report at WC on 4_cts.odb with placement parasitics
   engine0_banks               8     297.7     250.0     273.3       0      0.00
   engine0_flops            7611     333.2     304.0     324.7     268     19.54

Detailed routing started from that database, so that the ECO stage repairs
on extracted parasitics. A new run from the clock-tree stage did not fit in
the time left.

Detailed routing and extraction
-------------------------------

Detailed routing took 98 minutes (26.2 GB at its peak), against 47 in
route-12, and stopped after its eighth pass with 202 violations left
(90 end-of-line keep-out, 55 shorts, 23 end-of-line spacing, 22 metal
spacing, 12 cut spacing; 111 on M2, 48 on M3, 31 on M4). 173 of them lie
in one 20 x 10 um window at x = 220 to 240 um, y = 170 to 180 um, by the
west side of engine 0's bank stack at the north edge.

The ECO stage's extraction of that routing read setup -305.5 ps and hold
-7.9 ps at SS with ``scan_en`` released (TNS -3.60 ns, 59 endpoints). With
``scan_en`` held low the report of the same parasitics
(``flow/report_timing.tcl``) reads setup -305.5 ps and hold +12.8 ps. The
extracted clock of bank 6 arrives at 329.9 ps, not the 434.4 ps of the
global-route estimate, so the six hold buffers that global-route repair put
on each of its address and enable pins are not needed, and their last two
drive 19 to 25 fF each:

.. code-block:: text

   Endpoint                                         Required  Actual   Slack
   u_engine0/u_bank6/u_macro/addr_in[3]               1525.1  1830.7  -305.5
   u_engine0/u_bank6/u_macro/ce_in                    1525.1  1776.7  -251.6
   u_engine0/u_bank6/u_macro/we_in                    1525.1  1761.5  -236.4
   u_engine0/u_reader/held_data[28]$_DFFE_PP_/D       1529.0  1677.7  -148.8
   u_engine1/u_reader/held_data[21]$_DFFE_PP_/D       1504.8  1593.5   -88.7

The ECO's repair, on its estimate, resized 110 cells and inserted 17
buffers for setup, leaving one endpoint (engine 0's ``held_data[34]``)
short of its 10 ps margin, and inserted 202 hold buffers.

The ECO stage then took the wires off 2,883 of the 3,229 nets that its edits
touched and routed them again. Its detailed routing started from 20,123
violations and was still running when this record was written, so the
slack and the violations after the ECO are not known.

What was not run
----------------

The ECO stage's routing did not finish in the session, and the swap stage,
the final stage, the views, the project's scripts on the final database and
sign-off have not run on route-13. The 202 violations and the setup miss on
bank 6's pins are the next run's work: hold at the macro pins must be
repaired on extracted clocks rather than on the global-route estimate, and
the window by engine 0's bank stack needs room before detailed routing.
