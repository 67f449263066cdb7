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

The picture is the routed design of run route-13 after detailed routing, before the ECO stage: signal and clock wires on
M2 to M7 with the power nets hidden. The shared units take the west of the
core, each engine's codeword pair stands at the west edge of its half, and
the interleave banks and context stores line the north and south edges to
the east. The placed design with its density map is in
`doc/images/ulbp_placed.png`, of run route-13 (drawn by `make picture`).

**The design is not signed off.** Run route-13 took the mended RTL of
commit ffc31c0 through the flow on the outline fixed at RTL freeze, and
sign-off has not run on it. Its detailed routing left 202 violations, and
its extracted setup read -305.5 ps before the ECO stage (runs/route-13).
The last sign-off run is route-10 (commit cfe69e6, the RTL before the
mends, on the same outline): SIGNOFF OPEN with 27 checks passed and size
open. Every figure below names its run: route-13's layout figures come from
commit ffc31c0, and the bench, coverage and mutant figures from sign-off's
function checks on commit d5723f1, whose RTL is that of ffc31c0.

## Run route-13

| | |
|---|---|
| Commit | ffc31c0 (stage inputs) |
| Run | route-13: `make views NUM_CORES=12` in a clone, recorded through the ECO stage's repair (runs/route-13) |
| Verdict | not run |
| Signed off | no |

Route-13 takes six RTL mends, the timing of `scan_en` in shift mode and the
outline fixed at RTL freeze through the flow from synthesis. The
flattened netlist of commit ffc31c0 counts 149,534 cells without buffers and
ties, and sign-off's size check, run alone on that synthesis, passes it
against the 150,000 that it allows.
Placement missed the placed-setup target on four paths into engine 1's
bank reader (-224.9 ps), which the clock-tree stage's repair closed (+1.4
ps setup, +19.9 ps hold). Global routing cleared its overflow only after
the router took the double spacing off engine 0's clock root net, and its
estimate then put one of engine 0's bank clocks at 434.4 ps. Repair
buffered that bank's address and enable pins for hold against that
estimate, and detailed routing, which took 98 minutes and left 202
violations by engine 0's bank stack, gave those buffered pins setup -305.5
ps once extracted, with the bank clock at 329.9 ps.
The ECO stage's repair, on its estimate, closed those paths to one
endpoint short of its 10 ps margin with 110 resized cells, 17 buffers and
202 hold buffers; its routing of the 3,229 touched nets was still running
when this was recorded, so no slack after the ECO is known.

Release 1.1 (commit a5e4140, run route-7) is still the latest release. Its
`--release` run ended SIGNOFF FAIL with 24 passed (size, rtl, routing, slack
and electrical failed). Release 1.0 (commit 4171909, run route-6) ended
SIGNOFF FAIL with 21 passed.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes. Route-10 built and checked them for commit cfe69e6; route-13 has not reached them. The
integration notes (document Integration) give the pin map of route-8, on the
same outline and pin constraints, the clock and the known misses of release
1.1.

## Targets and results

