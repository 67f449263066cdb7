# ULBP, uplink bit-processing block

ULBP turns transport blocks from the MAC's uplink buffer into scrambled PUSCH
codeword bits for the modulator of a 5G NR handset modem, for all four
aggregated carriers. It attaches the CRCs, segments transport blocks into LDPC
code blocks, takes the encoded codewords back, rate-matches and interleaves
them, multiplexes coded HARQ-ACK and CSI into the allocation and scrambles the
result (TS 38.212, TS 38.211). A grant scheduler runs up to 32 contexts in
deadline order on two rate-matching engines, and a URLLC grant can preempt a
running context. The block is one flat level in ASAP7 with 22 SRAM macros,
clocked at 800 MHz at the slow corner.

![Routed ULBP: signal and clock wires on M2 to M7, power nets hidden](doc/images/ulbp_routed.png)

The picture is the routed design of run route-6, the release run: signal and
clock wires on M2 to M7 with the power nets hidden. The shared units take the
west of the core, each engine's codeword pair stands at the west edge of its
half, and the interleave banks and context stores line the north and south
edges to the east. The placed design is in `doc/images/ulbp_placed.png` (run
place-17, `make picture`).

**The design is not signed off.** The figures below come from run route-6:
`make signoff` of release 1.0 (commit 4171909) from a fresh clone with an
empty build folder, on the frozen RTL of commit 79b7013. The commits after
the release carry fixes that have not been through layout; they are listed
under "What is closed and what is open".

## Release 1.0

| | |
|---|---|
| Version | 1.0 |
| Commit | 4171909 |
| Run | route-6: `make -k -j4 signoff NUM_CORES=10 SIGNOFF_FLAGS=--record` in a fresh clone, then `signoff run signoff/ulbp.toml --release -j 4 --out build/signoff/release` on the same build |
| `make signoff` verdict | none: its `signoff run` was stopped by the machine's memory limit in the routing check, after 23 checks had reported, because the `--release` run ran beside it |
| `--release` verdict | **SIGNOFF FAIL**, 21 checks passed; failed: size, rtl, routing, lvs, slack, clocks, electrical, record |
| Signed off | no |

The clone was made at commit 3c77f16 and fast-forwarded to 4171909 while
detailed routing ran, before the ECO stage. The two commits differ only in
the ECO and report scripts and in run records, none an input of an earlier
stage, so the build is the one that a clean checkout of 4171909 makes. The
`make signoff` run had no lock folder beside the clone, so its lock check
read N/A; `signoff lock` in the same clone then passed, and the `--release`
run's lock check passed.

