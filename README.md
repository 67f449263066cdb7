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

The picture is the routed design of run route-9: signal and clock wires on
M2 to M7 with the power nets hidden. The shared units take the west of the
core, each engine's codeword pair stands at the west edge of its half, and
the interleave banks and context stores line the north and south edges to
the east. The placed design with its density map is in
`doc/images/ulbp_placed.png`, now of run route-12 (the flattened netlist on
the 659-row outline, drawn by `make picture`).

**The design is not signed off.** The figures below come from run route-10:
`make signoff` with `SIGNOFF_FLAGS=--record` of commit cfe69e6 from
synthesis (RTL frozen at commit 79b7013 with the three changes after the
freeze that the specification lists). Every check passes but size, which is
open under its pending row. Release 1.1 (commit a5e4140, run route-7) is
still the latest release.

Since route-10 the flow's synthesis flattens the units inside each engine
and at the top level (commit 94fecda, run synth-7), which brings the count
to 147,097 cells without buffers, under the 150,000 that sign-off allows,
and the outline follows that netlist at 659 rows (commit 76ce0d4). Run
route-11 took the flattened netlist through the swap stage on the old
outline and found two faults, fixed in commits 76ce0d4 and 18d8d43. Run
route-12, the flattened netlist on the 659-row outline with the names kept,
reached global route without overflow at setup +2.7 ps and hold -4.4 ps,
and its detailed routing left 0 violations (runs/route-12). Neither has been
through sign-off.

## Run route-10

| | |
|---|---|
| Commit | cfe69e6 (stage inputs; commit 5bd384e at sign-off, which changes only documents) |
| Run | route-10: `make views NUM_CORES=12`, then `make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`, in a clone (runs/route-10) |
| Verdict | **SIGNOFF OPEN**, 27 checks passed; open: size |
| Signed off | no |

Route-10 takes the segmenter fix through the flow. The gate-level bench now
passes on both netlists from every random start, and setup, hold, the clock
pin slew, signal slew, routing, rtl and the views pass. What is still open,
with its row in `signoff/pending`: the cell count (159,484 against the
150,000 that sign-off allows).