Each figure names the run that made it. Route-13 has not been through
sign-off, so its routed figures come from the flow's own extraction and
clock report; the sign-off figures are those of route-10 (commit cfe69e6,
the RTL before the mends, on the same outline).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -224.9 ps, ideal clocks, on four paths from engine 1's `qm` into its bank reader (missed; the clock-tree stage's repair closes them); route-8: +53.6 ps | route-13 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +1.4 ps, hold +19.9 ps at SS, placement parasitics | route-13 |
| Setup, routed, extracted | slack >= 0 | route-13, flow extraction: -305.5 ps at SS before the ECO (engine 0 bank 6 address and enable pins); after the ECO not measured; sign-off of route-10: +14.1 ps at SS, +183.4 ps at TT, +246.8 ps at FF | route-13, route-10 |
| Hold, routed, extracted | slack >= 0 | route-13, flow extraction: +12.8 ps at SS with `scan_en` held low, -7.9 ps with it released, before the ECO; after the ECO not measured; sign-off of route-10: +5.6 ps at FF, both modes | route-13, route-10 |
| Clock skew across flops | <= 80 ps | route-13 at global route: 62.6 ps at SS on the estimate; sign-off of route-10: 53.0 ps at SS | route-13 (`make clock-report CLOCK_STAGE=5_1_grt`), route-10 |
| Insertion to every flop and macro clock pin | <= 350 ps | route-13 at global route: flops at most 323.0 ps; one bank clock of engine 0 at 434.4 ps on the estimate, 329.9 ps in the ECO stage's extraction; route-10: 326.8 ps at SS | route-13, route-10 |
| Insertion through the divider | <= 420 ps | route-10: 296.4 ps at SS | route-10 |
| Hold buffers | < 10% of cell area | route-13 at global route: 3,587 cells, 1.23%; route-10 at sign-off: 3,360 cells, 1.12% | route-13, route-10 |
| SLVT cells | <= 35% of cells | route-13 at global route: 10.67%; route-10: 19.25% | route-13, route-10 |
| Clock pin slew | <= 60 ps at TT | route-10: 59.1 ps at the divider's `hold_count[0]`, 0 of 17,901 pins over | route-10, signoff clocks |
| Detailed routing and DRC | no violation | route-13: detailed routing left 202 violations; the ECO's routing was not finished; sign-off of route-10: 0 violations, opens and shorts, LVS passes, DRC passes on 141 windows | route-13, route-10 |
| Static IR drop per rail | <= 3% | route-10: 1.22% (signoff ir) | route-10 |
| Signal slew and capacitance | <= 320 ps | route-10: worst 305.1 ps at SS, capacitance worst 17.8 of 23.0 fF | route-10, signoff electrical |
| Engine throughput, bank mode | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.002 per lane; 1.000 at 64 lanes (`tests/run_bench.sh`) | signoff bench of commit d5723f1 |
| Engine throughput, direct mode | the same | 0.4956 words a cycle at 32 lanes, 0.991 per lane (missed, pending); 0.8865 at 64 lanes | signoff bench of commit d5723f1 |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | signoff bench of commit d5723f1 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 149,534 without buffers and ties, 17,967 flops (passes sign-off's bar of 150,000; over the plan's ceiling, specification section Size) | route-13, signoff size |
| Outline | fixed at RTL freeze: die 368.28 x 184.14 um | die 368.28 x 184.14 um (67,815 um2), core 366.12 x 181.98 um, 674 rows, 51.1% starting utilization | route-13 |
| Bench runs | all pass | 15 of 15 items under sign-off; 12 of 12 at 32 and 64 lanes in `tests/run_bench.sh` (commit c22b28e) | signoff bench of commit d5723f1 |
| Gate-level bench | every run from 3 random starts and all ones | route-10: both netlists pass every run from every start; not run on route-13 | route-10, signoff gatesim |
| Coverage | 90% lines and branches | 98.51% lines, 96.53% branches | signoff coverage of commit d5723f1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20; survivor 2 of the UCI pass is proved equivalent by `make proofs`, which passes on commit 7d1ecf9 (document Verification, section Mutant proofs) | signoff mutants of commit d5723f1 |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders (commit ffc31c0) | `make four-state` |
| Scan, 8 chains | every chain shifts a pattern through | route-10: passes on the final netlist, 17,901 flops; not run on route-13 | route-10 |
| Hand-off views | Liberty and LEF agree with the database | route-10: Liberty check at SS, TT and FF and abstract check pass; not built for route-13 | route-10 |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (runs route-6 to route-13). The runs before route-13 are recorded in
`runs/` with what each changed (runs/README).

Mended at commit ffc31c0 and laid out in route-13, each with a bench case
that fails on the RTL before the mend (specification, section RTL freeze,
and document Verification, bench cases):

- A preempt start that finds its victim ended in the same cycle runs as a
  plain start, and a displaced context ends only while another context
  runs. A later resume on that engine sent wrong UL-SCH bits (`preempt`).
- Code-block requests compare the context's own committed count until the
  multiplexer is loaded, so code block 2 is no longer requested on the
  previous context's count (`coding`).