The `make signoff` run reported size, rtl, slack and electrical as open
(each with its row in `signoff/pending`), lvs as failed (5 shorts, now with
a row), clocks as failed only on its stale pending row (now removed, since
clock slew passes), and bench, structure, design, coverage, equiv, gatesim,
mutants, crossings, placement, drc, power, parasitics, corners, grid,
exceptions, constrained, sdc, ir and macros as passed. It wrote no verdict
and no `runs/signoff.csv`, which still holds route-4's figures; the
release run's record check failed on two of them against route-4's (power
115.03 against 117.5 mW, setup -12.4 against +15.9 ps). The release run
judged every check; its routing check found 9 violations. The scan shift,
four-state, clock report, views and view checks of `make signoff` passed.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes, and their
checks passed (Liberty check at each corner, abstract check). Integration
notes are in `doc/integration.rst`.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -65.4 ps on 3 bank reader endpoints, ideal clocks (missed; 0.0 ps in route-4 before the stack gap and the padding) | route-6 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +2.2 ps, hold +17.4 ps at SS, placement parasitics | route-6 |
| Setup, routed, extracted | slack >= 0 | sign-off: -12.4 ps at SS on one endpoint in engine 0's bank reader (missed), passes at TT and FF; the project's report reads the same -12.4 ps; -97.2 ps before the ECO | route-6, signoff slack |
| Hold, routed, extracted | slack >= 0 | sign-off passes at SS, TT and FF in both modes; the project's report +3.6 ps at FF | route-6, signoff slack |
| Clock skew across flops | <= 80 ps | 54.2 ps at SS, 45.8 ps at FF, final parasitics (route-4: 86.7 ps) | route-6 |
| Insertion to every flop and macro clock pin | <= 350 ps | 341.7 ps at SS to engine 0 flops, engine 1 336.5 ps, shared flops 324.4 ps, macros at most 292.3 ps, final parasitics | route-6 |
| Insertion through the divider | <= 420 ps | 314.5 ps at SS, final parasitics | route-6 |
| Hold buffers | < 10% of cell area | 3,515 cells, 1.17% | route-6 |
| SLVT cells | <= 35% of cells | 18.29% | route-6 |
| Clock pin slew | <= 60 ps at TT | passes (signoff clocks) | route-6 |
| Detailed routing and DRC | no violation | sign-off routing: 9 violations in engine 0, 5 M2 and M3 shorts and 4 M3 spacing to the rails, left by the ECO's routing of the whole design (missed; route-4: 12); DRC passes on 141 windows; LVS finds 5 shorts in engine 0 (missed) | route-6, signoff routing, drc, lvs |
| Static IR drop per rail | <= 3% | passes (signoff ir) | route-6 |
| Signal slew and capacitance | <= 320 ps | 13 pins over at SS up to 359.2 ps, 3 at TT up to 323.7 ps, one output at 25.65 fF against 23.04 fF (missed) | route-6, signoff electrical |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.00 per lane | signoff bench, route-6 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | signoff bench, route-6 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 158,024 without buffers and ties (missed); 217,059 at 64 lanes (synth-3) | route-6, signoff size |
| Outline | 2:1 at 53% starting utilization, die at most 90,764 um2 | die 366.66 x 183.33 um (67,220 um2), core 364.50 x 181.17 um, 52.9%, frozen with the RTL of commit 79b7013 | place-17 |
| Bench runs | all pass | 14 of 14 under sign-off; 11 of 11 at 32 and 64 lanes in `tests/run_bench.sh` | route-6, commit 79b7013 |
| Gate-level bench | every run from 3 random starts and all ones | passes on the synthesized and the final netlist | route-6, signoff gatesim |
| Coverage | 90% lines and branches | 98.57% lines, 96.83% branches | route-6, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20; survivors 2, 30 and 106 proved equivalent (`make proofs`) | route-6, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders | route-6 |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 17,927 flops | route-6 |
| Hand-off views | Liberty and LEF agree with the database | Liberty check at SS, TT and FF and abstract check pass | route-6, `make check-views` |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (run route-6). Earlier work reduced the size without any function cut
(run synth-3, specification section Size), froze the RTL and its outline at
commit 79b7013 (specification, section RTL freeze), placed each engine's
codeword pair at its fence's west edge, and blocked and padded the mouths of
the bank-stack channels (route-4). In this work:

- Clock tree. Skew on final parasitics fell from 86.7 ps (route-4) to
  54.2 ps, and the latest flop from 347.7 to 341.7 ps: flops more than
  40 um from their leaf move to the nearest leaf, behind the tree builder's
  wire buffers too, and the engine trees lost a level and their first-branch
  repeaters. The clock pin slew miss of route-4 (93.0 ps at TT) is gone.
  The clock report now also shows the port registers apart: 343 registers
  within 17.0 ps of the mean at SS.
- Hold passes at every corner and mode (route-4: -0.5 ps at FF). The ECO,
  the timing report and the clock report read the constraints after the
  parasitics, since the SDC picks the port budgets' reference register from
  the timing of the moment: read before them, it picked one that arrives
  20.2 ps later than the one that sign-off picks. The project's final
  timing report now equals sign-off's (-12.4 ps on the same endpoint).
- Routing at the stacked banks. A 0.48 um gap between stacked banks removed
  route-4's 8 M4 violations at the lowest read-data pins (route-5's router
  left none there), and the clock rule's spacing of 72 nm, as the LEF's
  spacing table asks beside wide wires, removed route-4's 4 M6 violations
  beside engine 1's clock branches.
- Synthesis names the flops of unpacked arrays by element (run synth-4), and
  the rtl check's unpaired registers fell from 1,687 and 1,667 to 38 and 26.

Open, each with its figure in `signoff/pending`:

- Setup -12.4 ps at SS on one endpoint in engine 0's bank reader
  (`u_reader/column[5]` to `held_data[4]`). The ECO repaired it on its
  estimate, then fell back to routing the whole design after the router
  stopped with DRT-1231 on a pin that the edits did not touch.
- Signal slew over 320 ps at 13 pins at SS (up to 359.2 ps) and 3 at TT, and
  one output over its capacitance limit, after that fallback.
- Routing and LVS: 9 routing violations in engine 0, 5 of them shorts that
  the LVS check finds, left by the ECO's routing of the whole design.
- rtl: 1,950 next states differ, from the UCI planners' state register,
  which the flow's first synth pass recoded one-hot. Commit 17383df
  synthesizes without FSM recoding (run synth-5); not yet through layout.
