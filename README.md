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

The picture is the routed design of run route-16 after the final stage:
signal and clock wires on M2 to M7 with the power nets hidden. The shared
units take the west of the core, each engine's codeword pair stands at the
west edge of its half, and the interleave banks and context stores line the
north and south edges to the east. The placed design with its density map is
in `doc/images/ulbp_placed.png`, of run route-15 (drawn by `make picture`).

**The design is not signed off.** Run route-15 took the RTL of commit
225158a through the whole flow on the outline fixed at RTL freeze, with the
flow scripts of commit a6db55a, and ran `make signoff --record` on commit
1158ade. Sign-off fails on two checks: size (150,241 cells without buffers
and ties, against a bar of 150,000) and electrical (7 pins over the 320 ps
slew limit at SS, worst 340.2 ps, all on one net). Setup (+2.7 ps at SS),
hold (+4.8 ps at FF), clocks (clock pin slew now under 60 ps at TT), LVS,
DRC, the rtl and equivalence checks, the bench, gate-level simulation,
coverage, mutants, IR drop and the lock pass. The run ended `SIGNOFF FAIL
ulbp (not signed off): 25 passed; failed: size, electrical; open: goals`
(the direct-mode throughput row). Every figure below names its run.

Commit 9418880 mends two faults of that RTL, and commit a008fb3 adds the
bench cases that fail before the mends (section What is closed and what is
open). Synthesis of the mended RTL passes sign-off's size check on its own
at 149,659 cells (run synth-10). Run route-17 lays it out from synthesis;
section Run route-17 gives how far it got. The last layout that finished is
route-16, of the RTL before the mends, and it was not signed off.

## Run route-17 (mended RTL, layout not finished)

| | |
|---|---|
| Commit | 9418880 (RTL with both mends, flow scripts of 9e5b3fe) through detailed routing; the ECO stage ran again with the ECO script of ff4d215 and then of 6cfc5c1; the figures come from those runs, recorded at the commit that adds this table |
| Run | route-17: `make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` in a clone of 9418880, reusing the synthesis of run synth-10 (runs/route-17) |
| Stage reached | the ECO stage, whose routing leaves one M3 short that two ways of routing the net again did not remove; slew rounds, swap, final stage, views and sign-off not run |
| Verdict | none: sign-off has not run on this layout |

| Figure | Route-17 (flow) | Route-16 (flow) |
|---|---|---|
| Cells without buffers and ties | 149,659, sign-off's size check alone, pass (synth-10) | 149,752, the same way (synth-9) |
| Placed setup at SS, ideal clocks | -165.5 ps | -16.9 ps |
| Clock-tree stage, placement parasitics | setup +1.9 ps, hold +21.6 ps | +0.3 ps, +22.5 ps |
| Global route | 0 overflow after 54 extra iterations, NDR taken off `clock_engine0_out`; after repair setup +1.0 ps, hold -44.0 ps on macro inputs only | 51 iterations, the same NDR; -3.5 ps, -19.2 ps |
| Detailed routing | 59 min, 33 violations, taken up by the ECO's routing | 89 min, 2 violations |
| ECO | extraction -117.4 ps setup, -7.0 ps hold at SS; 692 cells and 2,079 nets repaired; its routing stopped once with DRT-1231 and left one M3 short to a VDD via stack | -124.1 ps, -10.0 ps; 1,454 cells; no DRT-1231, 0 violations |
| Setup at SS on the ECO's routing | -83.0 ps (before the routing's retry) | -29.9 ps |

Size and signal slew stay open until sign-off passes them on this layout.

## Run route-16 (RTL before the mends, layout done, not signed off)

| | |
|---|---|
| Commit | flow scripts of 9e5b3fe, RTL of 225158a; commit 10a9c17 changes only the ECO rounds' output date in the Makefile |
| Run | route-16: `make views NUM_CORES=12` in a clone of 9e5b3fe, reusing the synthesis of run synth-9 (runs/route-16) |
| Verdict | none yet: `make views` ended without error (GDS and views at SS, TT and FF), and `make signoff` has not run on this layout |

