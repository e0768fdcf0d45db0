# Kromeriz-PNC

Kromeriz-PNC (`kromeriz_pnc`) is the PTRS inter-carrier-interference
deconvolver of a mmWave modem, one per 400 MHz FR2 carrier. It stores each
OFDM symbol of two MIMO layers in eight SRAM macros, fits three complex
phase-noise taps to the PTRS chunk tones, and sweeps the stored symbol
through a three-tap circular deconvolution towards the demapper. It is one
flat ASAP7 hard macro at 1.125 GHz, built with OpenROAD-flow-scripts and the
project's own floorplan, grid, scan, clock-tree and repair hooks.

![layout of release 1.1, route-11's final database](runs/route-11-small.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with OCV | 889 ps | +22.1 ps setup, routed, sign-off | route-10 |
| Fabric clock, SS with OCV | 2.5 ns | met, routed (the worst path is on `clk`) | route-10 |
| Hold, every corner | 0 ps | +6.4 ps at FF, +17.7 ps at SS, +12.2 ps at TT | route-10 |
| Shift mode | 10 ns, 2 ns port budgets | every one of the 8,622 `clk` registers clocked; setup +611.3 ps at SS, hold +6.4 ps at FF (OpenRCX, not sign-off) | shift-clocks |
| Ready-to-enable path, SS, no exception | 0 ps | +141.5 ps worst of 171 ends, far banks +158.4 ps (`u_buf_l0_s0_even`) and +150.9 ps (`u_buf_l1_s1_odd`) | route-10 |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 = 6,336 | route-10 sign-off, bench |
| Sweep rate with ready withheld on a quarter of cycles | within 1 point of the ready share | 75.6% at 75.6% (run backpressure, seed 1), every subcarrier once and in order, on the RTL and the final netlist | route-10 sign-off, bench and gatesim |
| Outline | 1.3 to 1, long edge south, frozen | 300.834 x 231.390 um core, 302.994 x 233.550 um die (70,764.25 um2) | route-10 |
| Starting utilization | 53% | 52.89% at floorplan | route-6 |
| Placed cells | about 50,000 | 65,957, one lane, over the estimate (planned size in the specification, section Size and lanes) | route-10 |
| SLVT share | at most 32% | 13.45% | route-10 |
| Scan chains | 8, at most 1,500 flops | 1,232 at most, all shifted intact on the routed netlist | route-10 |
| Coverage | 90% lines and branches | 98.1% and 96.8% | route-10 sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | route-10 sign-off |
| Static IR drop | 2% per rail | 1.15% | route-10 |
| Power, SS, bench workload | none set | 84.9 mW, of it 54.2 mW in the macros | route-10 |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 | route-10 |
| Clock skew | derived in the specification | 61.2 ps; branch skew 37.4 ps at FF and `u_est` 2.0 ps early at SS miss the specification's tree targets | route-10, route-11 |
| Port registers | within 5% of the period of the mean (44.45 ps) | 13.7 ps | route-10 |
| Clock slew at TT | 60 ps | 32.2 ps, 0 of 9,537 pins over | route-10 |
| Slew, every net | 320 ps | 295.3 ps, 0 pins over | route-10 |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on its sample of windows; LVS pins and nets match | route-10 |
| RTL against netlist | proved equal | no register differs; 23 of 29,600 points rest on random cycles | route-10 |

Figures name the run in `runs/` that produced them, and each run names its
RTL commit. Route-11 rebuilt route-10's final database byte for byte from an
empty build folder, so route-10's figures stand for both. Misses of a
sign-off check would stand in `signoff/pending`, which is empty.

## Status

The block is signed off as release 1.1, the final database of run route-11:
`make signoff` passed every step with `SIGNOFF PASS` (29 checks passed,
none open, nothing pending), and so did the release run `signoff run
signoff/kromeriz_pnc.toml --release`. Release 1.0 was route-6's. Signed off:
function, timing in the func and shift modes at SS, TT and FF, clocks,
electrical limits, crossings, constraints, size, placement, macros, grid,
routing, DRC, LVS, IR drop, power and the goals.

The shift constraints now leave `scan_en` free, because held high it left
the 2,675 registers behind the clock gates without a clock. Sign-off has not
been run with them. On release 1.1's database, with the views' extraction,
every register is clocked in shift mode and no path misses setup or hold
(run shift-clocks).

Release 1.2 (the `SATURATED` register at offset 0x018, made as a functional
ECO on release 1.1's final database, with its own sign-off configuration
`signoff/kromeriz_pnc_eco.toml`) is not signed off. Its patched copy passes
sign-off's lock, design, bench and mutant checks in CI. Run change-3 built
it from an empty build folder (release 1.1 again byte for byte on the way)
and run change-4 added a closing third pass: the ECO's sign-off then passed
frozen, slack (setup +20.9 ps at SS, hold +15.0 ps at FF in the stage's
extraction), equivalence, RTL, gate-level simulation, LVS, IR drop and the
goals, and failed on slew at SS (one net, four pins, up to 331.1 ps against
320 ps)
and on one M3 corner spacing. A fourth, closing pass is in the flow and has
not run; the release run and views of release 1.2 have not been made.
Every figure in the table above is release 1.1's.

Open, none of them a sign-off bar (each in full in the release 1.1 record
in `runs/`):

- Hold at FF is met by 6.4 ps, not by the ECO stage's 10 ps margin: the
  hold repair keeps a trial buffer's estimate on a net whose buffer it takes
  back (runs eco-5, eco-6).
- The ECO stage's router does not judge corner spacing against the wiring
  it holds, and the stage checks each round with the router's checker
  instead; 19 checker markers at tile edges stay (runs eco-5, route-10).
- Two of the specification's clock-tree targets are missed: skew within a
  clock-gate branch and the earliest macro clock (route-11).
- Sign-off's DRC deck samples 149 of 744 windows, the kit has no LVS deck,
  and the SRAM macros are black boxes with typical timing views only.
- 23 of 29,600 compare points of the RTL against the netlist rest on
  random cycles, with `scan_en` and `test_mode` held low.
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages under `build/flow`; each reruns only when its inputs' content changed |
| `make eco` | times the router's database in both modes at SS and FF; where something misses a bar or hold is under 10 ps, repairs it, routes the changed nets with every other net held and checks each round with the router's checker (about 75 min and 31 GB, run route-10), otherwise passes the database on; either way checks that every other net's wiring is exactly the router's |
| `make layout-pictures` | layout and congestion pictures of the final database |
| `make check-targets` | own checks of SLVT share and signal layers |
| `make clock-groups` | clock arrival and skew by tree group, per clock and corner |
| `make ready-path` | the ready-to-enable path at SS with no exception |
| `make shift-clocks` | every register, clock gate and macro on both trees clocked in shift mode at SS, and every name of the constraints matched (`SHIFT_ODB`, `SHIFT_SDC`) |
| `make early` | early sign-off on the placed database |
| `make signoff` | GDS, then the own checks (four-state reset, scan shift, shift-mode clocks, floorplan, targets), the whole sign-off run and the ready-path check on sign-off's SS parasitics; every step runs, failures are listed at the end |
| `make eco-src` | copy of the project in `build/eco/src` with every `eco/*.patch` applied, and its `build/eco/design.json` |
| `make views`, `make views-check` | hand-off views of the final database in `build/views` (GDS, abstract LEF, netlist, pin order, timing models and SPEF at SS and FF, SDC of both modes), and their read-back, which holds every port group's slack through the netlist within 1 ps of the database's, and fails on any port with more slack through a timing model than on the database |
| `make eco-signoff` | release 1.2: builds release 1.1's database where missing, synthesizes the patched copy, copies the changed cones into release 1.1's final database (`eco-change`), repairs and routes the changed nets with every other net held (`eco-layout`), then the own checks and `signoff run signoff/kromeriz_pnc_eco.toml` |
| `make eco-views` | hand-off views of the ECO's database and their read-back |

`build/` is a scratch folder and is never committed, and neither are the
views.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface manual, integration notes, verification, design review |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/xprop/` | four-state reset check |
| `flow/` | ORFS configuration, constraints, pin order, grid and hook scripts; `flow/trials/` holds the router test of the ECO stage's access points (run eco-4) and the trace of its hold repair's estimate (runs route-7, eco-5), which the flow does not call |
| `scripts/` | flow stage runner and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run and release records; `route-11-small.png` above is written by `$PYTHON_EXE runs/small_picture.py FINAL.odb runs/route-11-small.png`, with route-11's final database as `FINAL.odb` |
