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

The picture is the routed design of run route-4: signal and clock wires on
M2 to M7 with the power nets hidden. The shared units take the west of the
core, each engine's codeword pair stands at the west edge of its half, and
the interleave banks and context stores line the north and south edges to
the east. The placed design is in `doc/images/ulbp_placed.png` (run
place-17, `make picture`).

**The design is not signed off.** The figures below come from run route-4:
the flow of commit 31e884c on the netlist of run synth-3 (RTL of commit
79b7013, frozen), with the ECO stage, and the project's clock report and
timing report on its final parasitics. Run route-5 (commit 0785e37, the
flow that this commit builds) carries the later fixes and has reached
global routing. The misses are listed under "What is closed and what is
open" and in `signoff/pending`.

The sign-off run of route-4 (`make -k -j4 signoff NUM_CORES=10
SIGNOFF_FLAGS=--record ECO=1` in a checkout of commit 31e884c) ended
**SIGNOFF FAIL** with 20 checks passed. DRC and LVS are clean and failed only
on their old pending rows, which are removed, so the same results read as
open. Open with their rows: size, rtl, routing (12 violations), slack (hold
-0.5 ps on one port path at FF), clocks (one clock pin at 93.0 ps of slew at
TT) and electrical (5 pins up to 334.3 ps at SS). Setup passes at every
corner. Lock, design, bench, coverage, mutants, gatesim, structure, equiv,
placement, grid, power, IR drop, crossings, parasitics, corners, macros,
SDC, constraints and exceptions pass.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | 0.0 ps, ideal clocks (route-4); -65.4 ps on 3 endpoints with the renamed netlist and stack gap (route-5, missed) | route-4; route-5 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +2.2 ps, hold +17.4 ps at SS, placement parasitics | route-5 |
| Setup, routed, extracted | slack >= 0 | sign-off passes setup at SS, TT and FF; the project's report at SS reads -4.4 ps on 3 endpoints from the input `mod1_ready`; -17.5 ps before the ECO | route-4, signoff slack |
| Hold, routed, extracted | slack >= 0 | sign-off: func FF -0.5 ps and shift FF -1.1 ps on one endpoint from `mod0_ready` (missed); the project's report +3.1 ps at FF; -6.4 ps before the ECO | route-4, signoff slack |
| Clock skew across flops | <= 80 ps | 86.7 ps at SS (missed), 65.3 ps at FF, final parasitics; 34.9 ps at the clock-tree stage of route-5 | route-4; route-5 |
| Insertion to every flop and macro clock pin | <= 350 ps | 347.7 ps at SS to engine 0 flops, engine 1 341.0 ps, shared flops 329.4 ps, macros at most 286.7 ps, final parasitics; 343.2 ps at the clock-tree stage of route-5 | route-4; route-5 |
| Insertion through the divider | <= 420 ps | 316.8 ps at SS, final parasitics | route-4 |
| Hold buffers | < 10% of cell area | 2,744 cells, 0.91% | route-4 |
| SLVT cells | <= 35% of cells | 18.60% | route-4 |
| Detailed routing and DRC | no violation | sign-off routing: 12 violations, 8 M4 spacing at the stacked banks and 4 M6 spacing beside engine 1's clock branches (missed); DRC and LVS clean | route-4, signoff routing, drc, lvs |
| Static IR drop per rail | <= 3% | passes (signoff ir) | route-4 |
| Signal slew | <= 320 ps | 5 pins over at SS, worst 334.3 ps in engine 0's bank reader, 5 at FF up to 321.5 ps (missed; route-3 had 57 up to 438.6 ps) | route-4, signoff electrical |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.00 per lane | signoff bench, route-3 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | route-3, signoff bench |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 158,046 without buffers and ties (missed); 217,059 at 64 lanes | synth-3, signoff size |
| Outline | 2:1 at 53% starting utilization, die at most 90,764 um2 | die 366.66 x 183.33 um (67,220 um2), core 364.50 x 181.17 um, 52.9%, frozen with the RTL of commit 79b7013 | place-17 |
| Bench runs | all pass | 14 of 14 under sign-off; 11 of 11 at 32 and 64 lanes in `tests/run_bench.sh` | route-3, commit 79b7013 |
| Gate-level bench | every run from 3 random starts and all ones | passes on the synthesized and the final netlist | route-3, signoff gatesim |
| Coverage | 90% lines and branches | 98.57% lines, 96.83% branches | route-3, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20; survivors 2, 30 and 106 proved equivalent (`make proofs`) | route-3, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders | route-3 |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 17,927 flops | route-3 |
| Hand-off views | Liberty and LEF agree with the database | Liberty check and abstract check pass | route-3, `make check-views` |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end on the frozen
RTL (runs route-3 and route-4). Earlier work reduced the size without any
function cut (run synth-3, specification section Size), froze the RTL and
its outline at commit 79b7013 (specification, section RTL freeze), placed
each engine's codeword pair at its fence's west edge so that global routing
converges, and added the hand-off views and their checks. In this work:

- Routing. The blocked channels between bank stacks now have blocked
  mouths, 8 um deep, and legalization pads the cells beside the stacks by a
  site on each side (doc/floorplan.rst, section Channel mouths). Detailed
  routing went from 3,192 violations after 71 minutes (route-3) to 26 after
  40 minutes (route-4), and the ECO's routing left 8, all at the stacked
  banks. Stacked banks now stand 0.48 um apart for those 8 (route-5, not
  yet routed).
- The ECO stage runs by default (`ECO ?= 1`). On route-4 it took extracted
  setup from -17.5 ps to -4.4 ps and hold from -6.4 ps to +3.1 ps at FF,
  and repaired 40 slew and capacitance violations. Its global route now
  accepts overflow, since a fresh global route of a whole routed design
  stopped with GRT-0116.
- Port buffers stand at their pins (route-3 had 439 ps of input slew at a
  buffer 156 um from its pin).
- Clock tree. Flops that stand more than 40 um from their leaf move to the
  nearest leaf of their tree, and the engine trees lost a level and their
  first-branch repeaters. Insertion on final parasitics is 347.7 ps in
  route-4 (354.5 ps in route-3), and the tree stage of route-5 reads 343.2 ps
  and 34.9 ps of skew.
- Synthesis names the flops of unpacked arrays by element, as the RTL does
  (`out_count[0][3]` in place of `out_count[10]`), and `make check-names`
  checks it (run synth-4). Route-3's rtl check found 1,685 RTL and 1,665
  netlist registers without a partner, named like these arrays; whether the
  new names pair them is known only after route-5 is signed off.

Open, each with its figure in `signoff/pending`:

- Skew 86.7 ps at SS on final parasitics in route-4, against 80 ps. Its
  tree stage had 84.7 ps from a stray flop that held back the east shared
  tree's padding; route-5's tree has 34.9 ps at the same stage but is not
  routed yet.
- Setup -4.4 ps at SS after the ECO on 3 endpoints from the input port
  `mod1_ready` into engine 1 (route-4).
- Route-5's placed setup is -65.4 ps on 3 bank reader endpoints with ideal
  clocks, against the -62 ps target, because the padding lengthens the
  reader's and-or chains; the tree stage repairs it to +2.2 ps.
- Routing: the 8 M4 spacing violations at the stacked banks in route-4.
- Cell count: 158,046 cells without buffers and ties against the 150,000
  that sign-off allows. Each multiplexer is about 44,000 and each engine core
  about 27,000.
- Sign-off's routing check finds 12 violations in route-4: the 8 at the
  stacked banks and 4 M6 spacing between engine 1's clock branch nets, which
  carry a non-default rule, and reader nets.
- One clock pin at 93.0 ps of slew at TT against 60 ps
  (`u_scheduler/beat0_data[25]`, the flop behind a wire buffer that
  route-5's tree moves).
- Slew over 320 ps at 5 pins at SS (up to 334.3 ps) and 5 at FF.
- Hold -0.5 ps at FF on the path from `mod0_ready` to engine 0's
  `mod_valid`.
- The rtl check still finds 1,687 RTL and 1,667 netlist registers without a
  partner in route-4, whose netlist predates the element names.
- Placement rebuffers for timing with `rsz::fully_rebuffer`, a command of
  the resizer's test interface.
- Mutant 106's proof assumes a resume rule that is argued, not proved.
- Weaknesses found and left: the kept-half check counts writes to the half
  but does not compare data; no run takes a queued word into the port
  register in a load cycle; the branches for a block request in the cycle of
  a preemption (`rtl/ulbp_engine.sv`, lines 1079 to 1084) are never
  covered; engine 1's pin channel west of its codeword pair holds none of its
  cells (run place-17); the Liberty views give setup and hold at one input
  slew and output delays exact only at the assumed load; the boundary SDC's
  budgets count from the registers' mean clock arrival, which only a comment
  states; in the netlist before synth-4 the flops of one-bit-element arrays
  were named in reverse element order (`row_segment[0]` held element 7).
- Release 1.0 is not made: the design is not signed off, and no release
  run has been recorded.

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

On this machine (15 cores, 47 GB) the stages of run route-4 took:
placement 15 minutes (8 threads), the clock-tree stage 20 (8 threads),
global routing and repair 37 (11 threads), detailed routing 40 (11 threads,
26.6 GB at its peak), the ECO stage 30 (8 threads; 27.6 GB in its routing),
and the final views and GDS 10. Synthesis takes 6 minutes. The sign-off run
of route-3 took 94 minutes (10 jobs), most of it in single-threaded timing
audits and the routing check's tiles, and the scan shift simulation 7.5.
Detailed routing and a sign-off run together exceed the memory.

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