| Figure | Route-16 (flow) | Route-15 |
|---|---|---|
| Cells without buffers and ties | 149,774; sign-off's size check alone on this netlist: 149,752, pass | 150,241 (sign-off, fail) |
| Detailed routing | 89 min, 2 violations, cleared by the ECO's routing | 89 min, 7 violations |
| Setup at SS, extraction before the swap | -29.9 ps | -99.0 ps |
| Slew and capacitance after the ECO's routing | 0 violations, so both slew rounds kept the database | 31, then 7 pins at 340.2 ps after the round's routing |
| Swap stage | 41 cells to SLVT, setup +10.7 ps at SS, hold +6.4 ps at FF | 318 cells, +2.7 ps and +4.8 ps |
| Clock report on the final extraction | insertion at most 331.0 ps at SS, skew 41.9 ps at SS and 37.4 ps at FF, 3,350 hold buffers (1.14%), SLVT 10.25% | 338.6 ps, 53.2 and 49.1 ps, 2,979 (1.02%), 11.16% |
| rtl and equiv checks | pass on the netlist before scan insertion (`--only rtl,equiv`, runs/synth-9) | pass (sign-off) |

Route-16 carries the RTL of commit 225158a without the mends of commit
9418880, so it will not be signed off. Its figures stay here as the last
finished layout.

## Run route-15

| | |
|---|---|
| Commit | 1158ade (RTL of 225158a, flow scripts of a6db55a) |
| Run | route-15: `make views NUM_CORES=12` in a clone of 225158a from synthesis, fast-forwarded to 1158ade (documents, bench cases and case generator only), then `make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` with the locked limits beside the clone (runs/route-15) |
| Verdict | SIGNOFF FAIL, 25 passed; failed: size, electrical (slew); open: goals |
| Signed off | no |

Route-15 takes the two RTL mends of commit 225158a, engine clock leaves of
at most 32 flops and a second ECO round for slew through the whole flow.
Detailed routing took 89 minutes and left 7 violations at the bank pins,
which the ECO's routing cleared. Extraction read setup -130.0 ps at SS before
the ECO and -101.5 ps after it. The slew round buffered 15 nets, and the swap
stage moved 318 cells to SLVT, which gave +2.7 ps at SS with hold +4.8 ps at
FF on the flow's final extraction; sign-off reads the same.

The clock pin slew miss of route-14 is gone. The signal slew miss moved to
one net of engine 0 that a placement buffer drives 80 um west. It read
188.3 ps before the slew round; that round's own routing rerouted it with
more wire, and no later stage checks slew.
Synthesis of the mended RTL gives 707 cells more than route-14's, 241 over
sign-off's size bar; the flow's later stages add none.

Release 1.1 (commit a5e4140, run route-7) is still the latest release. Its
`--release` run ended SIGNOFF FAIL with 24 passed (size, rtl, routing, slack
and electrical failed). Release 1.0 (commit 4171909, run route-6) ended
SIGNOFF FAIL with 21 passed.

The hand-off views (GDS with fill, netlists, LEF abstract, Liberty at SS, TT
and FF, SPEF per corner, SDC per mode and the boundary SDC) are built into
`build/ulbp/` by `make views`, which `make signoff` includes. Route-15 built
and checked them. The integration notes (document Integration) give the pin
map, the clock and the known misses of release 1.1.

## Targets and results

