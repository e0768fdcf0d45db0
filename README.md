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

Release 1.1 is the final database of run route-11, release 1.2 the
functional ECO on it (the `SATURATED` register at offset 0x018) of run
change-5. Both were signed off with the shift-mode constraints of their
commits, which held `scan_en` at 1 (see Status). Route-12 is the layout of
this tree's RTL. Its final database passed a sign-off run and the release
run, but it was built in steps at three commits, so it is not signed off
as the requirements define it (see Status).

| Target | Limit | Route-12 | Release 1.2 | Release 1.1 |
|---|---|---|---|---|
| Core clock, SS with OCV | 889 ps | +26.1 ps setup | +20.9 ps setup, sign-off | +22.1 ps setup, sign-off (route-10) |
| Fabric clock, SS with OCV | 2.5 ns | met, the worst path is on `clk` | met, the worst path is on `clk` | met, the worst path is on `clk` (route-10) |
| Hold, every corner | 0 ps | +14.9 ps at FF, +39.4 ps at SS, +23.0 ps at TT | +15.0 ps at FF, +36.1 ps at SS, +22.9 ps at TT | +6.4 ps at FF, +17.7 ps at SS, +12.2 ps at TT (route-10) |
| Shift mode | 10 ns, 2 ns port budgets | every register clocked (`scan_en` free): setup +605.8 ps at SS, hold +14.9 ps at FF | setup +609.0 ps at SS, hold +15.0 ps at FF (`scan_en` held at 1) | setup +611 ps, hold +6.4 ps at FF (route-10); with every register clocked, setup +611.3 ps at SS and hold +6.4 ps at FF in the views' extraction, not sign-off (shift-clocks) |
| Ready-to-enable path, SS, no exception | 0 ps | +51.3 ps worst of 210 ends | +137.6 ps worst of 197 ends, far banks +152.2 ps (`u_buf_l0_s0_even`) and +144.9 ps (`u_buf_l1_s1_odd`) | +141.5 ps worst of 171 ends (route-10) |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 | 6,336 x 1 | 6,336 x 1 (route-10) |
| Sweep rate with ready withheld on a quarter of cycles | within 1 point of the ready share | 75.6% at 75.6%, RTL and final netlist | 75.6% at 75.6%, RTL and final netlist | 75.6% at 75.6%, RTL and final netlist (route-10) |
| Outline | 1.3 to 1, long edge south, frozen | unchanged | unchanged | 300.834 x 231.390 um core, 302.994 x 233.550 um die (70,764.25 um2) |
| Starting utilization | 53% | 53.7% placed | 53.7% placed | 52.89% at floorplan (route-6) |
| Placed cells | about 50,000 | 66,484 | 66,478 (895 added, 374 removed) | 65,957, one lane, over the estimate (planned size in the specification, section Size and lanes) |
| SLVT share | at most 32% | 14.11% | 13.46% | 13.45% (route-10) |
| Scan chains | 8, at most 1,500 flops | 9,582 flops, 1,237 at most, all shifted intact | 9,582 flops, 1,258 at most, all shifted intact | 1,232 at most, all shifted intact (route-10) |
| Coverage | 90% lines and branches | 98.6% and 97.4% | 98.2% and 96.8% | 98.1% and 96.8% (route-10) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 (route-10) |
| Static IR drop | 2% per rail | 1.01% | 1.15% | 1.15% (route-10) |
| Power, SS, bench workload | none set | 85.2 mW, of it 54.2 mW in the macros | 85.0 mW, of it 54.2 mW in the macros | 84.9 mW, of it 54.2 mW in the macros (route-10) |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 | M2 to M7 only, supply alone on M8 and M9 | M2 to M7 only, supply alone on M8 and M9 (route-10) |
| Clock skew | derived in the specification | 88.7 ps; tree targets not measured | 61.2 ps; tree targets not measured again | 61.2 ps; branch skew 37.4 ps at FF and `u_est` 2.0 ps early at SS miss the specification's tree targets (route-10, route-11) |
| Port registers | within 5% of the period of the mean (44.45 ps) | 12.4 ps at SS in func mode | 18.3 ps | 13.7 ps (route-10) |
| Clock slew at TT | 60 ps | 28.6 ps, 0 of 9,591 pins over | 36.0 ps, 0 of 9,589 pins over | 32.2 ps, 0 of 9,537 pins over (route-10) |
| Slew, every net | 320 ps | 278.0 ps, 0 pins over | 289.2 ps, 0 pins over | 295.3 ps, 0 pins over (route-10) |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on its sample of windows; LVS pins and nets match | the same | 0 router violations; deck clean on its sample of windows; LVS pins and nets match (route-10) |
| RTL against netlist | proved equal | no register differs; 24 of 9,929 next states rest on random cycles | no register differs; 24 of 29,732 points rest on random cycles | no register differs; 23 of 29,600 points rest on random cycles (route-10) |
| ECO goals | at most 1,500 cells added, 3,000 nets rerouted | - | 895 cells, 2,896 nets | - |

