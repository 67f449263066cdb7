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

The picture is the routed design of run route-1 (`make picture-routed`):
signal and clock wires on M2 to M7 with the power nets hidden, the logic in
the west three fifths and the 22 SRAM macros in the east two fifths, each
engine's codeword slots and interleave banks along the north and south edges
and the context stores at the east edge. That is the old RTL. The placed
design of the current RTL (run place-13) is in `doc/images/ulbp_placed.png`
(`make picture`).

**The design is not signed off.** The last whole sign-off ran on the RTL of
commit 1ea84ca (runs place-9, cts-4 and route-1, `make signoff` from a clean
clone of commit b29b1b9), with the verdict **SIGNOFF OPEN**: 21 checks
passed, and gatesim, size, rtl, routing, slack, clocks and electrical
missed, each listed in `signoff/pending`. Its 256,262 cells and the outline
they set put the clock out of reach of the insertion target, so the RTL was
changed under the freeze rule (see the specification, section RTL freeze):
the UCI multiplexer is redesigned, the UCI fetch, segmenter, scheduler and
engine core are reduced, and `LANES` is 32.

The current RTL (commit 944b331 and later) passes every bench run
bit-exact at 32 and at 64 lanes. It synthesizes to 190,616 cells (171,095
without buffers and ties) and meets the placed setup target with each
engine fenced in its half of the core (run place-14). Its clock tree, with
split engine trees, meets skew and timing at SS and FF but misses insertion
by 13 ps at the engine flops and 30 ps at the shared flops (run cts-7). It
has not been routed or through sign-off, and no new freeze is declared,
because the outline that this netlist sets is 22 um wider than the clock
reaches (run trunk-1). The figures in the table are those of the current
RTL where a row names a run from place-13 on, and of the old RTL
otherwise.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -22.7 ps, TNS -0.21 ns, ideal clocks, engine fences (+9.0 ps without fences, place-13) | place-14 |
| Setup, mode func, after the clock-tree stage | slack >= 0 | +1.6 ps at SS, placement parasitics | cts-7 |
| Hold, mode func, after the clock-tree stage | slack >= 0 | +21.4 ps at SS, +10.0 ps at FF, placement parasitics | cts-7 |
| Setup, routed, extracted | slack >= 0 | old RTL: func SS -177.8 ps, 184 endpoints (missed); not yet routed on the current RTL | route-1, signoff slack |
| Hold, routed, extracted | slack >= 0 | old RTL: func FF and shift FF -17.3 ps (missed); not yet routed on the current RTL | route-1, signoff slack |
| Clock skew across flops | <= 80 ps | 53.4 ps at SS, 43.1 ps at FF, placement parasitics | cts-7 |
| Insertion to every flop and macro clock pin | <= 350 ps | 363.2 ps at SS to engine 0 flops and 379.5 ps to shared flops (missed), macros 315.0 ps, placement parasitics | cts-7 |
| Insertion through the divider | <= 420 ps | 362.0 ps at SS | cts-7 |
| Hold buffers | < 10% of cell area | 2,623 cells, 0.81% | cts-7 |
| SLVT cells | <= 35% of cells | 17.54% | cts-7 |
| Static IR drop per rail | <= 3% | old RTL: VDD 1.30%, VSS 2.27%, at 133 mW | route-1, signoff ir |
| Detailed routing | no violation | old RTL: 8 M4 spacing violations at bank macro pins (missed) | route-1, signoff routing |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.00 per lane | make function, commit 944b331 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | make function, commit 944b331 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 171,095 without buffers and ties (missed); 232,371 at 64 lanes | place-13; synth-2 |
| Outline | 2:1 at 53% starting utilization | die 375.84 x 187.92 um, core 373.68 x 185.76 um, 52.9%; not frozen | place-13 |
| Bench runs | all pass | 11 of 11 at 32 and at 64 lanes | `tests/run_bench.sh`, commit 944b331 |
| Gate-level bench | every run from 3 random starts and all ones | old RTL: synthesized netlist fails from random start 2 (missed); not run on the current RTL | route-1, signoff gatesim |
| Coverage | 90% lines and branches | 98.6% lines, 96.6% branches | make function, commit 7296b99 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; survivors 2 and 105, both proved equivalent (`make proofs`) | make function, commit 7296b99 |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders | make four-state, commit 944b331 |
| Scan, 8 chains | every chain shifts a pattern through | old RTL: passes on the final netlist; current placement stitches chains of 2,438 and 2,439 flops | route-1; place-13 |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS, which ran end to end on the old RTL. `make signoff` ran
from a clean clone on the old RTL (run route-1). Since then:

- HARQ-ACK of one or two bits on the reserved REs of TS 38.212 clause 6.2.7,
  coded UCI of any size fetched in pieces (review case S6), and review
  findings U1 to U11 with their fixes and bench cases (U5 and U6 have no
  case).
- `LANES` is 32, the width whose count comes nearest the planned 50,000
  (run synth-2). A read-only `CONFIG` register gives `LANES`, and the bench
  reads it, scales its rate checks and aimed grants with it, and bounds each
  resume by the steps of the specification (section Preemption). The
  mutant that only delays a resume is caught by that bound.
- Placed timing: the multiplexer registers its levels' lanes, symbol modes
  and deposit counts a stage ahead, so setup meets at placement (run
  place-13, from -339.9 ps in place-11).
- Clock trunk: its delay was measured at SS (39.1 ps per 100 um with a
  BUFx12f SLVT every 100 um, run trunk-1), the clock gates are ICGx2 SLVT,
  and the floorplan document derives the core that the clock reaches
  (351.7 um wide). Each engine is fenced in its half of the core for global
  placement, and the clock-tree stage builds the engine trees as split
  trees from the tap. Skew now meets (53.4 ps, run cts-7).
- Surviving mutants: three new grants of the `coding` run catch survivors
  0, 6 and 101, and `make proofs` (65 s) proves survivors 2 and 105
  equivalent to the RTL.
- CI runs the tests beside the flow and took 21.5 minutes (see below).

Open, each with its figure in `signoff/pending`:

- Cell count: 171,095 cells without buffers and ties against the 150,000
  that sign-off allows (run place-13). One multiplexer is 46,542 and one
  engine core 30,655 without buffers; their largest parts are six deposit
  networks and four pattern generators in the multiplexer, the planner
  (7,872), the UCI fetch (6,582), bit selection (9,635) and the bank reader
  (6,903) (run synth-2). The segmenter is 6,863 and the scheduler 6,257.
- Insertion: 363.2 ps at the engine flops and 379.5 ps at the shared flops
  at SS against 350 ps (run cts-7). The outline is 22 um wider than the
  clock reaches, and the shared branch's padding overshoots the engines'
  arrival by 16 ps. The freeze waits for a netlist whose outline the clock
  reaches, about 18% less cell area.
- Routability: global routing of the unfenced placement did not remove its
  overflow in 50 extra iterations (run cts-6) and was stopped. The fenced
  placement overflows too, 5,685 tracks after two congestion iterations,
  most of it on M6 and M4 beside engine 0's codeword slot macros (run
  cts-7).
- Placement rebuffers for timing with `rsz::fully_rebuffer`, a command of
  the resizer's test interface, and 217 engine buffers and ties stand
  outside their fences after legalization (run place-12).
- Routing, extraction and sign-off of the current RTL have not been run.
  On the old RTL: setup -177.8 ps and hold -17.3 ps after extraction, 428
  pins over 320 ps of slew, 8 M4 spacing violations at the lowest read-data
  pin of each bank macro, the rtl check's unpaired registers (the flow now
  synthesizes without FSM recoding and implicit memories), and the
  gate-level bench from one random start (fixed in the RTL by commit
  0f0bc42, not yet through the flow).
- Mutant 2's proof covers the UCI pass sequencer alone, and the resume rule
  that the proof of mutant 105 assumes is argued, not proved.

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
| `make -k -j3 signoff` | every stage to GDS, then the whole `signoff run` beside the project's clock and timing reports, scan shift and four-state simulations; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture-routed` | the routed picture above |
| `tests/run_bench.sh [NAME]` | the bench alone in Verilator |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a folder elsewhere.

`make ci CI_CORES=5` took 21.5 minutes from a fresh clone of commit
db15584 with an empty HOME and passed, against an aim of 20 minutes (the
apt step of `.ci/run` was not part of that run). Synthesis and placement
(about 20 minutes) set the time, and the tests, with mutants at about 8
minutes, run beside them. The scan shift simulation (about 20 minutes in
Icarus) runs in `make signoff` only. `make cts global-route route finish`
continue from the placed database, `make eco` (or `ECO=1` for the final
views) runs the timing ECO stage on the routed database, `make clock-report
CLOCK_STAGE=4_cts` measures a clock tree, `make timing-report
TIMING_STAGE=4_cts` reports its timing one corner a session, and `make
wire-correlation` compares the global-route estimate of wires with the
ECO stage's extraction.

On this machine (15 cores, 47 GB) the stages of run route-1 took: placement
5 minutes, the clock-tree stage 31, global routing and repair 61 (8
threads), detailed routing 93 (12 threads, 35 GB at its peak), the final
views and GDS 6, and the sign-off run 2 hours 40 minutes (8 jobs), most of
it in single-threaded timing sessions and the routing check's tiles.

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