- Cell count: 158,024 cells without buffers and ties against the 150,000
  that sign-off allows. Each multiplexer is about 44,000 and each engine core
  about 27,000.
- Placed setup -65.4 ps on 3 bank reader endpoints with ideal clocks, against
  the -62 ps target, because the padding lengthens the reader's and-or
  chains; the tree stage repairs it to +2.2 ps.

After the release, not yet through layout: global routing reads the
constraints again on its parasitics (commit 4d1fb78; tried on route-5's tree:
setup +10.07 ps, hold -6.49 ps after repair), the ECO routes a DRT-1231 pin's
net again before it falls back to the whole design (commit 62c4dd1, not yet
run), the clock report's port-register line (commit 404b0ff), and synthesis
without FSM recoding (commit 17383df, run synth-5).

Weaknesses, found and left:

- Placement rebuffers for timing with `rsz::fully_rebuffer`, a command of
  the resizer's test interface.
- Mutant 106's proof assumes a resume rule that is argued, not proved.
- The kept-half check counts writes to the half but does not compare data;
  no run takes a queued word into the port register in a load cycle; the
  branches for a block request in the cycle of a preemption
  (`rtl/ulbp_engine.sv`, lines 1079 to 1084) are never covered.
- Engine 1's pin channel west of its codeword pair holds none of its cells
  (run place-17).
- The Liberty views give setup and hold at one input slew and output delays
  exact only at the assumed load; the boundary SDC's budgets count from the
  registers' mean clock arrival, which only a comment states.
- In the netlist before synth-4 the flops of one-bit-element arrays were
  named in reverse element order (`row_segment[0]` held element 7).
- The ECO repairs the nets that it changes on placement estimates, and its
  whole-design fallback routes every net again; route-6 shows both costs
  (setup and slew misses after the ECO).
- The clock report's port registers are those behind buffers only (343);
  registers behind logic are not counted there.
- The DRC check ran on 141 of the die's 703 windows.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and, for the
picture, `xvfb-run` (Debian package xvfb).

## Running it

| Command | What it does |
|---|---|
| `make test` | model self-checks, case check, bench, coverage and mutants under `signoff`, four-state simulation |
| `make ci` | `make test` beside synthesis through placement with the flow checks and `signoff run --early` on the placed database, each half with `CI_CORES` cores (default 7; the test command that CI runs) |
| `make proofs` | the mutant equivalence proofs, outside CI |
| `make measure-trunk` | times the clock trunk, gates and trees at SS on the floorplan (run trunk-1) |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/ulbp/` |
| `make -k -j4 signoff` | every stage to GDS, then the whole `signoff run` beside the project's clock report, scan shift and four-state simulations, the hand-off views and their checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture-routed` | the routed picture above |
| `tests/run_bench.sh [NAME]` | the bench alone in Verilator |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a folder elsewhere.

`make ci CI_CORES=5` took 21.5 minutes from a fresh clone of commit
db15584 with an empty HOME and passed, against an aim of 20 minutes (the
apt step of `.ci/run` was not part of that run). Synthesis and placement
(about 20 minutes) set the time, and the tests, with mutants at about 12
minutes, run beside them. `make cts global-route route finish` continue from
the placed database, `make eco` runs the timing ECO stage on
the routed database, whose result the final views take unless `ECO=0`, `make views` and `make check-views`
write and check the hand-off views, `make clock-report CLOCK_STAGE=4_cts`
measures a clock tree, `make timing-report TIMING_STAGE=4_cts` reports its
timing one corner a session, `make wire-correlation` compares the
global-route estimate of wires with the ECO stage's extraction, and
`make check-names` checks that the flops of unpacked arrays in the
synthesized netlist are named by element (run synth-4; it also runs in CI).

On this machine (15 cores, 47 GB) the stages of run route-6 took, at 10
threads: synthesis 6 minutes, placement 16, the clock-tree stage 13, global
routing and repair 19, detailed routing 47 (26.4 GB at its peak), the ECO
stage 74 (its fallback routing of the whole design 50 of them; route-4's
took 30 without the fallback), the final stage 2 and the views about 10. The release
run's `signoff run --release` took 111 minutes at 4 jobs beside the
`make signoff` run's, whose routing check the memory limit then stopped.
Detailed routing and a sign-off run together exceed the memory, and so do
two sign-off runs.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, review table, verification plan |
| `rtl/` | the RTL, one module per file |
| `sim/models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/` | cases, model checks, four-state and scan shift simulations |
| `constraints/` | SDC for modes func and shift |
| `flow/` | synthesis settings and the flow's Tcl stages and checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table and the record of each run that decided something |
