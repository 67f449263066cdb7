Route 1: routing, final views and the whole sign-off run
========================================================

The database of :doc:`cts-4` (commit 00df278's flow, commit 1ea84ca's RTL)
went on through global routing and repair, detailed routing, the timing
ECO stage, fill and the final views, and then ``make signoff``.

Global route
------------

``flow/global_route.tcl`` (8 threads, 61 minutes: pin access 11, routing
5, repair 45) routed without overflow::

   M2             1959175       1004570           51.28%             0 /  0 /  0
   M3             2636660       1067601           40.49%             0 /  0 /  0
   M4             2285213        883456           38.66%             0 /  0 /  0
   M5             2382753        270973           11.37%             0 /  0 /  0
   M6             1911718        426920           22.33%             0 /  0 /  0
   M7             1939311         38607            1.99%             0 /  0 /  0
   Total         13114830       3692127           28.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2640674 um

On global-route parasitics, both corners in one session with scan_en
released, setup fell from +2.47 ps to -87.8 ps (279 endpoints) and hold
from +9.75 ps to -29.5 ps (1,305 endpoints). Repair closed both::

   [INFO RSZ-0051] Resized 69 instances: 9 up, 0 up match, 0 down, 60 VT
   [INFO RSZ-0040] Inserted 41 buffers.
   [INFO RSZ-0032] Inserted 1824 hold buffers.
   After repair
   Design area 49348 um^2 55% utilization.
   worst slack max 0.12
   worst slack min 8.50
   tns max 0.00

Hold repair took about 35 minutes of the 45.

Detailed route
--------------

``flow/detail_route.tcl`` ran with 12 threads (``make route NUM_CORES=12``)
for 1 hour 32 minutes, 1 hour 23 minutes of it in the router's passes, with
a peak of 35.4 GB. ``-droute_end_iter 8`` let passes 0 to 8 run, which is
nine passes, not the eight that the script's comment says. Violations after
each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 75,475
     - 15,143
     - 12,036
     - 535
     - 55
     - 14
     - 14
     - 8
     - 8
   * - Minutes
     - 27
     - 26
     - 19
     - 8
     - 1.3
     - 0.3
     - 0.2
     - 1.2
     - 0.1

::

   Total wire length = 2163655 um.
   Total number of vias = 3195032.
   Detailed route left 8 violations

The eight that remain are all the same: M4 spacing between the obstruction
of an interleave bank macro and the wire to its ``bank_read_data`` pin of
lowest index (``u_engine0/u_bank1/u_macro`` and seven more banks, at
y = 190.32 um for engine 0 and 22.70 um for engine 1). The router met every
other rule.

Timing after extraction
-----------------------

The ECO stage's first session (``ECO_STEP=measure``) extracted the routed
database with the platform's rules and timed it at SS and FF in one session
(functional mode, scan_en low)::

   Routed, functional
   worst slack max -177.76
   tns max -8275.69
   worst slack min -18.41
   tns min -2096.11

A session at SS alone on the same parasitics gave the same setup WNS. The
worst path runs from ``u_engine1/seg_req_valid`` to ``u_segmenter/tbs[18]``:
the launching engine flop is clocked at 507.4 ps and the capturing segmenter
flop at 335.3 ps, so 172 ps of the period go to skew, against 460.2 ps for
the latest engine flop that the clock-tree stage estimated (:doc:`cts-4`).
Of the 300 worst endpoints, 141 start at the port ``grant_last`` and 48 at
``tb_valid``, whose budgets count from the mean clock arrival, and most of
the rest start in engine 0's UCI multiplexer (51), at engine 0's
``load_state`` (24) and at engine 1's ``seg_req_valid`` (20). The same session
found 428 slew violations, among them the inputs of the macro clock buffers
of engine 0 (406 ps against 320 ps).

These misses come from clock arrivals that the clock-tree stage estimated
too early, not from a few last paths, so the ECO stage, which was built for
the last violations, was stopped here and the final views were taken from
the routed database (``ECO=1`` is off by default). The ECO stage has been run
to its end only on the kit's ``gcd`` example.

Later trials on these databases
-------------------------------

These ran after the run above, with the scripts of later commits, and
changed none of its results.

*ECO repair.* The ECO stage's repair session (``ECO_STEP=repair`` of
commit 9846748, 3 threads) on ``5_route.odb`` with ``5_route.spef``, in a
folder of its own, repaired slew first (114 buffers on 117 nets), then
setup (56 cells resized, 16 buffers, 4 pin swaps; WNS from -177.8 ps to
+0.10 ps on the extracted wires, with placement estimates on the changed
nets) and hold (614 buffers, to +5.0 ps). It changed, added or moved 2,193
cells and touched 3,854 of 283,378 nets. The edits were not applied, since
that session's detailed routing needs the memory that the sign-off run was
using. An earlier trial without the slew repair reached the same setup
result with 58 resized cells, 17 buffers and 4 pin swaps.

*Wire correlation.* ``flow/sample_wires.tcl`` sampled the same nets on
``5_1_grt.odb`` (global-route estimate) and on ``5_route.odb`` with
``5_route.spef``; ``flow/compare_wires.py`` gave::

   platform layer values (global-route estimate of this run)
   estimated wire delay 2 to 5 ps: 57 nets, median extracted/estimated 1.11
   estimated wire delay 5 to 10 ps: 31 nets, median extracted/estimated 1.18
   estimated wire delay 10 to 20 ps: 39 nets, median extracted/estimated 1.13
   estimated wire delay 20 to 50 ps: 45 nets, median extracted/estimated 1.17
   wire capacitance over 0.5 fF: 304 nets, median extracted/estimated 0.87

   layer resistance x1.25 and capacitance x0.9 on M2 to M7 (flow/wire_rc.tcl)
   estimated wire delay 2 to 5 ps: 69 nets, median extracted/estimated 0.96
   estimated wire delay 5 to 10 ps: 27 nets, median extracted/estimated 0.99
   estimated wire delay 10 to 20 ps: 37 nets, median extracted/estimated 0.99
   estimated wire delay 20 to 50 ps: 53 nets, median extracted/estimated 1.03
   wire capacitance over 0.5 fF: 281 nets, median extracted/estimated 1.00