Figures name their run in `runs/` (release 1.2's are all change-5's, the
release 1.1 column's route-10's), and each run names its commit. Route-11
rebuilt route-10's final database byte for byte from an empty build folder,
so route-10's figures stand for both. Route-12's are sign-off's, with the
ready path, scan chains and SLVT share from `make signoff`'s own checks.
Misses of a sign-off check would stand in `signoff/pending`, which is empty.

## Status

Release 1.2 is signed off: `make eco-signoff` (run change-5, from an empty
build folder, release 1.1 rebuilt byte for byte on the way) passed every
step with `SIGNOFF PASS` on `signoff/kromeriz_pnc_eco.toml` (29 checks
passed, nothing pending), and so did the release run `signoff run
signoff/kromeriz_pnc_eco.toml --release` (30 passed, `runs/release-1.2.rst`). Release 1.1 (route-11) is
signed off as before, and `make signoff` at commit a634593 rebuilt and
passed it again (run change-3).

The tree has moved on from both releases.
Release 1.2's database is rebuilt with `make eco-signoff` and its views with
`make eco-views` at commit 20d17b7, the last commit whose `rtl/` is release
1.1's. Since then `rtl/` holds release 1.2's patches, and `eco/`,
`flow/change.mk` and the ECO's sign-off files are kept for that commit only;
neither `make` nor CI reads them. The changes since, each with its test:

- The FFT ingress no longer hangs after a framing error or lost symbols on
  one layer: a slot that holds only a layer's own stale symbol is free for
  that layer again, and the realignment follows the interface manual's
  rule. Tests `realign_no_first`, `realign_extra_first`, `realign_cut_short`
  and `lost_symbols` fail on release 1.2's RTL and pass now, at one lane in
  sign-off's bench and at two lanes in `tests/lanes/run.sh`.
- An asynchronous `hresetn` assertion reaches the fabric only through two
  `hclk` flops, so it cannot split a commit; the release still acts at once.
  Test `reset_commit`.
- Shift mode leaves `scan_en` free, so every `clk` register is clocked
  (`make shift-clocks` fails on the old constraints with 2,675 registers
  without a clock). Release 1.1's database meets setup and hold with it in
  the views' extraction (run shift-clocks), and route-12 meets them in
  sign-off.