Each figure names the run that made it. Route-15's figures come from
commit 1158ade (RTL of 225158a, flow scripts of a6db55a); the function
figures from the same sign-off run unless marked.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -221.0 ps (TNS -0.52 ns), ideal clocks (missed; the clock-tree stage's repair closes it); route-8: +53.6 ps | route-15 |
| Setup and hold after the clock-tree stage | slack >= 0 | setup +5.4 ps, hold +27.9 ps at SS, placement parasitics | route-15 |
| Setup, routed, extracted | slack >= 0 | sign-off: +2.7 ps at SS, +183.4 ps at TT, +267.3 ps at FF in mode func; mode shift +4.61 ns at SS. Before the swap stage the flow's extraction read -99.0 ps at SS, and 318 cells moved to SLVT | route-15 |
| Hold, routed, extracted | slack >= 0 | sign-off: +4.8 ps at FF and +13.5 ps at TT in both modes, +26.5 ps at SS (+26.8 ps in mode shift) | route-15 |
| Clock skew across flops | <= 80 ps | 53.2 ps at SS, 49.1 ps at FF | route-15 (clock report on the final parasitics) |
| Insertion to every flop and macro clock pin | <= 350 ps | flops at most 338.6 ps (engine 0), macros at most 304.8 ps at SS | route-15 (clock report) |
| Insertion through the divider | <= 420 ps | 321.1 ps at SS | route-15 (clock report) |
| Hold buffers | < 10% of cell area | 2,979 cells, 217.17 um2, 1.02% | route-15 (clock report) |
| SLVT cells | <= 35% of cells | 18,499 of 165,757, 11.16% | route-15 (clock report) |
| Clock pin slew | <= 60 ps at TT | sign-off's clocks check passes; a query of the 18,046 flop and clock-gate clock pins on sign-off's TT parasitics, outside sign-off, reads 47.1 ps at worst (route-14: 69.1 ps, 13 over) | route-15, signoff clocks |
| Detailed routing and DRC | no violation | detailed routing left 7 violations at the bank pins, which the ECO's routing cleared (0, and 0 after the slew round); sign-off's LVS and DRC pass | route-15 |
| Static IR drop per rail | <= 3% | 1.22% on VDD and on VSS (8.54 mV worst) | route-15, signoff ir |
| Signal slew and capacitance | <= 320 ps | missed: sign-off finds 7 pins over 320 ps at SS, worst 340.2 ps, all loads of `u_engine0/net52301`, which a BUFx2 placed at x = 306 um drives 80 um west with 28.7 fF of wire; 297.7 ps at TT; capacitance passes | route-15, signoff electrical |
| Engine throughput, bank mode | 1 word per cycle per engine at 64 lanes, scaled by LANES | 0.501 words a cycle at 32 lanes, 1.002 per lane; 1.000 at 64 lanes | route-15, signoff bench; 64 lanes: `tests/run_bench.sh` of commit d5723f1 |
| Engine throughput, direct mode | the same | 0.4956 words a cycle at 32 lanes, 0.991 per lane (missed, pending); at 64 lanes 0.8865 in the direct run and 0.880 for a Qm 6 block on three layers, where the bank write register waits (specification, section Throughput) | route-15, signoff bench and goals; 64 lanes: bench simulation of commit e09e8ea |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles; 8 cycles on commit a008fb3 | route-15, signoff bench; `make function` on a008fb3 |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | missed: 150,241 without buffers and ties, 18,043 flops, 241 over sign-off's bar (route-14: 149,534); over the plan's ceiling too (specification section Size). The mended RTL of commit 9418880 gives 149,659 and 18,057 flops, and sign-off's size check alone passes on that netlist | route-15, signoff size; synth-10, `signoff run --only size` |
| Outline | fixed at RTL freeze: die 368.28 x 184.14 um | die 368.28 x 184.14 um (67,815 um2), core 366.12 x 181.98 um, 674 rows | route-15 |
| Bench runs | all pass | 15 of 15 items (46 s of simulation); on commit a008fb3 15 of 15 (27.2 s), and 12 of 12 at 32 and 64 lanes in `tests/run_bench.sh` | route-15, signoff bench; `make function` and `tests/run_bench.sh` on a008fb3 |
| Gate-level bench | every run from 3 random starts and all ones | 24 of 24 items: both netlists pass every run from every start | route-15, signoff gatesim |
| Coverage | 90% lines and branches | 98.59% lines, 96.76% branches; on commit a008fb3 98.59% and 96.77% | route-15, signoff coverage; `make function` on a008fb3 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20; survivor 2 of the UCI pass is proved equivalent by `make proofs`, which passes on commit 7d1ecf9 (document Verification, section Mutant proofs). On commit a008fb3 the same: 29 of 30 and 20 of 20, with the same survivor | route-15, signoff mutants; `make function` on a008fb3 |
| Four-state reset simulation | no unknown control output | passes, 4 reset orders | route-15 (`make signoff`) |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 8 chains, 18,043 flops | route-15 (`make signoff`) |
| Hand-off views | Liberty and LEF agree with the database | Liberty check of the late and early views at SS, TT and FF and the abstract check pass | route-15 (`make check-views`) |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the RTL with every bench run passing bit-exact against the model at
32 and 64 lanes, the constraints for both modes, and the whole flow from
synthesis to GDS and the hand-off views, which ran end to end from a fresh
clone (runs route-6 to route-15). The runs are recorded in `runs/` with what
each changed (runs/README).

Mended at commit ffc31c0 and laid out in route-14, each with a bench case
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

Mended at commit 225158a and laid out in route-15, each with a bench
case that fails on the RTL before the mend (specification, section RTL
freeze, and document Verification, bench cases):

- A context displaced after its load and before its multiplexer started
  keeps its `c_init` in record word 1 and takes it back at its
  resume, and a context displaced before its first load runs as a new
  context at its resume. A carrier write while such a context was displaced
  changed its scrambling (`preempt`, with displacements 0 to 4 cycles after
  a start and a second preemption before the first word).
- No engine takes a waiting context or resumes a displaced one while a
  descriptor is checked, or while an accepted descriptor that did not start
  at its check waits for its table insert. A URLLC grant that beats every
  waiting context starts at its check on an engine that holds nothing after
  that cycle, through the preempt sequence and with nothing displaced, so
  its first codeword read follows T0 by 8 cycles (all 9 such starts in the
  twelve bench runs of commit 6b6b7b0, counted by a probe in a throw-away
  copy of the scheduler). Such a grant, checked as
  a freed engine took a waiting context, waited for that whole context
  (`schedule`).

Mended at commit 9418880, each with a bench case of commit a008fb3 that
fails on the RTL before the mend at 32 and 64 lanes (specification,
sections Contexts and scheduling, Preemption and RTL freeze). Their layout,
route-17, has not finished:

- A resumed context that is displaced again before its multiplexer is
  loaded keeps its record, and the engine holds the code-block progress
  that it made since its resume for its next resume. The engine kept only
  the record of the first displacement, so a context that had asked for
  code block 0 after its resume asked for it again after its second resume
  (`preempt`).
- An engine that holds nothing after a URLLC grant's check keeps the grant
  from preempting only while no other context waits. Such an engine took a
  waiting context that beat the grant, and the grant waited behind it for
  that whole context instead of preempting the running context whose
  deadline it beat (`schedule`).

Mended in the flow at commit a6db55a and laid out in route-15:

- Clock pin slew: route-14 read 13 of 17,967 clock pins over 60 ps at TT
  (worst 69.1 ps), all on one 41-sink leaf of engine 0's tree. A leaf of
  the engine trees now drives at most 32 flops (285 and 284 leaves in
  route-15 against 235 and 238), and route-15's clocks check passes.
- Route-14's signal slew misses, on engine 1's bank write-data nets that
  the first ECO round had rerouted, do not recur in route-15. A second ECO
  round (stage `5_slew`, `make slew`) now extracts the first round's
  routing and repairs slew and capacitance alone before the swap stage. In
  route-15 it buffered 15 nets, and its own routing left the one miss that
  is open below.

Open:

- Size (sign-off fails): 150,241 cells without buffers and ties against
  sign-off's bar of 150,000 (route-15). The RTL mends of commit 225158a
  added 707 cells in synthesis; the flow's later stages add none. Since
  commit 9e5b3fe synthesis carries constants, unused outputs and joined
  inputs across the engines' ports (runs/synth-9). The same RTL then gives
  149,774 cells without buffers and ties, and sign-off's size check alone
  passes on that netlist at 149,752. The mended RTL of commit 9418880
  gives 149,659 by the same check (runs/synth-10). Run route-17 lays it
  out; until it is signed off, size stays open.
- Signal slew (sign-off fails): 7 pins over 320 ps at SS in route-15, worst
  340.2 ps, all loads of one net of engine 0 that a placement buffer at
  x = 306 um drives 80 um west. On the slew round's input the net had
  22.3 fF and read 188.3 ps. None of its cells changed, but the round's
  routing rerouted it to 28.7 fF, and no stage checks slew after that
  routing; the swap stage, which reads its extraction, repairs setup alone.
  The flow now runs the slew round twice (commit f28553e), the
  second on the first one's extracted routing. On route-15's database the
  second round's measurement and repair found exactly these 7 pins and
  buffered their net (5 buffers in 7 nets); its routing was not run. In
  route-16, with the change, extraction of the ECO's routing showed no slew
  or capacitance violation, so both rounds kept the database and did not
  reroute. Route-17, of the mended RTL, must show the same before sign-off
  can pass it; until then slew stays open.
- Routing of route-17: the ECO's routing left one M3 short between a
  write-data net of engine 1's context store and the M3 pad of a VDD via
  stack. Since commit ff4d215 the ECO's routing routes the nets of the
  violations it leaves again, and since commit 6cfc5c1 each retry blocks
  the spot for them. Neither removed it: the retry left the same short at
  the same place (runs/route-17). Route-17 has not passed its ECO stage,
  and the last finished layout is route-16, of the RTL before the mends.
- Direct-mode throughput (`signoff/pending`, goals row open): 0.991 of
  the target rate at 32 lanes for a Qm 4
  block on three layers whose rows cross the filler bits and the end of the
  circular buffer 402 times (bench run `direct`, figure
  `direct_words_per_cycle` 0.4956). Bit selection makes such a row word in
  two or three takes. Every other direct-mode block of the run sends at the
  full rate (specification, section Throughput). At 64 lanes long blocks
  at Qm 6 and 8 fall to between 0.880 and 0.953 of the rate, with the
  modulator always ready. Bit selection then writes one row word a cycle,
  and the bank write register waits in every Qm-th cycle while the reader
  reads all Qm banks. The same blocks send at the full rate in a simulation
  whose banks take a read and a write in one cycle.

Weaknesses, found and left:

- The twelve bench runs took 46 s of simulation in route-15's sign-off
  (42 s in route-14's), on the shared machine beside the project's own
  reports, against the 40 s above which sign-off notes that gatesim and
  mutants slow down. On commit a008fb3, with the new cases, `make function`
  at 3 jobs beside a placement run read 27.2 s, so the time depends on the
  load beside it.
- Global routing cleared its last overflow in route-14 only by taking the
  double spacing off `clock_engine0_out` (GRT-0273, 61 extra iterations).
  Route-15 needed 7 extra iterations and kept it. Where route-14's
  congestion lay was not found, so another placement can meet it again.
- The ECO's repair judges rerouted nets on their placement: in route-15 it
  estimated +10.3 ps and extraction of its routing read -101.5 ps, which the
  swap stage's 318 SLVT cells closed to +2.7 ps at SS. Setup and hold at
  sign-off have under 5 ps of margin.
- The ECO's routing stops with DRT-1231 on its first attempt on the same
  pin in route-14 and route-15, and on another pin in route-17. In route-15 the second attempt, with that
  pin's net routed again, was run on its own outside make, since the first
  had stopped on the same database and repair before; `make views` then
  went on from its database. The make rule runs both attempts.
- The bench times some grants from a context's last word rather than its
  end (cases in the `direct`, `preempt` and `uci` runs). Each passes at 32
  and 64 lanes, but under other timing such a grant can meet a context that
  has not ended yet.
- Whether a URLLC grant checked in the cycle of its victim's end counts in
  `ENGINEn_PREEMPT` is not specified; it counts one now.
- A URLLC grant checked while the waiting table is searched, with an
  engine free and other contexts waiting, preempts a running context whose
  deadline it beats, even when it would be the earliest waiting context
  once the search ends. A non-URLLC grant that a free engine takes from the
  waiting table reads its first codeword 12 cycles after T0.
- No bench case displaces a resumed context whose multiplexer had started
  before its first displacement between its resume and its multiplexer
  load. By the RTL, that load comes in the first cycle of the run state and
  a code-block request in the second at the earliest, and a probe over
  eight bench runs at 32 lanes saw all 31 such resumes load in that first
  cycle. The engine's held progress covers that case as well, by reading of
  the RTL only.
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
the ECO 26 and sign-off 74; route-10's sign-off took 89 minutes; route-13's detailed routing took 98 minutes (26.2 GB) and left 202 violations; route-14's took 83 minutes (26.1 GB) and left 2, its ECO stage 69 minutes with one DRT-1231 retry, and its sign-off 137 minutes beside the project's own reports; route-15's synthesis took 17 minutes, its detailed routing 89 (26.4 GB) with 7 violations left, the ECO's measurement and repair 15 and its second routing attempt 45 (28.4 GB at its peak), the slew round 49, swap, final stage, GDS and views 28, and its sign-off 149 minutes beside the project's own reports; in route-9 the ECO's routing stopped once with DRT-1231 and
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
