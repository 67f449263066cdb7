Route 6: the release run
========================

This run is ``make signoff`` from a fresh clone with an empty build folder,
the run of release 1.0. It takes the flow of :doc:`route-5` with two
changes that route-4's sign-off called for: the clock rule's spacing is
72 nm, as the LEF's spacing table asks beside wires wider than 33 nm, and the
ECO repairs slew and capacitance with a 10% margin and hold to 10 ps. The ECO
and the project's timing and clock reports also read the constraints after
the parasitics (below).

::

   git clone <repository> ulbp && cd ulbp     # commit 3c77f16
   ln -s /var/cache/ulbp-work/rel1/build build  # empty
   make -k -j4 signoff NUM_CORES=10 SIGNOFF_FLAGS=--record

The clone was fast-forwarded to commit 4171909 while detailed routing ran,
before the ECO stage started. That commit changes ``flow/eco.tcl``,
``flow/report_timing.tcl``, ``flow/report_clocks.tcl`` and run records; none
is an input of a stage before the ECO, whose fingerprints match a clean
checkout of 4171909, so the build is the one that such a checkout makes.
Release 1.0 is commit 4171909.

Synthesis to global route
-------------------------

Synthesis wrote the netlist of :doc:`synth-4` again, byte for byte (same
checksum as route-5's). Placement, the clock tree and global routing gave
route-5's figures to the last digit at 10 threads where route-5 ran 6 and 4:
placed setup -65.39 ps with ideal clocks, after the tree setup +2.22 ps and
hold +17.37 ps, after global-route repair setup +6.97 ps and hold -5.15 ps.
The clock rule's spacing is not seen before detailed routing. Stage times:
synthesis 6 minutes, placement 16, clock tree 13, global routing 19.

Detailed routing
----------------

47 minutes at 10 threads, peak 26.4 GB. The passes left 51,752, 11,838,
9,331, 507, 115, 54, 22, 17 and 13 violations. Route-5, with the narrower
clock spacing, left 3 from the same global route. Ten of the 13 stand in one
spot of about 1 x 1.5 um at (290, 134.5) um in engine 0's half (M2 end of
line and shorts, one M3 and one M4 short, a V3 cut spacing), the other three
are route-5's three at (263 to 266, 131 to 133) um. None is at a stacked
bank or on M6.

ECO
---

Extraction of the routed design read setup -97.20 ps (0.62 ns total) and
hold -18.46 ps, with scan_en released. Route-4 read -17.49 ps. The worst
paths run through engine 0's and engine 1's bank readers
(``u_reader/column[5]`` to ``held_data[4]``), the chain that already missed
at placement: its routed nets carry 18 to 21 fF and 150 to 230 ps of slew,
and the launching flop is clocked 42.8 ps after the capturing one. Repair
inserted 54 buffers in 45 nets for slew and capacitance, resized 21 cells
for setup and added 368 hold buffers; on its estimate setup is +2.02 ps and
hold +10.01 ps. The edits touched 3,088 nets. Their routing stopped with
DRT-1231 (``u_engine0/e_large[3]`` pin SI without an access point, a net
that the edits did not touch), and the stage fell back to routing the whole
design anew.

The whole design's routing took 50 minutes at 10 threads, about 27 GB, and
left 51,588, 11,481, 9,245, 466, 130, 52, 15, 13 and 9 violations over its
nine passes: 4 M2 shorts and 5 M3 spacing or shorts, eight of them between
(255, 131) and (314, 136) um, in the rows along the boundary between the
engines, and one at (179.6, 179.8) um. The stage has since learned to route
a DRT-1231 pin's net again before it falls back (commit 62c4dd1); that path
has not run yet.

Final parasitics
----------------

The project's reports on ``6_final.odb`` and ``6_final.spef`` (``make
signoff-clocks``, which runs ``make clock-report`` and ``make timing-report``
with ``CLOCK_STAGE=6_final``). Both read the constraints after the
parasitics, as sign-off does.

Timing in functional mode: at SS setup -12.4 ps on one endpoint,
``u_engine0/u_reader/column[5]`` to ``held_data[4]``, the bank reader chain
that the ECO repaired on its estimate; the AOI211x1 in it drives 21.4 fF at
345.6 ps of slew on its routed net. Hold +29.2 ps at SS. At FF setup
+257.7 ps and hold +3.6 ps (``u_uci_port/uci_req_offset[6]`` to engine 0's
``u_plan/pattern[106]``).