- The timing models are fitted to the database's port slack, and
  `make views-check` fails on any port with more slack through a model
  (run views-fit, on release 1.1's database; not run on route-12).
- `scripts/check_floorplan.py` counts signal wiring on M8 and M9 from the
  decoded wires, and fails on a net routed there (`tests/bad/wire_on_m8.py`).
- Test `realign_split` catches two mutants of the slot control that the
  bench missed (a bit of `done_n` inverted, and the layer-0 term of
  `conflict` stuck at 1).

This RTL was laid out from an empty build folder as run route-12
(`runs/route-12.rst`). After two ECO passes sign-off failed on one clock
leaf and two corner spacings, and after a first closing pass on three
corner spacings. With the second closing pass sign-off gave `SIGNOFF PASS`
(28 checks, nothing pending), and every own check of `make signoff` passed.
Setup is +26.1 ps at SS, hold +14.9 ps at FF in both modes, shift mode
clocks every register and meets setup and hold with `scan_en` free, the
crossings check passes with `hresetn` declared synchronous, and the clock
slew is 28.6 ps at TT. The closing passes (stages `close` and `close2`)
route again the nets of checker markers beside the earlier passes' nets,
repair slew past the bar by 10%, and buffer a clock leaf whose sinks exceed
60 ps at SS. Each ran on the database of the stage before it; no run from
an empty build folder has been made with them. The release run `signoff run
signoff/kromeriz_pnc.toml --release` passed at commit a08c266 (29 checks,
record included). The views and their read-back have not been made for
this database.

The block is therefore not signed off on this RTL. The requirements sign a
block off when one `make signoff` from a clean checkout, ECOs included,
gives `SIGNOFF PASS` and its own checks pass. Route-12's database was built
by `make signoff` at 79cbbd9 up to the ECO stage, and by the closing stages
added at 3dadd8a and d416a85, each run on the database of the stage before
it; the passing verdict came from a separate sign-off run. Run route-13,
`make signoff` at cc3d59a from a clean checkout with an empty build folder,
rebuilt route-12's synthesized, placed, clock-tree, global-route and
detailed-route databases byte for byte (SHA-1 50012ae25a0f, c93af620ac91,
c292e2dbd689, 084b3808ec2a, 93923bd95f7a) and had reached the closing
passes when this was written; its result is not yet recorded.

CI passes on this RTL: bench, coverage, mutants, both lane settings, the
flow through placement, its checks and the early sign-off.

Open (each in full in the records in `runs/`):

- The ECO stage's router does not judge corner spacing against the wiring
  it holds, and the stage checks each round with the router's checker
  instead. In release 1.1 19 checker markers at tile edges stay and
  sign-off passes (runs eco-5, route-10). In route-12 the closing passes
  work round it by routing the named nets again, which took two passes.
- Two of the specification's clock-tree targets are missed: skew within a
  clock-gate branch and the earliest macro clock (route-11). They have not
  been measured on route-12.
- Sign-off's DRC deck samples 149 of 744 windows, the kit has no LVS deck,
  and the SRAM macros are black boxes with typical timing views only.
- Some compare points of the RTL against the netlist rest on random cycles,
  with `scan_en` and `test_mode` held low.
- The locked size limit is 100,000 cells, against the requirements' about
  50,000.
- No top has routed to the pins or checked the abutment.
- The bench has twelve runs, sign-off's limit, so several tests share a run
  (`late_ready` with `slot_release`, and each new realignment and reset test
  with an older test).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/kromeriz_pnc.toml` signs the
block off. It also needs OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest and numpy. `.ci/run` installs what is missing.

## Use

The test command is `bash .ci/run`. It runs the model tests, the lock,
design, bench, coverage and mutant checks of sign-off, the realignment and reset tests
and the workload at two lanes, the four-state reset check, the flow through
placement with its checks, the early sign-off on the placed
database and the floorplan check.

| Target | Does |
|---|---|
| `make model` | model unit tests |
| `make cases` | regenerate the testbench vectors from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make xprop` | four-state simulation after reset |
| `make lanes` | the realignment and reset tests and the workload at `LANES` = 2 (`tests/lanes/run.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `close`, `close2`, `final` | flow stages under `build/flow`; each reruns only when its inputs' content changed |
| `make eco` | two passes that time the router's database in both modes at SS and FF; where something misses a bar or hold is under 10 ps, repair it, route the changed nets with every other net held and check each round with the router's checker (about 75 min and 31 GB, run route-10), otherwise pass the database on |
| `make close`, `make close2` | two closing passes on the same lines: the router's checker names the nets of its markers beside the earlier passes' nets, which are routed again, slew and capacitance are repaired with a 10% margin, and a clock leaf whose sinks exceed 60 ps at SS gets a buffer at their centre; then the check that every other net's wiring is exactly the router's, and fill (run route-12) |
| `make layout-pictures` | layout and congestion pictures of the final database |
| `make check-targets` | own checks of SLVT share and signal layers |
| `make clock-groups` | clock arrival and skew by tree group, per clock and corner |
| `make ready-path` | the ready-to-enable path at SS with no exception |
| `make shift-clocks` | every register, clock gate and macro on both trees clocked in shift mode at SS, and every name of the constraints matched (`SHIFT_ODB`, `SHIFT_SDC`) |
| `make early` | early sign-off on the placed database |
| `make signoff` | GDS, then the own checks (four-state reset, scan shift, shift-mode clocks, floorplan, targets), the whole sign-off run and the ready-path check on sign-off's SS parasitics; every step runs, failures are listed at the end |
| `make views`, `make views-check` | hand-off views of the final database in `build/views` (GDS, abstract LEF, netlist, pin order, timing models and SPEF at SS and FF, SDC of both modes), and their read-back, which holds every port group's slack through the netlist within 1 ps of the database's, and fails on any port with more slack through a timing model than on the database |
| `make eco-signoff` (at 20d17b7) | release 1.2: builds release 1.1's database where missing, synthesizes the patched copy, copies the changed cones into release 1.1's final database (`eco-change`), repairs and routes the changed nets with every other net held (`eco-layout`), then the own checks and `signoff run signoff/kromeriz_pnc_eco.toml` |
| `make eco-views` (at 20d17b7) | hand-off views of the ECO's database and their read-back |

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
