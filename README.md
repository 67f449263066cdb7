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
and the context stores at the east edge. The placed design of run place-8 is
in `doc/images/ulbp_placed.png` (`make picture`).

**The design is not signed off.** The RTL of commit 1ea84ca went through
placement, the clock tree, routing, fill and GDS with the flow of commit
d8856eb (runs place-9, cts-4 and route-1), and `make signoff` then ran end to
end from a clean clone of commit b29b1b9, reusing the stages built from the
same inputs. Its verdict is **SIGNOFF OPEN**: 21 checks pass, and gatesim,
size, rtl, routing, slack, clocks and electrical miss, each listed in
`signoff/pending`. The run wrote `runs/signoff.csv`.

Since that run the RTL has changed under the freeze rule, for the size that
the run measured: the UCI multiplexer is redesigned, coded UCI of any size is
fetched in pieces, and HARQ-ACK of one or two bits uses the reserved REs
(see the specification, section RTL freeze). That RTL (commit e6e4e5d and
later) passes every bench run bit-exact, including the new `uci` run, but it
synthesizes to 271,684 cells at 64 lanes (run synth-1), so the freeze of
commit 1ea84ca and its outline no longer hold and no new freeze is declared.
Its placement (run place-11) misses setup by 339.9 ps at SS with ideal
clocks, in the multiplexers' pipeline, and it has not been through the
clock tree, routing or sign-off. The figures in the
table below are those of the old RTL unless a row names a later run.

## Targets and results

Sign-off figures come from `make signoff` on a clean clone of commit b29b1b9
(the design of run route-1); the flow figures name their run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func, SS, placed | WNS >= -62 ps (5% of the period) | -24.4 ps, TNS -0.02 ns, ideal clocks; new RTL -339.9 ps, TNS -94.7 ns (missed) | place-9; place-11 |
| Setup, mode func, after the clock-tree stage | slack >= 0 | +2.47 ps at SS, +238.6 ps at FF, placement parasitics | cts-4 |
| Hold, mode func, after the clock-tree stage | slack >= 0 | +21.7 ps at SS, +10.0 ps at FF, placement parasitics | cts-4 |
| Setup, routed, extracted | slack >= 0 | func SS -177.8 ps, 184 of 56,293 endpoints (missed); every other mode and corner met | route-1, signoff slack |
| Hold, routed, extracted | slack >= 0 | func FF and shift FF -17.3 ps, 362 endpoints; shift TT -0.2 ps (missed) | route-1, signoff slack |
| Clock skew across flops | <= 80 ps | 168.1 ps at SS, 142.3 ps at FF (missed) | route-1, make clock-report |
| Insertion to every flop and macro clock pin | <= 350 ps | 500.9 ps at SS to engine 0 flops (missed) | route-1, make clock-report |
| Insertion through the divider | <= 420 ps | 384.6 ps at SS | route-1, make clock-report |
| Hold buffers | < 10% of cell area | 8,096 cells, 1.70% | route-1, make clock-report |
| SLVT cells | <= 35% of cells | 22.6% | route-1, make clock-report |
| Static IR drop per rail | <= 3% | VDD 1.30% (9.1 mV), VSS 2.27% (15.9 mV), at 133 mW | route-1, signoff ir |
| Detailed routing | no violation | 8 M4 spacing violations at bank macro pins (missed), the same 8 in sign-off's routing check | route-1, signoff routing |
| Engine throughput at 64 lanes | 1 word per cycle per engine | 1.000 (lowest block, both engines) | bench workload |
| Preempt latency T1 - T0 | <= 10 cycles | 8 cycles | bench preempt |
| Cells | about 50,000, ceiling 100,000 (sign-off allows 150,000) | 256,262 without buffers and ties (missed); new RTL 244,263 at 64 lanes and 198,611 at 32 lanes, from the flow's synthesis | route-1, signoff size; synth-1 |
| Outline | 2:1 at 53% starting utilization | die 426.06 x 213.03 um, core 423.90 x 210.87 um, 53.0% | place-9 |
| Bench runs | all pass | 10 of 10; 11 of 11 on the new RTL (commit 953d61a, `tests/run_bench.sh`) | route-1, signoff bench |
| Gate-level bench | every run from 3 random starts and all ones | final netlist all pass; synthesized netlist fails all 10 runs from random start 2 (missed) | route-1, signoff gatesim |
| Coverage | 90% lines and branches | passes (3 of 3 items); 97.3% lines, 94.8% branches on the same RTL at commit e442498 | route-1, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items), survivors 1, 3 and 102 among them | route-1, signoff mutants |
| Four-state reset simulation | no unknown control output | passes, 3 reset orders (4 orders and a reset check of BVALID and RVALID from commit 30b4512 on) | route-1, make signoff |
| Scan, 8 chains | every chain shifts a pattern through | passes on the final netlist, 27,021 flops in chains of 3,377 and 3,378 | route-1, make signoff |

## What is closed and what is open

Closed: the specification and review table, the reference model and its
cases, the full-size RTL with every bench run passing bit-exact against the
model (rates at 1.000), the constraints for both modes, and the whole flow:
synthesis, floorplan, power grid, scan stitching, placement with a constant
sweep, the designed clock trunk and leaf trees, global and detailed routing,
fill, GDS, netlist, parasitics and a timing view for each corner. `make
signoff` ran from a clean clone through the whole sign-off with the
project's own clock, timing, scan shift and four-state scripts, and its
verdict and figures are recorded (run route-1). Coverage is in CI (`make
test`).

