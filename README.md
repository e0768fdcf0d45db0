# Kromeriz-PNC

Kromeriz-PNC (`kromeriz_pnc`) is the PTRS inter-carrier-interference
deconvolver of a mmWave modem, one per 400 MHz FR2 carrier. It stores each
OFDM symbol of two MIMO layers in eight SRAM macros, fits three complex
phase-noise taps to the PTRS chunk tones, and sweeps the stored symbol
through a three-tap circular deconvolution towards the demapper. It is one
flat ASAP7 hard macro at 1.125 GHz, built with OpenROAD-flow-scripts and the
project's own floorplan, grid, scan, clock-tree and repair hooks.

The block is **signed off**. Run route-11, the committed flow (commit
2f8dfd5, RTL frozen at 2be60d5) from an empty build folder, ended `make
signoff` with every step passed and `SIGNOFF PASS` (29 checks passed, the
record check against `runs/signoff.csv` among them, none open, nothing
pending). Its ECO stage repaired hold under the stage's 10 ps margin (246
cells in two passes), routed the changed nets clean, checked that routing
with the router's checker, and left the wiring of 64,863 other nets exactly
as the router had. Its final database and netlist are equal byte for byte
to those of run route-10, the same flow on route-6's routed database, which
wrote `runs/signoff.csv`; the figures in the table below are route-10's
and stand for both (`runs/route-10.rst`, `runs/route-11.rst`).

Release 1.1 is that database, on which the release run `signoff run
signoff/kromeriz_pnc.toml --release` also gave `SIGNOFF PASS`; release 1.0
was route-6's (section Release). What stays open is listed in the section
Release: hold at FF is met by 6.4 ps, not the ECO stage's 10 ps, because
the repair counts two ends as repaired that it does not buffer; and two of
the specification's own clock-tree targets.

`make views` writes the hand-off views from the final database into
`build/views`: the GDS, the abstract LEF with a notch at every pin, the
netlist without taps and fillers, the pin order file, a timing model and a
SPEF for each of SS and FF, and the SDC of the func and shift modes at SS and
FF. `make views-check` reads every view back and holds the port slack of the
netlist with its SPEF and the hand-off SDC to within 1 ps of the database's
with the project SDC. Both passed on the final database of route-6 (run
views-readback) and again on route-10's (its record). The views are not
committed.

## Targets

![routed layout of route-10](runs/route-10.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with OCV | 889 ps | +22.1 ps setup, routed, sign-off | route-10 |
| Fabric clock, SS with OCV | 2.5 ns | met, routed (the worst path is on `clk`) | route-10 |
| Hold, every corner | 0 ps | +6.4 ps at FF, +17.7 ps at SS, +12.2 ps at TT (route-6: +2.7 ps at FF) | route-10 |
| Shift mode | 10 ns, 2 ns port budgets | setup +611 ps; hold +6.4 ps at FF | route-10 |
| Ready-to-enable path, SS, no exception | 0 ps | +141.5 ps worst of 171 ends; far banks +158.4 ps (`u_buf_l0_s0_even`) and +150.9 ps (`u_buf_l1_s1_odd`); no exception | route-10 |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 = 6,336 | route-10 sign-off, bench |
| Sweep rate with ready withheld on a quarter of cycles | within 1 point of the ready share | 75.6% at 75.6% (run backpressure, seed 1: 4 symbols back to back in 33,543 cycles, 25,344 beats), every subcarrier once and in order, on the RTL and the final netlist | route-10 sign-off, bench and gatesim |
| Outline | 1.3 to 1, long edge south, frozen | 300.834 x 231.390 um core, 302.994 x 233.550 um die (70,764.25 um2) | route-10 |
| Starting utilization | 53% | 52.89% at floorplan | route-6 |
| Placed cells | about 50,000 | 65,957 after the ECO stage, one lane (route-6: 65,711) | route-10 |
| SLVT share | at most 32% | 13.45% | route-10 |
| Scan chains | 8, at most 1,500 flops | 1,232 at most, all shifted intact on the routed netlist | route-10 |
| Coverage | 90% lines and branches | 98.1% and 96.8% | route-10 sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | route-10 sign-off |
| Static IR drop | 2% per rail | 1.15% | route-10 |
| Power, SS, bench workload | none set | 84.9 mW, of it 54.2 mW in the macros | route-10 |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 | route-10 |
| Clock skew | derived in the specification | 61.2 ps (route-3: 109.4 ps) | route-10 |
| Port registers | within 5% of the period of the mean (44.45 ps) | 13.7 ps | route-10 |
| Clock slew at TT | 60 ps | 32.2 ps, 0 of 9,537 pins over (route-5: 78.2 ps) | route-10 |
| Slew, every net | 320 ps | 295.3 ps, 0 pins over (route-5: 547 ps) | route-10 |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on its sample of windows; LVS pins and nets match | route-10 |
| RTL against netlist | proved equal | no register differs; 23 of 29,600 points rest on random cycles | route-10 |

Figures name the run in `runs/` that produced them, and each run names its
RTL commit. Misses of a sign-off check would stand in `signoff/pending`,
which is empty.

## Release

Release 1.1 is the final database of run route-11 (flow commit 2f8dfd5, RTL
2be60d5), built from an empty build folder: `make signoff` passed every
step, and at commit 709664d, which holds the recorded figures (route-10's,
on a database equal byte for byte), `signoff run
signoff/kromeriz_pnc.toml --release` gave `SIGNOFF PASS` (29 passed, the
record check among them, nothing pending). `make views` and `make
views-check` passed on route-10's equal database. `runs/release-1.1.rst`
says how it was made and what it does not cover.

Release 1.0 was the final database of run route-6 (flow commit 1b769c0, RTL
2be60d5): `make signoff` passed every step at commit 9f63175, `make views`
and `make views-check` passed on the same database, and at commit 3fa89ba,
which holds the recorded figures, `signoff run
signoff/kromeriz_pnc.toml --release` gave `SIGNOFF PASS` (29 passed, the
record check among them, nothing pending). `runs/release-1.0.rst` says how
the run was made and compares it with route-6's figures.

Signed off: function (bench, coverage, mutants, gate-level simulation on
the synthesized and the final netlist, RTL against netlist, equivalence),
timing in the func and shift modes at SS, TT and FF, clocks, electrical
limits, crossings, constraints, size, placement, macros, grid, routing, DRC,
LVS, IR drop, power and the goals (sweep cycles, sweep rate under
withheld ready, frozen outline).

Open items, none of them a sign-off bar:

- Hold at FF is met by 6.4 ps, not by the ECO stage's 10 ps margin. Two
  ends, `u_buf_l0_s0_odd.u_macro/wd_in[3]` and `u_ingress0.sample_valid`,
  are counted repaired by the hold repair and get no buffer in either
  pass. On a routed database `repair_timing` re-estimates from the global
  route every net it touches, and a net whose trial buffer it takes back
  keeps that estimate in place of its extraction (6.8 fF heavier on
  `_008728_`). `flow/scripts/eco_hold.tcl` runs the repair with the
  extraction kept and buffers both ends (hold at FF +15.0 ps on
  estimates), but the stage does not call it yet: the new buffers' wires
  are unseen by the repair's setup guard, so it needs a setup margin (60
  ps kept setup at SS at +22.2 ps on estimates), and the result was not
  routed and extracted (run eco-6).
