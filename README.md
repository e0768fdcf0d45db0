# Kromeriz-PNC

Kromeriz-PNC (`kromeriz_pnc`) is the PTRS inter-carrier-interference
deconvolver of a mmWave modem, one per 400 MHz FR2 carrier. It stores each
OFDM symbol of two MIMO layers in eight SRAM macros, fits three complex
phase-noise taps to the PTRS chunk tones, and sweeps the stored symbol
through a three-tap circular deconvolution towards the demapper. It is one
flat ASAP7 hard macro at 1.125 GHz, built with OpenROAD-flow-scripts and the
project's own floorplan, grid, scan, clock-tree and repair hooks.

The block is **not signed off**. The specification, the reference model, the
RTL at full size, the testbench and the flow to GDS are in, and the RTL is
frozen (see the specification, section RTL freeze). The latest whole
sign-off run on a routed GDS (route-3) passed 22 checks, among them drc,
lvs, routing, grid, IR drop, power, equivalence with the synthesized
netlist, the gate-level bench, crossings and constraints, and left rtl,
slack (hold at FF and in shift mode), clocks and electrical open. Its
port-register balance, which caused the clock misses, is out of the flow
since; the flow as committed has not been run to GDS yet. Every open item
stands in `signoff/pending`.

`make views` writes the hand-off views from the final database into
`build/views`: the GDS, the abstract LEF with a notch at every pin, the
netlist without taps and fillers, the pin order file, a timing model and a
SPEF for each of SS and FF, and the SDC of the func and shift modes at SS and
FF. `make views-check` reads every view back and holds the port slack of the
netlist with its SPEF and the hand-off SDC to within 1 ps of the database's
with the project SDC. Both ran on the final database of route-3 and passed
(run record views-readback). The views are not committed, and none has been
written yet from the flow as committed.

## Targets

![routed layout](runs/route-3.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with OCV | 889 ps | +23.0 ps setup, routed, sign-off | route-3 |
| Fabric clock, SS with OCV | 2.5 ns | met, routed (the worst path is on `clk`) | route-3 |
| Hold, every corner | 0 ps | -23.1 ps at FF on 8 macro write-data pins; +5.9 ps at SS, +4.3 ps at TT | route-3 |
| Shift mode | 10 ns, 2 ns port budgets | setup +622 ps; hold -49.6 ps at `scan_in[2]` | route-3 |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 = 6,336 | route-3 sign-off, bench |
| Sweep rate at 75% ready | equal to the ready share | 76% at 76% in the sign-off run's draw, every subcarrier once | route-3 sign-off, bench |
| Outline | 1.3 to 1, long edge south | 300.834 x 231.390 um core (1.300), 302.994 x 233.550 um die | route-3 |
| Starting utilization | 53% | 52.88% at floorplan | route-3 |
| Placed cells | about 50,000 | 69,392 and 8,908 taps after routing, one lane | route-3 |
| SLVT share | at most 32% | 12.21% | route-3 |
| Scan chains | 8, at most 1,500 flops | 1,233 at most, all shifted intact on the routed netlist | route-3 |
| Coverage | 90% lines and branches | 98.1% and 96.8% | route-3 sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | route-3 sign-off |
| Static IR drop | 2% per rail | 1.09% | route-3 |
| Power, SS, bench workload | none set | 80.5 mW, of it 54.2 mW in the macros | route-3 |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 | route-3 |
| Clock slew at TT | 60 ps | 297 ps on 169 pins (route-3, from the balance taken out since); 118 ps on 34 pins (route-2) | route-3, route-2 |
| Port registers | within 30 ps of mean clock arrival | 47.5 ps early (route-3, balance); 36.1 ps late (route-2) | route-3, route-2 |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on 149 of 744 windows; LVS pins and nets match | route-3 |
| RTL against netlist | proved equal | 974 of 9,830 registers differ (open, cause not found) | route-3 |

Figures name the run in `runs/` that produced them, and each run names its
RTL commit. Open misses are listed in `signoff/pending`.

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
| `make signoff` | GDS, then the own checks (four-state reset, scan shift, floorplan, targets) and the whole sign-off run; every step runs, failures are listed at the end |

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