The worst path after extraction (``u_engine1/seg_req_valid`` to
``u_segmenter/tbs[18]``) arrived 1,706 ps after the launch edge against
1,543 ps for the same start and a neighbouring end at global route: the
launching clock 18 ps later, the capturing clock 13 ps earlier and the data
145 ps slower (paths read from one SS session on each database). The
global-route stage of later commits uses the correlated values.

Final views
-----------

``flow/finish.tcl`` filled the rows, wrote the database, DEF, netlist and
abstract, extracted ``6_final.spef`` and wrote a timing view for each
corner in a session of its own; KLayout streamed the GDS. The stage took
about 6 minutes.

``make clock-report`` on ``6_final.odb`` with ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion, engine 0 and engine 1 flops (max)
     - 500.9 and 488.6 ps
     - 363.6 and 363.8 ps
     - 350 ps
   * - Insertion, shared flops (max)
     - 397.0 ps
     - 283.8 ps
     - 350 ps
   * - Register domain, through the divider
     - 376.8 to 384.6 ps
     - 251.6 to 258.0 ps
     - 420 ps
   * - core_clk skew
     - 168.1 ps
     - 142.3 ps
     - 80 ps
   * - Hold buffers
     - 8,096, 590.4 um2 of 34,633.4 um2 (1.70%)
     -
     - 10%
   * - SLVT cells
     - 63,581 of 280,932 (22.63%)
     -
     - 35%

Sign-off
--------

``make -k -j3 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit b29b1b9 whose ``build/`` linked to the folder of these runs.
Every stage from synthesis to the final views was found up to date by its
input fingerprints (commit b29b1b9 changes no stage input of commit
d8856eb), so the run judged the design above. It took 2 hours 40 minutes
(23:55 to 02:35) and ended::

   SIGNOFF OPEN ulbp (not signed off): 21 passed; open: gatesim, size, rtl,
   routing, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (18 figures). Beside it, the scan shift
simulation passed on the final netlist (8 chains, 27,021 flops) and the
four-state simulation passed for its three reset orders. ``make clock-report
CLOCK_STAGE=6_final`` failed on the misses in the table above, as it should,
and the recipe then skipped ``make timing-report``, which was run by hand
afterwards in the same clone (``signoff-clocks`` of later commits runs
both). It read setup -177.76 ps at SS (TNS -8.28 ns) and hold -20.16 ps at
FF (TNS -2.67 ns), functional mode with scan_en low, one corner a session;
sign-off's slack check read the same setup and -17.3 ps of hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, structure, equiv,
       crossings, placement, power, parasitics, corners, macros,
       exceptions, constrained, sdc, grid, lvs, drc, ir, goals
     - pass
   * - size
     - 256,262 cells without buffers and ties against 150,000 (listed)
   * - gatesim
     - final netlist passes every run from all four starts; the
       synthesized netlist fails every run from random start 2 (listed)
   * - rtl
     - outputs cb_last and cb_valid, 25,061 of 26,746 registers and 190
       of 2,270 macro inputs differ; 335 and 332 registers without a
       partner (listed)
   * - electrical
     - slew over 320 ps at 428 pins at SS, 139 at TT, 207 at FF (listed)
   * - slack
     - setup func SS -177.8 ps (184 endpoints); hold func FF and shift FF
       -17.3 ps (362 endpoints), shift TT -0.2 ps (listed)
   * - clocks
     - port registers up to 82.4 ps from the mean arrival against
       62.5 ps; clock pin slew at TT up to 110.6 ps against 60 ps (listed)
   * - routing
     - the 8 M4 spacing violations that the router left (listed)
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable (nothing frozen or rebuilt, no antenna rules, no
       hardened block, no planted fault; the figures were written)

DRC ran the flow's KLayout deck on 190 of the die's 946 windows and found
no marker outside the 17 rules that stock blocks also break. LVS traced the
GDS's metal and vias to every cell pin. IR drop at 133 mW (TT): VDD 1.30%,
VSS 2.27%. The routing check re-checked its tiles in strips and kept none
of the 523 markers that single tiles had shown at their edges.

The gate-level failure is a design fault. At power-up with the divider
toggle at 0 and ``register_reset`` at 1, both resets hold the toggle low, so
``reg_clk`` does not run for the whole reset, and ``s_axi_rvalid`` keeps its
power-up value until the first ``reg_clk`` edge after ``rst_n`` rises. AXI
requires a slave to drive RVALID and BVALID low during reset. The bench saw
``s_axi_rvalid`` high at cycle 18, two cycles after reset, from random start
2 of the synthesized netlist; its other three starts and all four starts
of the final netlist passed. Commit 0f0bc42 changes the RTL for it (see the
specification, section RTL freeze).

The rtl check's differences were traced on a sample of the unpartnered
registers to synthesis: six state machines recoded to one-hot, the memory
``issue_word`` widened and its address registers moved into read ports,
equal registers merged and constant ones removed, with the registers that
read them differing in turn. No functional mismatch was found in that
sample; the sample was not the whole list.