RTL freeze: the RTL of commit 1ea84ca was frozen with the outline it fixed,
die 426.06 x 213.03 um and core 423.90 x 210.87 um. The multiplexer redesign
breaks that freeze (see the specification, section RTL freeze), and it is
declared again, with an outline derived from the new netlist, once the size
reductions are made. Closed since the sign-off run: HARQ-ACK of one or two
bits on the reserved REs of TS 38.212 clause 6.2.7, coded UCI of any size
fetched in pieces (review case S6), review findings U1 to U11 with their
fixes and bench cases (U5 and U6 have no case), and proofs of the two
survivors argued equivalent before (`make proofs`, commit 953d61a).

Open, each with its figure in `signoff/pending`:

- Cell count. The sign-off run counted 256,262 cells without buffers and
  ties, 1.7 times the 150,000 that sign-off allows. The redesigned
  multiplexer follows `LANES`, but the new RTL is still 271,684 cells at 64
  lanes (244,263 without buffers and ties) and 220,704 at 32 lanes (run
  synth-1). One multiplexer is 81,831 cells against its planned 20,000, with
  the UCI fetch (13,872), its own logic (15,899), six deposit networks and
  four pattern generators as the largest parts. An engine core is 43,836
  cells, of which bit selection is 16,460 and the bank reader 11,440, and the
  segmenter 9,512 against 5,000. No reduction of these has been made yet.
- Timing after routing: setup misses by 177.8 ps at SS (184 endpoints) and
  hold by 17.3 ps at FF (362 endpoints). The global-route estimate gave wire
  delays 11 to 18% below extraction, so its repair met timing on wires that
  turned out slower, and the routed engine trees clock up to 172 ps after the
  segmenter flops that they feed. The global-route stage now uses layer
  values correlated with extraction (`flow/wire_rc.tcl`, `make
  wire-correlation`). The timing ECO stage (`make eco`, `ECO=1`) was left out
  of that run; its repair session on the same database reached setup
  +0.10 ps and hold +5.0 ps with 2,193 cells changed, but its routing has
  not been run on this design. Run route-2 (the correlated estimate and the
  feed buffers) read setup -105.25 ps and hold -10.35 ps after extraction,
  before its ECO stage.
- Clock tree: insertion 500.9 ps against 350 ps and skew 168.1 ps against
  80 ps at SS, since the engine trees span about 250 um on this outline and
  nine macro clock buffers loaded engine 0's first tree net. Feed buffers
  for the macro clock buffers (commit 1fe809d) brought the estimated skew
  from 118.6 to 84.1 ps at SS and from 98.4 to 67.6 ps at FF on the
  placement of the RTL of commit 0f0bc42 (run route-2).
- Slew: 428 pins over 320 ps at SS, 419 of them on signal nets for the ECO
  stage's slew repair and 9 at the macro clock buffers that the feed buffers
  address.
- Routing leaves 8 M4 spacing violations, each between an interleave bank
  macro and the wire to its lowest read-data pin, which the macro's abstract
  places 48 nm above its corner.
- RTL check: the final netlist does not match the RTL register by register.
  A sample of the unpartnered registers traced the differences to synthesis
  (state machines recoded to one-hot, a widened memory with address
  registers moved into read ports, merged and constant registers); no
  functional mismatch was found in the sample. Synthesis without FSM
  recoding and without implicit memories (commit 6702178, 26,970 flops
  against 27,021 in a synthesis trial) was taken back until run route-2 is
  signed off, since it changes the netlist and would move the derived
  outline by a row; it returns with the next layout pass. equiv (final
  against synthesized netlist) passes.
- Gate-level bench: from one random power-up state (divider toggle 0,
  `register_reset` 1, `s_axi_rvalid` 1) `reg_clk` stays stopped through the
  whole reset and `s_axi_rvalid` stays high until the first `reg_clk` edge
  after `rst_n` rises, against AXI's rule that a slave drives RVALID and
  BVALID low during reset. The synthesized netlist fails every bench run from
  that start. Commit 0f0bc42 masks the port's valids and readies with the
  sampled register reset; the four-state simulation's new `stopped` order
  fails on the old RTL and passes on the new, and `make function` passes.
  The new RTL is in run route-2, which had not reached sign-off.
- Synthesis merged the divider's `toggle` into `reg_clk_phase`, so the clock
  gate's enable also drives the port. The RTL now toggles the copy from its
  own state (see the specification, section RTL freeze); it has not been
  through the flow's netlist checks.
- One mutant only delays a resume. The specification now bounds the resume
  at 512 cycles (section Preemption) and the bench checks it at 64 lanes,
  but the bound does not scale with `LANES`.

`LANES` stays at the planned 64 for now. The rule of the specification picks
32, whose count (220,704 cells) is nearer the planned 50,000, and the
output keeps its full rate per lane there (0.501 words a cycle). At 32 lanes
two bench runs fail, because the bench infers the width from back-to-back
words and aims its last-word grants for one word a cycle, and the resume
bound is not scaled (run synth-1). These are faults of the bench and the
bound, and are fixed before the change.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and, for the
picture, `xvfb-run` (Debian package xvfb).

## Running it

| Command | What it does |
|---|---|
| `make test` | model self-checks, case check, bench, coverage and mutants under `signoff`, four-state simulation |
| `make ci` | `make test`, then synthesis through placement with the flow checks and `signoff run --early` on the placed database (the test command that CI runs) |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/ulbp/` |
| `make -k -j3 signoff` | every stage to GDS, then the whole `signoff run` beside the project's clock and timing reports, scan shift and four-state simulations; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture-routed` | the routed picture above |
| `tests/run_bench.sh [NAME]` | the bench alone in Verilator |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a folder elsewhere.

`.ci/run` (which runs `make ci`) took 49 minutes on 8 cores from a fresh
clone of commit 26c0c4f with an empty HOME and exited 0, against an aim of
20 minutes. Synthesis and placement take most of it at this cell count, and
the mutants about 9 minutes. The scan shift simulation (about 20 minutes in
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