Release 1.1 (commit a5e4140, run route-7) stands as recorded: its
`--release` run ended SIGNOFF FAIL with 24 passed (size, rtl, routing,
slack and electrical failed). Release 1.0 (commit 4171909, run route-6)
ended SIGNOFF FAIL with 21 passed.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes, and their
checks passed in route-10 (Liberty check at each corner, abstract check). The
integration notes (document Integration) give the pin map of route-8, the
clock and the known misses of release 1.1.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | +53.6 ps, ideal clocks, on port paths from `mod0_ready` (route-7: -149.3 ps) | route-8 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +12.9 ps, hold +9.8 ps at SS, placement parasitics (route-9: +23.6 and +20.4 ps) | route-10 |
| Setup, routed, extracted | slack >= 0 | sign-off: +14.1 ps at SS (`mod0_ready` to engine 0's `locate_start_previous[5]`), +183.4 ps at TT, +246.8 ps at FF; flow extraction -150.9 ps before the ECO, -15.2 ps after it and +13.7 ps after the swap (route-9: +15.8 ps) | route-10, signoff slack |
| Hold, routed, extracted | slack >= 0 | sign-off: +5.6 ps at FF, +16.6 ps at TT, +29.3 ps at SS, both modes (route-9: +2.6 ps) | route-10, signoff slack |
| Clock skew across flops | <= 80 ps | 53.0 ps at SS, 45.1 ps at FF, final parasitics (route-9: 50.8 ps) | route-10 |
| Insertion to every flop and macro clock pin | <= 350 ps | 326.8 ps at SS to engine 0 flops, engine 1 317.6 ps, shared flops 318.2 ps, macros at most 295.3 ps (route-9: 329.6 ps) | route-10 |
| Insertion through the divider | <= 420 ps | 296.4 ps at SS | route-10 |
| Hold buffers | < 10% of cell area | 3,360 cells, 1.12% | route-10 |
| SLVT cells | <= 35% of cells | 19.25% | route-10 |
| Clock pin slew | <= 60 ps at TT | 59.1 ps at the divider's `hold_count[0]`, 0 of 17,901 pins over (route-9: 55.9 ps) | route-10, signoff clocks |
| Detailed routing and DRC | no violation | detailed routing 32, the ECO's routing 0 left; sign-off routing: 0 violations, opens and shorts; LVS passes; DRC passes on 141 windows | route-10, signoff routing, lvs, drc |
| Static IR drop per rail | <= 3% | 1.22% (signoff ir) | route-10 |
| Signal slew and capacitance | <= 320 ps | worst 305.1 ps at SS, capacitance worst 17.8 of 23.0 fF | route-10, signoff electrical |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.002 per lane | signoff bench, route-10 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | signoff bench, route-10 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 159,484 without buffers and ties (missed); the flow's flattened synthesis of commit 94fecda gives 147,097 (synth-7), not yet signed off; 217,059 at 64 lanes (synth-3) | route-10, signoff size |
| Outline | 2:1 at 53% starting utilization, die at most 90,764 um2 | die 368.28 x 184.14 um (67,815 um2), core 366.12 x 181.98 um, 674 rows, 53.0% (route-8 to route-10); since commit 76ce0d4 die 360.18 x 180.09 um (64,865 um2), 659 rows, for the flattened netlist (route-12, not yet signed off) | route-8, route-12 |
| Bench runs | all pass | 15 of 15 under sign-off; 12 of 12 at 32 and 64 lanes in `tests/run_bench.sh` (commit 4153336) | route-10 |
| Gate-level bench | every run from 3 random starts and all ones | both netlists pass every run from every start (route-9's final netlist failed from its third start; RTL fixed in cfe69e6) | route-10, signoff gatesim |
| Coverage | 90% lines and branches | 98.90% lines, 97.06% branches | route-10, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; survivors 2 and 107 (106 of earlier draws) proved equivalent (`make proofs`, run on the RTL of commit 79b7013; neither unit changed since); survivor 101 (`tb_req_valid` without its reset gate) fails `core_reset` since commit 4153336, not yet under sign-off | route-10, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders; holds every core valid and ready low from the first edge of a core reset, and fails on the RTL of route-9 | route-10 |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 17,901 flops | route-10 |
| Hand-off views | Liberty and LEF agree with the database | Liberty check at SS, TT and FF and abstract check pass | route-10, `make check-views` |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (runs route-6 to route-10). Earlier work reduced the size
without any function cut (run synth-3, specification section Size), froze
the RTL at commit 79b7013 (specification, section RTL freeze), placed each
engine's codeword pair at its fence's west edge, blocked and padded the
mouths of the bank-stack channels (route-4), balanced the clock tree and met
hold (route-6), and made the rtl check pair the state registers (route-7).
In run route-8:

- Setup, hold and signal slew meet on extracted parasitics at every corner.
  The bank reader forms each bank's share of a take in a unit beside the
  bank, so its select is no longer a serial chain across the banks. Placed
  setup went from -149.3 to +53.6 ps, and sign-off's slack and electrical
  checks pass (specification, section RTL freeze, and runs/route-8).
- The rtl check pairs every register: the reader's last-take offset bit and
  the UCI multiplexer's even y marks and lane-0 bit, which synthesis removed
  as unread, are gone from the RTL. `make change-proofs` proves both units
  equal to their frozen copies.
- The bench run `straddles` kills the reader mutant that survived every
  earlier run (survivor 8 of `make function` at commit 251042a).
- The ECO gives the kept clock-rule wires patches of their full width before
  it routes, against the 41 M6 and M7 spacing violations of route-7, whose
  cause was the router reading those wires at 32 nm.
- A threshold-voltage swap stage follows the ECO (`make swap`). In route-8
  extraction read +14.9 ps after the ECO and the stage changed no cell.
- The outline is 674 rows (die 368.28 x 184.14 um), since the netlist with
  both changes needs it at 53% starting utilization.

In run route-9:

- The clock pin slew meets: a stray flop of a tree moves to the nearest
  leaf within 40 um, as well as to one at most half as far. 26 flops moved,
  none stayed, and the worst clock pin reads 55.9 ps at TT (document
  Floorplan and clocking, and runs/route-9).
- The swap stage took the ECO's extracted setup from -37.2 to +15.8 ps with
  18 cells.
- The segmenter's `tb_req_valid` is gated by its unit's reset, as the other
  core valids and readies are (commit cfe69e6, after route-9's gate-level
  simulation failed on it). The four-state simulation checks those ports
  from the first edge of a core reset, and `make change-proofs` proves the
  segmenter equal to its frozen copy.

In run route-10:

- The segmenter fix went through the flow from synthesis. The gate-level
  bench passes on both netlists from every random start, and every check
  but size passes (runs/route-10).
- Sign-off's mutant draw left one new survivor, `tb_req_valid` without its
  reset gate, since no bench run held a request into a core reset. The
  first reset of `core_reset` now does, and the mutant fails it (commit
  4153336, verification document, section Survivor of the segmenter fix).

Open, each with its figure in `signoff/pending`:

- Cell count: 159,484 cells without buffers and ties against the 150,000
  that sign-off allows (route-10). With every module kept, each multiplexer
  is about 44,000 and each engine core about 27,000. Run synth-6 measured
  register-level reductions of about 2,000 cells in all, not applied. Run
  synth-7 found that the flow's synthesis, once it flattens the units inside
  each engine and at the top level, gives 147,097 cells (commit 94fecda),
  and the flow now does so. That netlist has not been through sign-off; its
  run route-12 is routed with 0 violations, and its extraction, ECO, views
  and sign-off are still to run.
- The outline: 659 rows (die 360.18 x 180.09 um) since commit 76ce0d4, for
  the flattened netlist. The pin map in the integration notes is still that
  of route-8.

Weaknesses, found and left:

- Placement rebuffers for timing with `rsz::fully_rebuffer`, a command of
  the resizer's test interface.
- Mutant 106's proof assumes a resume rule that is argued, not proved.
- The kept-half check counts writes to the half but does not compare data;
  no run takes a queued word into the port register in a load cycle; the
  branches for a block request in the cycle of a preemption
  (`rtl/ulbp_engine.sv`) are never covered.
- The `straddles` run kills the reader mutant only while the next block
  loads within the modulator's 200-cycle throttle; its check shows that the
  throttle happened, not that the losing state was reached.
- Engine 1's pin channel west of its codeword pair holds none of its cells
  (run place-17).
- The Liberty views give setup and hold at one input slew and output delays
  exact only at the assumed load; the boundary SDC's budgets count from the
  registers' mean clock arrival, which only a comment states.
- Global routing and the ECO repair on wire estimates that extraction reads
  heavier on the bank readers' nets: route-8 read +24.9 ps at global route
  and -113.9 ps on the extracted routing before the ECO. The ECO's repair
  closed it on this run; the swap stage is the scripted step for what an ECO
  leaves.
- The ECO's hold repair at a 10 ps margin left +4.5 ps at FF in route-8,
  +2.6 ps in route-9 and +5.6 ps in route-10 (sign-off); route-7 read
  -4.0 ps at a 10 ps margin, and a 20 ps margin needed more buffers than the
  repair may insert.
- The clock pin slew read 59.1 ps at TT in route-10, 0.9 ps under the
  limit, at the divider's `hold_count[0]`.
- The flattened netlist places with less setup slack on the bank reader's
  paths from `qm` (route-11: -106.2 ps at placement on the 674-row
  outline, route-10: met), and the clock-tree stage's repair leaves it thin
  (+2.8 ps). Its ECO left hold -15.0 ps at FF on scan shift hops in route-11,
  while reading incomplete parasitics (runs/route-11).
- Reductions of the RTL itself were measured and not applied (runs synth-6
  and synth-8); they stay available if the flattened netlist cannot close.
- The ECO's patches over the clock-rule wires stay in the database and the
  DEF as RECT entries, which count in the database's wire length
  (about 1,550 um, 0.1%); extraction and the merged GDS do not change
  (checked on route-7's routed database).
- The clock report's port registers are those behind buffers only (344);
  registers behind logic are not counted there.
- The DRC check ran on 141 of the die's 703 windows in route-7, route-9
  and route-10; the rest were not checked.
- The gate-level bench draws each netlist's power-up values at random, so a
  fault that needs a rare power-up state shows only on some netlists: the
  `tb_req_valid` fault passed every random start of route-8 and of route-9's
  synthesized netlist. The four-state simulation now covers the reset ports
  for any power-up state.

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
| `make change-proofs` | proves the units changed after the RTL freeze equal to their frozen copies, outside CI |
| `make measure-trunk` | times the clock trunk, gates and trees at SS on the floorplan (run trunk-1) |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/ulbp/` |
| `make -k -j4 signoff` | every stage to GDS, then the whole `signoff run` beside the project's clock report, scan shift and four-state simulations, the hand-off views and their checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture-routed` | the routed picture above |
| `tests/run_bench.sh [NAME]` | the bench alone in Verilator |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a folder elsewhere.

`make ci CI_CORES=5` took 21.5 minutes from a fresh clone of commit
db15584 with an empty HOME and passed, against an aim of 20 minutes (the
apt step of `.ci/run` was not part of that run). `make ci CI_CORES=2` took
27.4 minutes on a fresh clone of commit 18d8d43, beside a flow run, and
passed. Synthesis and placement
(about 20 minutes) set the time, and the tests, with mutants at about 12
minutes, run beside them. `make cts global-route route finish` continue from
the placed database, `make eco` runs the timing ECO stage on
the routed database, `make swap` the threshold-voltage swap on the ECO's
extracted routing, whose result the final views take unless `ECO=0` (or
`SWAP=0` for the ECO's own), `make views` and `make check-views`
write and check the hand-off views, `make clock-report CLOCK_STAGE=4_cts`
measures a clock tree, `make timing-report TIMING_STAGE=4_cts` reports its
timing one corner a session, `make wire-correlation` compares the
global-route estimate of wires with the ECO stage's extraction, and
`make check-names` checks that the flops of unpacked arrays in the
synthesized netlist are named by element (run synth-4; it also runs in CI),
and `make unit-table` counts cells and flops per unit in a synthesis of its
own that keeps every module (run synth-7).

On this machine (15 cores, 47 GB) the stages of run route-7 took, at 12
threads: synthesis 9 minutes, floorplan and power grid 1, placement 18, the
clock-tree stage 15, global routing and repair 21, detailed routing 55
(27.0 GB at its peak), the ECO stage 28 (its routing of the touched nets 20,
28.7 GB at its peak), the final stage 2 and the views about 10. Its
`signoff run --record` took 80 minutes at 12 jobs, alone on the machine.
In route-8 detailed routing took 48 minutes (26.8 GB at its peak), the
swap stage 8 minutes; in route-9 detailed routing took 49 minutes (26.9 GB),
the ECO 26 and sign-off 74; route-10's sign-off took 89 minutes; in route-9 the ECO's routing stopped once with DRT-1231 and
ran clean on its second attempt. Route-6's ECO took 74 minutes, 50 of them in its fallback routing of the
whole design. Detailed routing and a sign-off run together exceed the
memory, and so do two sign-off runs (route-6's `make signoff` run was
stopped that way).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, review table, verification plan |
| `rtl/` | the RTL, one module per file, except the bank reader's share unit, which stands in the reader's file |
| `sim/models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/` | cases, model checks, four-state and scan shift simulations |
| `constraints/` | SDC for modes func and shift |
| `flow/` | synthesis settings and the flow's Tcl stages and checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table and the record of each run that decided something |
