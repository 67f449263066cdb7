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

The picture is the routed design of run route-7, release 1.1: signal and
clock wires on M2 to M7 with the power nets hidden. The shared units take the
west of the core, each engine's codeword pair stands at the west edge of its
half, and the interleave banks and context stores line the north and south
edges to the east. The placed design with its density map is in
`doc/images/ulbp_placed.png` (run route-7, `make picture`).

**The design is not signed off.** The figures below come from run route-7:
`make signoff` from a fresh clone with an empty build folder, on the frozen
RTL of commit 79b7013, and the release run on the same build (release 1.1,
commit a5e4140).

## Release 1.1

| | |
|---|---|
| Version | 1.1 |
| Commit | a5e4140 |
| Run | route-7: `make -k -j4 signoff NUM_CORES=12` in a fresh clone, its `signoff-run` with `SIGNOFF_FLAGS=--record`, then `signoff run signoff/ulbp.toml --release -j 12 --out build/signoff/release` on the same build |
| `make signoff` verdict | **SIGNOFF FAIL**, 22 checks passed; failed: lvs (only its stale pending row); open: size, rtl, routing, slack, electrical |
| `--release` verdict | **SIGNOFF FAIL**, 24 checks passed (lvs and record among them); failed: size, rtl, routing, slack, electrical; 86 minutes at 12 jobs, alone |
| Signed off | no |

The clone was made at commit 0b34992 and fast-forwarded to e534834 during
placement, before the global-route stage that its change feeds, then to
a5e4140 before the release run. a5e4140 changes only notes and
`signoff/pending` after e534834, so the build is the one that a clean
checkout of a5e4140 makes. `signoff run` refuses `--record` together with
`--release` ("write it in a run of your own"), so the first `make signoff`
call, which passed both, ran every other target (clock and timing reports,
scan shift, four-state simulation, views and view checks, all passed) and
its `signoff-run` was run again with `--record` alone; it wrote
`runs/signoff.csv`.

What is open in release 1.1, each with its row in `signoff/pending`: setup
-185.9 ps at SS on 8 paths in engine 0's bank reader and hold -4.0 ps at FF
on two scan paths; slew over 320 ps at 24 pins at SS in the same reader;
41 M6 and M7 spacing violations beside the clock branch wires; 159,122
logic cells against 150,000; rtl with 36 unpaired registers. The routing
has no short (lvs passes) and detailed routing left no violation of its own
check.

Release 1.0 (commit 4171909, run route-6) stands as recorded: its
`--release` run ended SIGNOFF FAIL with 21 passed (size, rtl, routing, lvs,
slack, clocks, electrical and record failed), and its `make signoff` run's
sign-off was stopped by the machine's memory limit, beside the release run,
before its verdict. It read setup -12.4 ps on one path, met hold, and had 9
routing violations and 5 shorts.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes, and their
checks passed (Liberty check at each corner, abstract check). The
integration notes (document Integration) give the pin map, the clock and
the known misses of release 1.1.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -149.3 ps on 3 bank reader endpoints, ideal clocks (missed; route-6: -65.4 ps) | route-7 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +2.1 ps, hold +22.4 ps at SS, +10.0 ps at FF, placement parasitics | route-7 |
| Setup, routed, extracted | slack >= 0 | sign-off: -185.9 ps at SS on 8 endpoints in engine 0's bank reader (missed; route-6: -12.4 ps), passes at TT and FF; -126.1 ps before the ECO, +19.1 ps on the global-route estimate | route-7, signoff slack |
| Hold, routed, extracted | slack >= 0 | sign-off: -4.0 ps at FF on 2 scan paths into engine 0's multiplexer, both modes (missed; route-6 met) | route-7, signoff slack |
| Clock skew across flops | <= 80 ps | 66.3 ps at SS, 61.8 ps at FF, final parasitics (route-6: 54.2 ps) | route-7 |
| Insertion to every flop and macro clock pin | <= 350 ps | 346.4 ps at SS to engine 0 flops, engine 1 332.6 ps, shared flops 320.3 ps, macros at most 297.4 ps, final parasitics | route-7 |
| Insertion through the divider | <= 420 ps | 297.7 ps at SS, final parasitics | route-7 |
| Hold buffers | < 10% of cell area | 3,352 cells, 1.11% | route-7 |
| SLVT cells | <= 35% of cells | 18.49% | route-7 |
| Clock pin slew | <= 60 ps at TT | passes (signoff clocks) | route-7 |
| Detailed routing and DRC | no violation | detailed routing and the ECO's routing: 0 left; sign-off routing: 41 M6 and M7 spacing violations beside the clock branch wires (missed; route-6: 9 in engine 0); LVS passes, no short (route-6: 5 shorts); DRC passes on 141 windows | route-7, signoff routing, lvs, drc |
| Static IR drop per rail | <= 3% | passes (signoff ir) | route-7 |
| Signal slew and capacitance | <= 320 ps | 24 pins over at SS up to 457.7 ps, 1 at TT at 333.7 ps, all in engine 0's bank reader; capacitance passes (missed) | route-7, signoff electrical |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.002 per lane | signoff bench, route-7 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | signoff bench, route-7 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 159,122 without buffers and ties (missed); 217,059 at 64 lanes (synth-3) | route-7, signoff size |
| Outline | 2:1 at 53% starting utilization, die at most 90,764 um2 | die 367.20 x 183.60 um (67,418 um2), core 365.04 x 181.44 um, 672 rows, 53.0%, for the netlist of the RTL frozen at commit 79b7013 | route-7 |
| Bench runs | all pass | 14 of 14 under sign-off; 11 of 11 at 32 and 64 lanes in `tests/run_bench.sh` | route-7, commit 79b7013 |
| Gate-level bench | every run from 3 random starts and all ones | passes on the synthesized and the final netlist | route-7, signoff gatesim |
| Coverage | 90% lines and branches | 98.57% lines, 96.83% branches | route-7, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20; survivors 2, 30 and 106 proved equivalent (`make proofs`) | route-7, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders | route-7 |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 17,901 flops | route-7 |
| Hand-off views | Liberty and LEF agree with the database | Liberty check at SS, TT and FF and abstract check pass | route-7, `make check-views` |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (runs route-6 and route-7). Earlier work reduced the size without any
function cut (run synth-3, specification section Size), froze the RTL at
commit 79b7013 (specification, section RTL freeze), placed each engine's
codeword pair at its fence's west edge, blocked and padded the mouths of the
bank-stack channels (route-4), balanced the clock tree to 54.2 ps of skew
and met hold (route-6). In run route-7:

- Synthesis keeps the RTL's state encoding (commit 17383df, run synth-5), so
  the UCI planners' step registers pair in the rtl check, and the differing
  next states fell from 1,950 to 235. The netlist needs one row more, and
  the outline is 672 rows (specification, section RTL freeze).
- The ECO's routing ran on the touched nets alone, without DRT-1231, and
  cleared detailed routing's 48 violations too: nothing left by the router,
  and the LVS check finds no short (route-6: 9 violations, 5 shorts, after
  its fallback to the whole design's routing).
- Global routing reads the constraints again on its parasitics and repairs
  with margins (10% slew and capacitance, 10 ps setup).

Open, each with its figure in `signoff/pending`:

- Setup -185.9 ps at SS on 8 endpoints of engine 0's bank reader, and slew
  over 320 ps at 24 pins of the same reader. The reader's and-or chain of
  each `held_data` bit crosses five times between the bank 0 and 1 read
  pins and the channel between banks 3 and 4, about 85 um apart; extraction
  gives those nets about 1.3 times the estimates that global route and the
  ECO repair on, and the ECO's rerouting lengthened them (run route-7,
  section "Why the ECO made setup worse"). Placed setup, -149.3 ps against
  the -62 ps target, shows the same chains. The cause lies in the chain's
  shape and the placement density beside the banks; the repair margins of
  commit e534834 did not reach it.
- Hold -4.0 ps at FF on two scan paths into engine 0's multiplexer, after
  the ECO's hold repair on its estimate.
- Routing: 41 M6 and M7 spacing violations between the 160 nm clock branch
  wires and signal wires 32 nm away, which the detailed router's own check
  does not report; not yet traced.
- rtl: 36 RTL registers without a partner (the multiplexers' `stage9_only`
  even bits, merged by synthesis with the odd ones, `scrambled_last_bit`
  and the readers' `last_offset[5]`) and 235 differing next states; not yet
  traced.
- Cell count: 159,122 cells without buffers and ties against the 150,000
  that sign-off allows. Each multiplexer is about 44,000 and each engine core
  about 27,000.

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
- The ECO repairs the nets that it changes on placement estimates, which
  route-7 found about 1.3 times short on the bank readers' long nets; its
  whole-design fallback, which route-6 took, routes every net again.
- The ECO touches the clock nets of every cell that its legalization moves
  (127 clock nets in route-7) and routes them again with the signal nets.
- The clock report's port registers are those behind buffers only (344);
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

On this machine (15 cores, 47 GB) the stages of run route-7 took, at 12
threads: synthesis 9 minutes, floorplan and power grid 1, placement 18, the
clock-tree stage 15, global routing and repair 21, detailed routing 55
(27.0 GB at its peak), the ECO stage 28 (its routing of the touched nets 20,
28.7 GB at its peak), the final stage 2 and the views about 10. Its
`signoff run --record` took 80 minutes at 12 jobs, alone on the machine.
Route-6's ECO took 74 minutes, 50 of them in its fallback routing of the
whole design. Detailed routing and a sign-off run together exceed the
memory, and so do two sign-off runs (route-6's `make signoff` run was
stopped that way).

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
