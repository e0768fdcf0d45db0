# Kromeriz-PNC

Kromeriz-PNC (`kromeriz_pnc`) is the PTRS inter-carrier-interference
deconvolver of a mmWave modem, one per 400 MHz FR2 carrier. It stores each
OFDM symbol of two MIMO layers in eight SRAM macros, fits three complex
phase-noise taps to the PTRS chunk tones, and sweeps the stored symbol
through a three-tap circular deconvolution towards the demapper. It is one
flat ASAP7 hard macro at 1.125 GHz, built with OpenROAD-flow-scripts and the
project's own floorplan, grid, scan, clock-tree and repair hooks.

![layout of route-13's final database](runs/route-13-small.png)

## Targets

The delivered database is the final database of run route-13: `make
signoff FLOW_THREADS=14 THREADS=14 SIGNOFF_ARGS=--record` at commit
cc3d59a, from a clean checkout with an empty build folder
(`runs/route-13.rst`). Its final database (SHA-1 bb7c761d5039) and netlist
equal route-12's byte for byte. The figures below are that run's sign-off figures,
with the ready path, scan chains and SLVT share from `make signoff`'s own
checks, the clock-tree groups from `make clock-groups` and the views'
figures from `make views` and `make views-check` on the same database.

| Target | Limit | Route-13 |
|---|---|---|
| Core clock, SS with OCV | 889 ps | +26.1 ps setup |
| Fabric clock, SS with OCV | 2.5 ns | met, the worst path is on `clk` |
| Hold, every corner | 0 ps | +14.9 ps at FF, +39.4 ps at SS, +23.0 ps at TT |
| Shift mode | 10 ns, 2 ns port budgets | every register clocked (`scan_en` free): setup +605.8 ps at SS, hold +14.9 ps at FF |
| Ready-to-enable path, SS, no exception | 0 ps | +51.3 ps worst of 210 ends |
| Sweep cycles x lanes | at most 6,336 | 6,336 x 1 |
| Sweep rate with ready withheld on a quarter of cycles | within 1 point of the ready share | 75.6% at 75.6%, RTL and final netlist |
| Outline | 1.3 to 1, long edge south, frozen | 300.834 x 231.390 um core, 302.994 x 233.550 um die (70,764.25 um2) |
| Starting utilization | 53% | 53.7% placed |
| Placed cells | about 50,000 | 66,484, one lane, over the estimate (planned size in the specification, section Size and lanes); the locked limit is 100,000 |
| SLVT share | at most 32% | 14.11% |
| Scan chains | 8, at most 1,500 flops | 9,582 flops, 1,237 at most, all shifted intact |
| Coverage | 90% lines and branches | 98.6% and 97.4% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |
| Static IR drop | 2% per rail | 1.01% on `VSS`, 0.93% on `VDD` |
| Power, SS, bench workload | none set | 85.2 mW, of it 54.2 mW in the macros |
| Signal layers | M2 to M7 | M2 to M7 only, supply alone on M8 and M9 |
| Clock skew | derived in the specification | 88.7 ps in sign-off. Tree targets (`make clock-groups`): all `clk` registers 91.7 ps at SS and 57.8 ps at FF, over 80 and 50; within a clock-gate branch 9.5 to 53.4 ps at FF, over 10 ps on 13 of 14 branches; leaves, port registers, macros and `hclk` within theirs |
| Port registers | within 5% of the period of the mean (44.45 ps) | 12.4 ps at SS in func mode |
| Clock slew at TT | 60 ps | 28.6 ps, 0 of 9,591 pins over |
| Slew, every net | 320 ps | 278.0 ps, 0 pins over |
| DRC, LVS | no error beyond a stock block's | 0 router violations; deck clean on its sample of windows; LVS pins and nets match |
| RTL against netlist | proved equal | no register differs; 24 of 29,762 compare points rest on 20,000 random cycles |
| Hand-off views | GDS, LEF, netlist, SS and FF Liberty, pin order | written (`make views`) and read back (`make views-check`): netlist within 0.1 ps of the database at every port group in both modes at SS and FF, no port with more slack through a model, at most 0.06 ps less |
| ECO goals | at most 1,500 cells added, 3,000 nets rerouted | a functional ECO's; none in this database (release 1.2: 895 cells, 2,896 nets, run change-5) |

Releases 1.1 (run route-11) and 1.2 (run change-5) were signed off on
earlier RTL; their figures are in `runs/release-1.1.rst` and
`runs/release-1.2.rst`. Misses of a sign-off check would stand in
`signoff/pending`, which is empty.

## Status

The block is signed off on route-13. At commit cc3d59a, from a clean
checkout with an empty build folder, `make signoff` built every level to
GDS with the ECO stage and both closing passes, and its sign-off run gave
`SIGNOFF PASS` (27 checks passed, nothing pending; lock not applicable in
the clone, whose parent holds no locked limits, and `signoff lock` passed
in the working copy). Every own check of
`make signoff` passed: four-state reset, both lane settings, the scan shift
of all 8 chains, every register clocked in shift mode, the floorplan, the
SLVT share and signal layers, and the ready path. The release run `signoff
run signoff/kromeriz_pnc.toml --release` then passed on that database in
the same clean checkout (28 checks passed, nothing pending, lock not
applicable there as above).
`make views` wrote the hand-off views of that database and `make
views-check` read every one back, with no port showing more slack through a timing model
than on the database at SS or FF (`runs/route-13.rst`).

The flow's ECO stages, in order after detailed routing:

- `eco`: two passes that time the router's database in both modes at SS
  and FF, repair what misses a bar or holds under 10 ps, and route the
  changed nets with every other net held, checking each round with the
  router's checker.
- `close`, `close2`: two closing passes. Each routes again the nets that
  the router's checker names beside nets of the earlier passes, repairs
  slew and capacitance with a 10% margin, and gives a clock leaf whose
  sinks exceed 60 ps at SS a buffer at their centre. The second ends with
  the check that every other net's wiring is exactly the router's, and
  fill.

The RTL differs from release 1.2's as follows, each change with its test:

- The FFT ingress no longer hangs after a framing error or lost symbols on
  one layer: a slot that holds only a layer's own stale symbol is free for
  that layer again, and the realignment follows the interface manual's
  rule. Tests `realign_no_first`, `realign_extra_first`, `realign_cut_short`,
  `lost_symbols` and `realign_split`, at one lane in sign-off's bench and
  at two lanes in `tests/lanes/run.sh`; the first four fail on release
  1.2's RTL.
- An asynchronous `hresetn` assertion reaches the fabric only through two
  `hclk` flops, so it cannot split a commit; the release still acts at once.
  Test `reset_commit`.

The constraints and checks differ as follows:

- Shift mode leaves `scan_en` free, so every `clk` register is clocked;
  `make shift-clocks` fails on constraints that hold it (2,675 registers
  without a clock on release 1.1's).
- The timing models are fitted to the database's port slack, and `make
  views-check` fails on any port with more slack through a model (run
  views-fit).
- `scripts/check_floorplan.py` counts signal wiring on M8 and M9 from the
  decoded wires, and fails on a net routed there (`tests/bad/wire_on_m8.py`).

Release 1.2's database is rebuilt with `make eco-signoff` and its views with
`make eco-views` at commit 20d17b7, the last commit whose `rtl/` is release
1.1's. `eco/`, `flow/change.mk` and the ECO's sign-off files are kept for
that commit only; neither `make` nor CI reads them.

After cc3d59a the bench gained `flush_half`, which drops a slot bound to
each estimate half in turn and then needs both halves for two loads; it
catches a dropped slot that returns the wrong half (`runs/flush-half.rst`).
The RTL is unchanged. CI passes with it, and its gate-level runs pass on the
synthesized netlist; they have not run on route-13's final netlist, which
only a new `make signoff` rebuilds.

CI runs the bench, coverage, mutants, both lane settings, the four-state
reset check, the flow through placement with its checks and the early
sign-off.

Open (each in full in the records in `runs/`):

- The ECO router does not judge corner spacing against the wiring it
  holds. The closing passes work round it by routing the named nets again;
  route-13 needed both.
- Two of the specification's clock-tree targets are missed (`make
  clock-groups` on route-13): the skew of all `clk` registers is 91.7 ps
  at SS and 57.8 ps at FF, over 80 and 50 ps, and the skew within a
  clock-gate branch is over 10 ps at FF on 13 of 14 branches, up to
  53.4 ps. Sign-off's own clock checks pass.
- Sign-off's DRC deck samples 149 of 744 windows, the kit has no LVS deck,
  and the SRAM macros are black boxes with typical timing views only.
- Some next states of the RTL against the netlist rest on random cycles,
  with `scan_en` and `test_mode` held low.
- The locked size limit is 100,000 cells, against the requirements' about
  50,000; the block has 66,484.
- No top has routed to the pins or checked the abutment.
- The bench has twelve runs, sign-off's limit, so several tests share a run
  (`late_ready` with `slot_release`, and each new realignment, reset and
  slot test with an older test).
- The bench with `flush_half` has not run on the final netlist.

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
| `make eco` | two passes that time the router's database in both modes at SS and FF; where something misses a bar or hold is under 10 ps, repair it, route the changed nets with every other net held and check each round with the router's checker (about 75 min and 31 GB in run route-10, 155 min in route-13), otherwise pass the database on |
| `make close`, `make close2` | two closing passes on the same lines: the router's checker names the nets of its markers beside the earlier passes' nets, which are routed again, slew and capacitance are repaired with a 10% margin, and a clock leaf whose sinks exceed 60 ps at SS gets a buffer at their centre; then the check that every other net's wiring is exactly the router's, and fill (runs route-12, route-13) |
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
| `runs/` | run table, run and release records; `route-13-small.png` above is written by `$PYTHON_EXE runs/small_picture.py FINAL.odb runs/route-13-small.png`, with route-13's final database as `FINAL.odb` |
