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
`doc/images/ulbp_placed.png` (run route-9, drawn by `make picture`'s
commands).

**The design is not signed off.** The figures below come from run route-9:
`make signoff` with `SIGNOFF_FLAGS=--record`, restarted at the clock-tree
stage on route-8's build, at commit 3339279 (RTL frozen at commit 79b7013
with the two changes after the freeze that the specification lists). Commit
cfe69e6 then fixed the segmenter's `tb_req_valid` in reset, which route-9's
gate-level simulation found; that RTL has been through the bench, the
four-state simulation and the change proofs, but not yet through the flow
and sign-off. Release 1.1 (commit a5e4140, run route-7) is still the latest
release.

## Run route-9

| | |
|---|---|
| Commit | 3339279 (stage inputs; later commits change the segmenter's RTL, its checks, notes, `signoff/pending` and the README) |
| Run | route-9: `make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` in a clone, from the clock-tree stage on route-8's build (runs/route-9) |
| Verdict | **SIGNOFF FAIL**, 25 checks passed; failed: gatesim (the final netlist from its third random start) and clocks (only on its stale pending row, removed since); open: size |
| Signed off | no |

Route-9 closes the clock pin slew: the clock-tree stage now moves a stray
flop to the nearest leaf of its tree when that leaf is within 40 um, and the
worst clock pin reads 55.9 ps at TT (route-8: 63.7 ps). Setup, hold, signal
slew, routing and rtl pass as in route-8.

Its gate-level simulation of the final netlist failed every run from the
third random start: `tb_req_valid` stayed high one edge into the core reset,
since the segmenter's request register was the one core valid that its
unit's reset stage did not gate. The RTL is fixed in commit cfe69e6
(specification, section RTL freeze), and the four-state simulation now
checks every core valid and ready from the first edge of a core reset and
fails on the old RTL. What is still open, with its row in
`signoff/pending`: the cell count (160,110 against the 150,000 that
sign-off allows).

Release 1.1 (commit a5e4140, run route-7) stands as recorded: its
`--release` run ended SIGNOFF FAIL with 24 passed (size, rtl, routing,
slack and electrical failed). Release 1.0 (commit 4171909, run route-6)
ended SIGNOFF FAIL with 21 passed.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes, and their
checks passed in route-9 (Liberty check at each corner, abstract check). The
integration notes (document Integration) give the pin map of route-8, the
clock and the known misses of release 1.1.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | +53.6 ps, ideal clocks, on port paths from `mod0_ready` (route-7: -149.3 ps) | route-8 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +23.6 ps, hold +20.4 ps at SS, placement parasitics | route-9 |
| Setup, routed, extracted | slack >= 0 | sign-off: +15.8 ps at SS (`tb_valid` to the segmenter's `response_complete`), +159.1 ps at TT, +223.2 ps at FF; -15.5 ps before the ECO, -37.2 ps after it and +15.8 ps after the swap (route-8: +15.2 ps) | route-9, signoff slack |
| Hold, routed, extracted | slack >= 0 | sign-off: +2.6 ps at FF, +12.9 ps at TT, +27.3 ps at SS, both modes (route-8: +4.5 ps) | route-9, signoff slack |
| Clock skew across flops | <= 80 ps | 50.8 ps at SS, 46.2 ps at FF, final parasitics (route-8: 44.2 ps) | route-9 |
| Insertion to every flop and macro clock pin | <= 350 ps | 329.6 ps at SS to engine 0 flops, engine 1 322.2 ps, shared flops 315.1 ps, macros at most 280.6 ps (route-8: 324.7 ps) | route-9 |
| Insertion through the divider | <= 420 ps | 315.2 ps at SS | route-9 |
| Hold buffers | < 10% of cell area | 3,414 cells, 1.13% | route-9 |
| SLVT cells | <= 35% of cells | 19.25% | route-9 |
| Clock pin slew | <= 60 ps at TT | 55.9 ps, 0 of 17,901 pins over (route-8: 63.7 ps at 1 pin) | route-9, signoff clocks |
| Detailed routing and DRC | no violation | detailed routing and the ECO's routing: 0 left; sign-off routing: 0 violations, opens and shorts; LVS passes; DRC passes on 141 windows | route-9, signoff routing, lvs, drc |
| Static IR drop per rail | <= 3% | passes (signoff ir) | route-9 |
| Signal slew and capacitance | <= 320 ps | worst 309.5 ps at SS, capacitance worst 19.0 of 23.0 fF | route-9, signoff electrical |
| Engine throughput | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.002 per lane | signoff bench, route-9 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | signoff bench, route-9 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 160,110 without buffers and ties (missed); 217,059 at 64 lanes (synth-3) | route-9, signoff size |
| Outline | 2:1 at 53% starting utilization, die at most 90,764 um2 | die 368.28 x 184.14 um (67,815 um2), core 366.12 x 181.98 um, 674 rows, 53.0% | route-8 |
| Bench runs | all pass | 15 of 15 under sign-off; 12 of 12 at 32 and 64 lanes in `tests/run_bench.sh` | route-9, commit 251042a |
| Gate-level bench | every run from 3 random starts and all ones | synthesized netlist passes; final netlist fails all 12 runs from its third random start (`tb_req_valid` high in reset; RTL fixed in cfe69e6, not yet through the flow) | route-9, signoff gatesim |
| Coverage | 90% lines and branches | 98.90% lines, 97.06% branches | route-9, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; survivors 2 and 106 proved equivalent (`make proofs`, run on the RTL of commit 79b7013; neither unit changed since) | route-9, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders (route-9); since cfe69e6 it also holds every core valid and ready low from the first edge of a core reset, and fails on the RTL of route-9 | route-9, commit cfe69e6 |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 17,901 flops | route-9 |
| Hand-off views | Liberty and LEF agree with the database | Liberty check at SS, TT and FF and abstract check pass | route-9, `make check-views` |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (runs route-6 to route-9). Earlier work reduced the size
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

Open, each with its figure in `signoff/pending`:

- Cell count: 160,110 cells without buffers and ties against the 150,000
  that sign-off allows. Each multiplexer is about 44,000 and each engine core
  about 27,000. Run synth-6 measured register-level reductions across the
  engine core, the multiplexer and the shared units: about 2,000 cells in
  all, not applied. The miss needs a different UCI fetch buffer or
  multiplexer pipeline.

Not yet signed off:

- The RTL of commit cfe69e6 (the segmenter fix) has not been through
  sign-off. Route-9's final netlist fails the gate-level bench from its third
  random start on the old RTL. A build of cfe69e6 from synthesis
  (`make views NUM_CORES=12` in a clone) ran through the views: 159,506
  cells without buffers in synthesis's unit table (673 rows needed, 674
  frozen), no global-route overflow, 32 violations after detailed routing
  and 0 after the ECO's routing, and on the flow's own extraction setup
  -150.9 ps before the ECO, -15.2 ps after it and +13.7 ps after the swap
  at SS, hold +5.6 ps at FF. Sign-off was not run on it.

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
- The ECO's hold repair at a 10 ps margin left +4.5 ps at FF in route-8 and
  +2.6 ps in route-9 (sign-off); route-7 read -4.0 ps at a 10 ps margin, and a 20 ps margin
  needed more buffers than the repair may insert.
- The ECO's patches over the clock-rule wires stay in the database and the
  DEF as RECT entries, which count in the database's wire length
  (about 1,550 um, 0.1%); extraction and the merged GDS do not change
  (checked on route-7's routed database).
- The clock report's port registers are those behind buffers only (344);
  registers behind logic are not counted there.
- The DRC check ran on 141 of the die's 703 windows in route-7 and
  route-9; the rest were not checked.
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
apt step of `.ci/run` was not part of that run). Synthesis and placement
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
synthesized netlist are named by element (run synth-4; it also runs in CI).

On this machine (15 cores, 47 GB) the stages of run route-7 took, at 12
threads: synthesis 9 minutes, floorplan and power grid 1, placement 18, the
clock-tree stage 15, global routing and repair 21, detailed routing 55
(27.0 GB at its peak), the ECO stage 28 (its routing of the touched nets 20,
28.7 GB at its peak), the final stage 2 and the views about 10. Its
`signoff run --record` took 80 minutes at 12 jobs, alone on the machine.
In route-8 detailed routing took 48 minutes (26.8 GB at its peak), the
swap stage 8 minutes; in route-9 detailed routing took 49 minutes (26.9 GB),
the ECO 26 and sign-off 74, and the ECO's routing stopped once with DRT-1231 and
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