Clock report, both corners PASS. Excerpt at SS::

   Group                   Sinks    Max ps    Min ps   Mean ps    Hold  Hold um2
   engine0_slots               2     265.6     251.5     258.6     119      8.68
   engine0_banks               8     292.3     226.6     259.2      72      5.25
   engine0_context_store       1     290.5     290.5     290.5      32      2.33
   engine0_flops            7590     341.7     287.6     311.3     634     46.22
   engine1_slots               2     259.3     250.4     254.9       0      0.00
   engine1_banks               8     278.1     227.5     256.5      46      3.35
   engine1_context_store       1     262.5     262.5     262.5       0      0.00
   engine1_flops            7590     336.5     292.6     308.8     446     32.51
   shared_flops             2393     324.4     296.7     309.8     932     67.94
   register_flops            354     314.5     306.6     310.5    1234     89.96

   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17573     341.7     287.6     310.0      54.2
   reg_clk                   354     314.5     306.6     310.5       7.9

   Hold buffers 3515, 256.24 um2 of 21832.73 um2 cell area (1.17%)
   SLVT cells 31634 of 172935 (18.29%)

At FF the same groups read, in ps: engine 0 flops 197.9 to 243.6, engine 1
flops 201.3 to 238.9, shared flops 201.1 to 222.5, register flops 204.4 to
212.6, slots 175.9 to 189.3, banks 155.1 to 217.9, context stores 186.8 and
217.2; skew 45.8 ps across ``core_clk`` flops and 8.2 ps across ``reg_clk``.
Skew at SS fell from route-4's 86.7 ps to 54.2 ps and the latest flop from
347.7 to 341.7 ps.

The port-register line of the clock report (commit 404b0ff) was run on the
same database afterwards, outside ``make signoff``::

   SS: Port registers (through buffers only) 343: insertion 296.7 to 327.0 ps,
       mean 312.4 ps, at most 17.0 ps from the core_clk flops' mean 310.0 ps
   FF: Port registers (through buffers only) 343: insertion 201.1 to 231.5 ps,
       mean 215.0 ps, at most 16.6 ps from the core_clk flops' mean 214.9 ps
   Hold buffers between input ports and their registers 353, 25.73 um2

A copy of the report that finds no port register failed as it should
(``FAIL no port register found``, ``CLOCK REPORT FAIL at BC``).

Views, scan and reset
---------------------

``make views`` and ``make check-views`` built and checked the Liberty views
at SS, TT and FF (each in a session of its own, with ``LIBERTY CHECK PASS``
for the late and the early view) and the LEF abstract (``ABSTRACT CHECK
PASS``). The views carry insertion 212.6 to 341.0 ps at SS over 17,971 clock
pins. Scan shift simulation passed on the final netlist, 8 chains of
17,927 flops, and the four-state reset simulation passed for 4 reset
orders.

Global route, afterwards
------------------------

After the release commit, global routing reads the constraints again on its
parasitics (commit 4d1fb78). Tried on route-5's tree (same as this run's up
to the clock rule), repair ended at setup +10.07 ps and hold -6.49 ps
against +6.97 and -5.15 ps: the port budgets now count from another
register, and the miss left is again the ``cw_`` port register
``codeword_data[31]``, clocked 47 ps after the reference at FF, which the
ECO repairs. Its later stages have not run.

Sign-off
--------

``make signoff``'s ``signoff run`` (10 jobs) and ``signoff run
signoff/ulbp.toml --release -j 4 --out build/signoff/release`` ran side by
side on the same build. The first was stopped by the machine's memory limit
(OOM kill of its 14.6 GB process) in its routing check, after 23 checks had
reported; it wrote no verdict and no ``runs/signoff.csv``. The release run
finished::

   SIGNOFF FAIL ulbp (not signed off): 21 passed; failed: size, rtl,
   routing, lvs, slack, clocks, electrical, record

- size: 158,024 logic cells against 150,000.
- rtl: 1,950 of 18,066 next states and 143 of 2,270 macro inputs differ;
  38 RTL and 26 netlist registers unpaired, the UCI planners' recoded step
  registers (run :doc:`synth-5`).
- routing: 9 violations, 4 M2 and 1 M3 shorts and 4 M3 spacing to the rails,
  all in engine 0 between (255, 131) and (314, 136) um; lvs: the 5 shorts.
- slack: setup func SS -12.4 ps on one endpoint; hold passes everywhere.
- electrical: 13 slew pins at SS up to 359.2 ps, 3 at TT, one output at
  25.65 fF against 23.04 fF.
- clocks: only the stale pending row (clock slew now passes).
- record: power 115.03 mW and setup -12.4 ps against route-4's recorded
  117.5 mW and +15.9 ps.

Passed: lock, design, bench, coverage, mutants, gatesim, structure, equiv,
crossings, placement, drc (141 windows), lvs apart from the shorts, power,
IR drop (1.29%), parasitics, corners, grid, macros, SDC, constrained and
exceptions.
