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

The picture is the routed design of run route-3 (`make picture-routed`):
signal and clock wires on M2 to M7 with the power nets hidden. The shared
units take the west of the core, each engine's codeword pair stands at the
west edge of its half, and the interleave banks and context stores line the
north and south edges to the east. The placed design is in
`doc/images/ulbp_placed.png` (run place-17, `make picture`).

**The design is not signed off.** The figures below come from commit
ef51e24 (RTL of commit 79b7013, frozen): runs synth-3, place-17, cts-9 and
route-3, and `make -k -j4 signoff SIGNOFF_FLAGS=--record` on that build,
whose verdict is **SIGNOFF FAIL**. The misses are listed under "What is closed and
what is open" and in `signoff/pending`.

The run's checks that fail without a pending row are drc (192 violations)
and lvs (102 shorts), which had no row when the run began and have one now,
and gatesim, whose only failing item is the old pending row: every bench run
passes on both netlists, so the row is removed. Size, rtl, slack,
electrical and clocks miss with their rows. Lock, design, bench, coverage,
mutants, structure, equiv, placement, grid, power, IR drop, crossings,
parasitics, corners, macros, SDC, constraints and exceptions pass.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | 0.0 ps, ideal clocks | place-17 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +9.7 ps, hold +27.2 ps at SS, hold +10.0 ps at FF, placement parasitics | cts-9 |
| Setup, routed, extracted | slack >= 0 | func SS -65.8 ps, 17 of 38,105 endpoints, 0.28 ns in all, in engine 1's bank reader (missed) | route-3, signoff slack |
| Hold, routed, extracted | slack >= 0 | func and shift FF -2.2 ps, 7 endpoints at the `cw_` port registers (missed) | route-3, signoff slack |
| Clock skew across flops | <= 80 ps | 80.8 ps at SS (missed), 66.8 ps at FF, final parasitics; 58.9 ps at the clock-tree stage | route-3; cts-9 |
| Insertion to every flop and macro clock pin | <= 350 ps | 354.5 ps at SS to engine 0 flops (missed), engine 1 338.2 ps, shared flops 336.8 ps, macros at most 293.0 ps, final parasitics | route-3 |
| Insertion through the divider | <= 420 ps | 319.5 ps at SS, final parasitics | route-3 |
| Hold buffers | < 10% of cell area | 3,086 cells, 1.03% | route-3 |
| SLVT cells | <= 35% of cells | 18.62% | route-3 |
| Static IR drop per rail | <= 3% | passes (signoff ir) | route-3 |
| Signal slew | <= 320 ps | 57 pins over at SS, worst 438.6 ps at a port input buffer (missed) | route-3, signoff electrical |
| Detailed routing and DRC | no violation | 3,195 routing violations, 3,187 of them in two patches beside the interleave banks and 8 at bank macros' lowest read-data pins; 192 DRC violations, 102 shorts (missed) | route-3, signoff routing, drc, lvs |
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
RTL (run route-3). In this work:

- Size reductions without any function cut. The UCI multiplexer's committed
  state takes the saved record in the load cycle, bit selection keeps one run
  per row and no entry cache, and a displaced direct-mode context keeps its
  bank half in place of the carry registers. The count fell from 171,095 to
  158,046 cells without buffers and ties (run synth-3), and the specification
  gives the per-unit counts in place of the plan's (section Size).
- RTL freeze at commit 79b7013 with its outline, die 366.66 x 183.33 um
  (specification, section RTL freeze), which the floorplan script fixes
  from commit 24e9171. The run's floorplan came from the script before that
  change, which derived the same 671 rows, and the changed script gave the
  same die, core and fences on the same netlist.
- Routability. Each engine's codeword pair stands at the west edge of its
  fence, and engine 1's fence reaches one pair further west, so no 84 um
  pair splits an engine's logic. Global route went from 5,685 overflowed
  tracks (run cts-7) to 252 (place-15), 1 (place-16) and none after the
  clock tree (route-3).
- Clock tree. The shared trees are padded to the engines' latest flop, not
  their mean. On the frozen RTL the tree meets insertion (346.9 ps) and
  skew (58.9 ps) at the clock-tree stage (run cts-9).
- The gate-level bench passes on both netlists from every start, so the
  gatesim miss of the old RTL is closed.
- Checks bound in the RTL for the assumptions of the reductions (the word
  register beyond the pass, codeword write spacing, one slot a beat, the kept
  bank half), each seen to fail on a forced input. `make proofs` proves the
  three surviving mutants, with the macro reads now free in every engine
  proof.
- Hand-off views: `make views` writes Liberty at SS, TT and FF with early
  views, SPEF per corner, the mode and boundary SDCs, netlists with and
  without physical cells, LEF and GDS, and `make check-views` checks the
  Liberty and LEF against the database. Both checks pass on route-3.
- The scan shift simulation passes on the final netlist again (8 chains,
  17,927 flops).

Open, each with its figure in `signoff/pending`:

- Routing. Detailed routing stopped after its ninth pass with 3,192
  violations, all in two patches of about 75 x 23 um beside the interleave
  banks where the bank readers' cells are packed (run route-3). Sign-off's
  routing check finds 3,195 violations, all but 8 there (the 8 are M4
  spacing at each bank macro's lowest read-data pin, as in run route-1), its
  DRC 192 and its LVS 102 shorts. Global routing, with
  no overflow, does not show the cause. The next step is room for the
  readers beside the banks (cell padding or a partial placement blockage),
  judged at the router's first passes.
- Slack after extraction: setup -65.8 ps at SS on 17 endpoints in engine 1's
  bank reader, inside the crowded patch, and hold -2.2 ps at FF on 7 `cw_`
  port register paths. The timing ECO stage on the routed database was not
  run, because routing is not clean.
- Insertion 354.5 ps at SS to engine 0 flops against 350 ps, and skew
  80.8 ps against 80 ps, on final parasitics. The clock-tree stage estimated
  346.9 ps and 58.9 ps.
- Slew over 320 ps at 57 pins at SS, worst 438.6 ps at a port input buffer.
- Cell count: 158,046 cells without buffers and ties against the 150,000
  that sign-off allows. Each multiplexer is about 44,000 and each engine core
  about 27,000.
- The rtl check pairs 1,685 RTL registers with no netlist register (for
  example bit selection's queue addresses), so 12,019 next states are not
  proved; the cause is not analysed. Gatesim and equiv pass.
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
  states.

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
the placed database, `make eco` (or `ECO=1` for the final views) runs the
timing ECO stage on the routed database, `make views` and `make check-views`
write and check the hand-off views, `make clock-report CLOCK_STAGE=4_cts`
measures a clock tree, `make timing-report TIMING_STAGE=4_cts` reports its
timing one corner a session, `make wire-correlation` compares the
global-route estimate of wires with the ECO stage's extraction, and
`make check-names` checks that the flops of unpacked arrays in the
synthesized netlist are named by element (run synth-4; it also runs in CI).

On this machine (15 cores, 47 GB) the stages of run route-3 took: synthesis
6 minutes, placement 15 (6 threads), the clock-tree stage 32 (6 threads),
global routing and repair 35 (11 threads), detailed routing 71 (13 threads,
27 GB at its peak), the final views and GDS 10, and the sign-off run
94 minutes (10 jobs), most of it in single-threaded timing audits and the routing check's tiles. The scan shift simulation took 7.5 minutes.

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
