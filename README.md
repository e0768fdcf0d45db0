# Kromeriz-PNC

Kromeriz-PNC (`kromeriz_pnc`) is the PTRS inter-carrier-interference
deconvolver of a mmWave modem, one per 400 MHz FR2 carrier. It stores each
OFDM symbol of two MIMO layers in eight SRAM macros, fits three complex
phase-noise taps to the PTRS chunk tones, and sweeps the stored symbol
through a three-tap circular deconvolution towards the demapper. It is one
flat ASAP7 hard macro at 1.125 GHz, built with OpenROAD-flow-scripts and the
project's own floorplan, grid, scan, clock-tree and repair hooks.

The block is **not signed off**. Run route-5, the flow of commit 2763b29
built from an empty build folder on the RTL frozen at 2be60d5, ended with
`SIGNOFF OPEN`: 26 sign-off checks passed, among them slack (setup and hold in both modes at every
corner), rtl, equiv, gatesim, crossings, structure, drc, lvs, routing, grid,
ir, power, coverage, mutants and goals. Two classes stay open, each on a few
pins: clocks (78.2 ps of clock slew at TT on one register clock pin, against
60 ps) and electrical (547 ps of slew on the `test_mode` net at three scan
port gates, against 320 ps). Both stand in `signoff/pending` with their
causes. The flow has since gained a repair of the `test_mode` net after the
chain reorder and an ECO stage between routing and fill, and neither has
been through a whole run to GDS and sign-off yet. The ECO stage's router
needs about 30 GB and about as long as the routing stage, so `make signoff`
wants the machine to itself (run record eco-1).

`make views` writes the hand-off views from the final database into
`build/views`: the GDS, the abstract LEF with a notch at every pin, the
netlist without taps and fillers, the pin order file, a timing model and a
SPEF for each of SS and FF, and the SDC of the func and shift modes at SS and
FF. `make views-check` reads every view back and holds the port slack of the
netlist with its SPEF and the hand-off SDC to within 1 ps of the database's
with the project SDC. Both ran on the final database of route-5 and passed.
The views are not committed.

## Targets

![routed layout of route-5](runs/layout-small.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with OCV | 889 ps | +28.4 ps setup, routed, sign-off | route-5 |
| Fabric clock, SS with OCV | 2.5 ns | met, routed (the worst path is on `clk`) | route-5 |
| Hold, every corner | 0 ps | +0.2 ps at FF, +13.7 ps at SS, +9.0 ps at TT | route-5 |
| Shift mode | 10 ns, 2 ns port budgets | setup +613 ps; hold +0.2 ps at FF | route-5 |
| Ready-to-enable path, SS, no exception | 0 ps | +83.8 ps worst of 171 ends; far banks +102.8 ps (west) and +106.0 ps (east); no exception | route-5 |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 = 6,336 | route-5 sign-off, bench |
| Sweep rate with ready withheld on a quarter of cycles | within 1 point of the ready share | 75.6% at 75.6% (run backpressure, seed 1), every subcarrier once and in order | route-5 sign-off, bench |
| Outline | 1.3 to 1, long edge south, frozen | 300.834 x 231.390 um core, 302.994 x 233.550 um die (70,764.25 um2) | route-5 |
| Starting utilization | 53% | 52.89% at floorplan | route-5 |
| Placed cells | about 50,000 | 65,687 after routing, one lane | route-5 |
| SLVT share | at most 32% | 13.50% | route-5 |
| Scan chains | 8, at most 1,500 flops | 1,232 at most, all shifted intact on the routed netlist | route-5 |
| Coverage | 90% lines and branches | 98.1% and 96.8% | route-5 sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | route-5 sign-off |
| Static IR drop | 2% per rail | 1.17% | route-5 |
| Power, SS, bench workload | none set | 84.9 mW, of it 54.2 mW in the macros | route-5 |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 | route-5 |
| Clock skew | derived in the specification | 65.8 ps (route-3: 109.4 ps) | route-5 |
| Port registers | within 5% of the period of the mean (44.45 ps) | 30.5 ps | route-5 |
| Clock slew at TT | 60 ps | 78.2 ps on 1 of 9,537 pins (route-3: 169 pins) | route-5 |
| Slew, every net | 320 ps | 547 ps on 3 `test_mode` pins at scan port gates | route-5 |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on its sample of windows; LVS pins and nets match | route-5 |
| RTL against netlist | proved equal | no register differs; 23 of 29,600 points rest on random cycles | route-5 |

Figures name the run in `runs/` that produced them, and each run names its
RTL commit. Open misses are listed in `signoff/pending`.

## Release

Release 1.0 has not been made. The release run (`signoff run
signoff/kromeriz_pnc.toml --release`) needs an empty pending list, and two
classes are open. The last full run is route-5 (flow 2763b29, RTL 2be60d5),
and its figures above are the block's current state.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages under `build/flow`; each reruns only when its inputs' content changed; `eco` repairs what routing left on the router's database, routes only the changed nets and checks that every other net's wiring is unchanged |
| `make layout-pictures` | layout and congestion pictures of the final database |
| `make check-targets` | own checks of SLVT share and signal layers |
| `make clock-groups` | clock arrival and skew by tree group, per clock and corner |
| `make ready-path` | the ready-to-enable path at SS with no exception |
| `make early` | early sign-off on the placed database |
| `make signoff` | GDS, then the own checks (four-state reset, scan shift, floorplan, targets), the whole sign-off run and the ready-path check on sign-off's SS parasitics; every step runs, failures are listed at the end |
| `make views`, `make views-check` | hand-off views of the final database, and their read-back |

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
| `flow/` | ORFS configuration, constraints, pin order, grid and hook scripts |
| `scripts/` | flow stage runner and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table and run records |