- Short code blocks, whose rows hold at most 64 bits, stay in one bank half
  by index and may be requested up to one word ahead, so no legal E
  deadlocks the engine (`uci`). The resume bound for such contexts is
  117 + P cycles (specification, sections Code-block sequencing and
  Preemption).
- A URLLC grant preempts only while no engine is free (`schedule`).
- Cause 4 rejects Ncb > N as well as Ncb > 25,344 (`schedule`).
- `reg_clk_phase` follows the divider's toggle from any power-up state, as
  a flop of its own. The bench case (`reg_reset`) fails on the old RTL only
  from random power-up values (`+verilator+rand+reset+2`, seeds 1, 14, 17
  and 21 of 24), which the gate-level runs use and the RTL runs do not.
- Shift mode leaves `scan_en` free, so sign-off times its paths to every
  scan flop and clock gate against the 10 ns shift clock and the 4 ns port
  budget of the integration notes.
- The outline is the one fixed at RTL freeze again (674 rows, die 368.28 x
  184.14 um). The floorplan script builds exactly that die, and the
  floorplan check fails on any other (it failed on a copy shrunk by 2.16 x
  1.08 um).
- The documents answer thirteen points that a reader had to guess, and the
  hand-off views paragraph of the integration notes, which was false, is
  replaced.

Open, each with its figure in `signoff/pending`:

- Direct-mode throughput: 0.991 of the target rate at 32 lanes for a Qm 4
  block on three layers whose rows cross the filler bits and the end of the
  circular buffer 402 times (bench run `direct`, figure
  `direct_words_per_cycle` 0.4956). Bit selection makes such a row word in
  two or three takes. Every other direct-mode block of the run sends at the
  full rate (specification, section Throughput). A spare write register in
  the bank reader, measured and not applied, brings Qm 6 and 8 to the full
  rate at 64 lanes but changes nothing at 32 lanes.
- Route-13 is not signed off. Its detailed routing left 202 violations in
  one window by the west side of engine 0's bank stack, and the hold
  buffers that global-route repair put on bank 6's pins against an estimated
  bank clock 104.5 ps later than the extracted one cost 305.5 ps of setup
  (runs/route-13). The next run must repair hold at the macro pins on
  extracted clocks only, relieve that window, and then run the ECO stage,
  views and `make signoff --record`.

Weaknesses, found and left:

- The twelve bench runs took 36.9 s of simulation in sign-off's bench of
  commit d5723f1 on the shared machine, against the 40 s that sign-off
  allows.
- The pin map in the integration notes is that of route-8. Route-13 has the
  same outline and pin constraints, and its pins were not compared.
- The bench times some grants from a context's last word rather than its
  end (cases in the `direct`, `preempt` and `uci` runs). Each passes at 32
  and 64 lanes, but under other timing such a grant can meet a context that
  has not ended yet.
- Whether a URLLC grant checked in the cycle of its victim's end counts in
  `ENGINEn_PREEMPT` is not specified; it counts one now.
- If an engine becomes free during a table search while a URLLC grant's
  record write is delayed, the free engine can take an older waiting
  context first, and the grant waits.
- The cases of the item-1 race depend on the victim's size: with a 20-word
  victim the race is still hit and the old RTL passes.
- Placement rebuffers for timing with `rsz::fully_rebuffer`, a command of
  the resizer's test interface.
- Mutant 106's proof assumes a resume rule that is argued, not proved.
- The Liberty views give setup and hold at one input slew and output delays
  exact only at the assumed load; the boundary SDC's budgets count from the
  registers' mean clock arrival, which only a comment states.
- The clock report's port registers are those behind buffers only; registers
  behind logic are not counted there.
- The DRC check ran on 141 of the die's 703 windows; the rest were not
  checked.
- The gate-level bench draws each netlist's power-up values at random, so a
  fault that needs a rare power-up state shows only on some netlists. The
  four-state simulation covers the reset ports for any power-up state.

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
the ECO 26 and sign-off 74; route-10's sign-off took 89 minutes; route-13's detailed routing took 98 minutes (26.2 GB) and left 202 violations; in route-9 the ECO's routing stopped once with DRT-1231 and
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