- The ECO stage's router does not judge corner spacing between the nets it
  routes and the wiring it holds; the stage's own check with the router's
  checker after each round covers it (62 such markers after the first
  round of route-10, none after the fourth). Each check takes about 4 min,
  and the whole stage about 75 min with a peak near 31 GB when it repairs
  (routes 10 and 11). 19 markers of that checker on routed nets stay, all
  within 30 nm of the edge of one of its tiles; sign-off's routing check,
  which leaves out such markers, passed (runs eco-5, route-10).
- The specification's clock-tree targets for skew within a clock-gate
  branch (37.4 ps at FF against 10 ps) and for the earliest macro clock
  (2.0 ps earlier than its target at SS) are missed (route-11's database,
  `make clock-groups`; route-6: 37.3 and 1.8 ps).
- Sign-off's DRC deck ran on 149 of 744 windows; the kit has no LVS deck,
  and the SRAM macros are black boxes with typical timing views only.
- 23 of 29,600 compare points of the RTL against the netlist rest on random
  cycles, and the comparison holds `scan_en` and `test_mode` low.
- No top has routed to the pins or checked the abutment.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/kromeriz_pnc.toml` signs the
block off. It also needs OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest and numpy. `.ci/run` installs what is missing.

## Use

The test command is `bash .ci/run`. It runs the model tests, the lock,
design, bench and mutant checks of sign-off, the four-state reset check, the
flow through placement with its checks, the early sign-off on the placed
database and the floorplan check.

| Target | Does |
|---|---|
| `make model` | model unit tests |
| `make cases` | regenerate the testbench vectors from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make xprop` | four-state simulation after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages under `build/flow`; each reruns only when its inputs' content changed; `eco` extracts the router's database in a session of its own and times it in both modes at SS and FF; where something misses a bar or hold is under 10 ps, it repairs it in up to two passes and routes the changed nets with every other net held as fixed wiring, in up to four rounds, each round the router ends clean followed by the router's checker on the given-back wiring, whose markers free the held nets they name for the next round (run route-10); with nothing to repair it passes the router's database on; either way it checks that every other net's wiring is exactly the router's |
| `make layout-pictures` | layout and congestion pictures of the final database |
| `make check-targets` | own checks of SLVT share and signal layers |
| `make clock-groups` | clock arrival and skew by tree group, per clock and corner |
| `make ready-path` | the ready-to-enable path at SS with no exception |
| `make early` | early sign-off on the placed database |
| `make signoff` | GDS, then the own checks (four-state reset, scan shift, floorplan, targets), the whole sign-off run and the ready-path check on sign-off's SS parasitics; every step runs, failures are listed at the end |
| `make views`, `make views-check` | hand-off views of the final database, and their read-back |
| `make eco-src` | copy of the working tree in `build/eco/src` with every `eco/*.patch` applied in name order, and its `build/eco/design.json` for `signoff/kromeriz_pnc_eco.toml`; fails when `eco/` holds no patch |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface manual, design review |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/xprop/` | four-state reset check |
| `flow/` | ORFS configuration, constraints, pin order, grid and hook scripts; `flow/trials/` holds the router test of the ECO stage's access points (run eco-4) the trace of its hold repair's estimate (runs route-7, eco-5) and the net-by-net trace of its parasitics (run eco-6), which the flow does not call |
| `scripts/` | flow stage runner and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table and run records |
