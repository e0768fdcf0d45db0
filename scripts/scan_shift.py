#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import traceback
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "kromeriz_pnc"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = FLOW_HOME / "platforms/asap7/lib/NLDM"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVORS = ("LVT", "RVT", "SLVT")
MACRO_MODELS = (ROOT / "sim/fakeram7_2048x39.sv", ROOT / "sim/fakeram_256x64.sv")
PERIOD_NS = 10

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
AND_GATE = re.compile(r"AND2x\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7")
STORAGE = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7")


class ScanError(Exception):
    pass


def flow_setting(name):
    text = (ROOT / "flow/config.mk").read_text()
    match = re.search(rf"^export\s+{name}\s*:?=\s*(.*)$", text, re.M)
    if not match:
        raise ScanError(f"{name} not set in flow/config.mk")
    return match.group(1).split()


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


def placed_odb():
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "print-placed-odb"],
                                capture_output=True, text=True, timeout=60)
        lines = result.stdout.split()
        if result.returncode == 0 and lines:
            return Path(lines[-1])
    except (OSError, subprocess.TimeoutExpired):
        pass
    return ROOT / "build/flow/results/asap7/kromeriz_pnc/base/3_place.odb"


# netlist and pin directions
WRITE_NETLIST = """\
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
set pins [open $::env(SCAN_PINS) w]
dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $pins "$name [$mterm getName] [$mterm getIoType]"
        incr signals
    }
    if {!$signals} {
        lappend physical $name
    }
}
close $pins
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


def write_netlist(odb, work, threads):
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST)
    netlist = work / f"{TOP}.v"
    pins = work / "pins.txt"
    for path in (netlist, pins):
        path.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist), SCAN_PINS=str(pins))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
        work / "write_netlist.log", 600, env)
    if not netlist.is_file() or not pins.is_file():
        raise ScanError("openroad wrote no netlist")
    directions = {}
    for line in pins.read_text().splitlines():
        master, pin, direction = line.split()
        directions.setdefault(master, {})[pin] = direction
    return netlist, directions


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+|\d+)|(\S)")


def references(tokens):
    nets = []
    i = 0
    while i < len(tokens):
        kind, value = tokens[i]
        if kind == "number":
            nets.append(value)
            i += 1
        elif kind in ("name", "escaped"):
            if kind == "name" and i + 3 < len(tokens) and tokens[i + 1][1] == "[":
                if tokens[i + 3][1] == ":":
                    msb, lsb = int(tokens[i + 2][1]), int(tokens[i + 4][1])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{value}[{b}]" for b in range(msb, lsb + step, step))
                    i += 6
                else:
                    nets.append(f"{value}[{tokens[i + 2][1]}]")
                    i += 4
            else:
                nets.append(value)
                i += 1
        else:
            i += 1
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.driver = {}
        self.alias = {}
        statement = []
        for match in TOKEN.finditer(path.read_text()):
            escaped, name, number, mark = match.groups()
            if mark == ";":
                self.statement(statement)
                statement = []
            elif escaped is not None:
                statement.append(("escaped", "\\" + escaped))
            elif name is not None:
                statement.append(("name", name))
            elif number is not None:
                statement.append(("number", number))
            else:
                statement.append(("mark", mark))
        self.resolve(directions)

    def statement(self, tokens):
        if not tokens:
            return
        if tokens[0] == ("name", "endmodule"):
            tokens = tokens[1:]
            if not tokens:
                return
        head = tokens[0][1]
        if head in ("module", "wire"):
            return
        if head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0][1] == "[":
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            for kind, name in rest:
                if kind in ("name", "escaped"):
                    self.widths[name] = width
                    if width is None:
                        self.ports[name] = head
                    else:
                        for bit in range(min(width), max(width) + 1):
                            self.ports[f"{name}[{bit}]"] = head
            return
        if head == "assign":
            equal = next(i for i, token in enumerate(tokens) if token[1] == "=")
            left, right = references(tokens[1:equal]), references(tokens[equal + 1:])
            for a, b in zip(left, right):
                self.union(a, b)
            return
        master, instance = tokens[0][1], tokens[1][1]
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i][1] == "." and i + 1 < len(tokens):
                pin = tokens[i + 1][1]
                depth = 0
                j = i + 2
                while j < len(tokens):
                    if tokens[j][1] == "(":
                        depth += 1
                    elif tokens[j][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                pins[pin] = references(tokens[i + 3:j])
                i = j + 1
            else:
                i += 1
        self.cells[instance] = (master, pins)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # keep port names as the representative
            if b in self.ports:
                a, b = b, a
            self.alias[b] = a

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin)
        if not nets:
            return None
        return self.find(nets[0])

    def drive(self, net, source):
        net = self.find(net)
        if net in self.driver:
            self.shorted.append(net)
        self.driver[net] = source

    def resolve(self, directions):
        self.missing = sorted({m for m, _ in self.cells.values() if m not in directions})
        self.shorted = []
        for name, direction in self.ports.items():
            if direction == "input":
                self.drive(name, ("port", name))
        for instance, (master, pins) in self.cells.items():
            table = directions.get(master, {})
            for pin, nets in pins.items():
                if len(nets) == 1 and table.get(pin) == "OUTPUT":
                    self.drive(nets[0], (instance, pin))
                elif len(nets) > 1:
                    bits = sorted((int(p[len(pin) + 1:-1]) for p in table if p.startswith(pin + "[")),
                                  reverse=True)
                    for bit, net in zip(bits, nets):
                        if table.get(f"{pin}[{bit}]") == "OUTPUT":
                            self.drive(net, (instance, f"{pin}[{bit}]"))


# structural trace
def port_behind_buffers(netlist, net):
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "port":
            return pin
        if not BUFFER.match(netlist.cells[instance][0]):
            return None
        net = netlist.net(instance, "A")
    return None


def scan_source(netlist, net):
    inversions = 0
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net), inversions
        instance, pin = source
        if instance == "port":
            return ("port", pin), inversions
        master = netlist.cells[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", instance), inversions
        if BUFFER.match(master):
            net = netlist.net(instance, "A")
        elif INVERTER.match(master):
            net = netlist.net(instance, "A")
            inversions += 1
        elif AND_GATE.match(master):
            data = [p for p in ("A", "B") if port_behind_buffers(netlist, netlist.net(instance, p)) != "test_mode"]
            if len(data) != 1:
                return ("cell", instance), inversions
            net = netlist.net(instance, data[0])
        else:
            return ("cell", instance), inversions
    return ("loop", net), inversions


def clock_root(netlist, net):
    inversions = 0
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "port":
            return pin if inversions % 2 == 0 else f"{pin} (inverted)"
        master = netlist.cells[instance][0]
        if BUFFER.match(master):
            net = netlist.net(instance, "A")
        elif INVERTER.match(master):
            net = netlist.net(instance, "A")
            inversions += 1
        elif CLOCK_GATE.match(master):
            net = netlist.net(instance, "CLK")
        else:
            return None
    return None


def describe(source):
    kind, name = source
    if kind == "undriven":
        return f"undriven net {name}"
    if kind == "cell":
        return f"a non-scan cell {name}"
    if kind == "loop":
        return f"a loop at net {name}"
    return f"{kind} {name}"


def trace_chains(netlist, count, limit, exclude):
    problems = []
    chains = []
    owner = {}
    for k in range(count):
        scan_in, scan_out = f"scan_in[{k}]", f"scan_out[{k}]"
        if scan_in not in netlist.ports or scan_out not in netlist.ports:
            problems.append(f"chain {k}: no port {scan_in} or {scan_out}")
            chains.append(None)
            continue
        flops = []
        source, inversions = scan_source(netlist, netlist.find(scan_out))
        broken = None
        while source[0] == "flop":
            flop = source[1]
            if flop in owner or flop in flops:
                broken = f"{flop} is reached twice"
                break
            flops.append(flop)
            inversions += 1
            si = netlist.net(flop, "SI")
            if si is None:
                broken = f"SI of {flop} is unconnected"
                break
            source, more = scan_source(netlist, si)
            inversions += more
        if broken is None and source != ("port", scan_in):
            behind = f"behind {flops[-1]}" if flops else f"at {scan_out}"
            broken = f"{describe(source)} {behind}"
        flops.reverse()
        for flop in flops:
            owner[flop] = k
        domains = sorted({clock_root(netlist, netlist.net(flop, "CLK")) or "untraced" for flop in flops})
        chain = {"index": k, "flops": flops, "inversions": inversions, "domains": domains,
                 "broken": broken}
        chains.append(chain)
        if broken:
            problems.append(f"chain {k}: broken, {broken}")
        if len(flops) > limit:
            problems.append(f"chain {k}: {len(flops)} flops, above {limit}")
        if len(domains) > 1 or "untraced" in domains:
            problems.append(f"chain {k}: clock domains {', '.join(domains)}")
        if not flops:
            problems.append(f"chain {k}: no flops")

    left_out = []
    unscanned = []
    excluded_scanned = []
    for instance, (master, _) in netlist.cells.items():
        excluded = any(fnmatchcase(instance, pattern) for pattern in exclude)
        if SCAN_FLOP.match(master):
            if instance not in owner:
                left_out.append(instance)
            if excluded:
                excluded_scanned.append(instance)
        elif STORAGE.match(master) and not excluded:
            unscanned.append(instance)
    for label, names in (("scan flops on no chain", left_out),
                         ("flops without scan", unscanned),
                         ("synchronizer flops on a chain", excluded_scanned)):
        if names:
            shown = ", ".join(sorted(names)[:5])
            more = f" and {len(names) - 5} more" if len(names) > 5 else ""
            problems.append(f"{len(names)} {label}: {shown}{more}")
    return chains, problems


# cell models
# read_liberty drops the clock gates, whose state table gives it no function,
# so their latch and AND are written here.
ICG_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(netlist, work):
    libraries = []
    for group in KIT_GROUPS:
        for flavor in KIT_FLAVORS:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {group} {flavor} Liberty in {KIT_LIB}")
            libraries.append(found[-1])
    models = work / "cells.v"
    models.unlink(missing_ok=True)
    commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], work / "cells.log", 300)
    modelled = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))

    used = {master for master, _ in netlist.cells.values()}
    gates = sorted(m for m in used if CLOCK_GATE.match(m))
    (work / "clock_gates.v").write_text("".join(ICG_MODEL.format(name=m) for m in gates))
    macros = {path.stem for path in MACRO_MODELS}
    for path in MACRO_MODELS:
        if not path.is_file():
            raise ScanError(f"no macro model {path}")
    missing = sorted(used - modelled - set(gates) - macros)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    return [models, work / "clock_gates.v", *MACRO_MODELS]


# bench
def random_value(width):
    words = (width + 31) // 32
    value = "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"
    return f"{width}'({value})"


def write_bench(netlist, clocks, count, cycles, work):
    declarations = []
    connections = []
    stimulus = []
    for name, width in sorted(netlist.widths.items()):
        direction = netlist.ports[name if width is None else f"{name}[{width[1]}]"]
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        connections.append(f"    .{name}({name})")
        if direction != "input":
            declarations.append(f"  wire {vector}{name};")
        elif name in clocks:
            declarations.append(f"  logic {name} = 1'b0;")
        elif name in ("test_mode", "scan_en"):
            declarations.append(f"  logic {name} = 1'b1;")
        else:
            declarations.append(f"  logic {vector}{name};")
            if name != "scan_in":
                stimulus.append(f"      {name} = {random_value(bits)};")
    declarations = "\n".join(declarations)
    connections = ",\n".join(connections)
    stimulus = "\n".join(stimulus)
    toggles = "\n".join(f"  always #{PERIOD_NS / 2:g} {c} = ~{c};" for c in sorted(clocks))
    first = sorted(clocks)[0]
    return f"""\
module scan_shift_tb;
  localparam int CYCLES = {cycles};
{declarations}
  logic [{count - 1}:0] pattern [CYCLES];
  int out;

  {TOP} dut (
{connections}
  );

{toggles}

  // inputs change and outputs are sampled on the falling edge
  initial begin
    $readmemh("{work / 'scan_in.hex'}", pattern);
    out = $fopen("{work / 'scan_out.hex'}", "w");
    scan_in = pattern[0];
    for (int i = 0; i < CYCLES; i++) begin
{stimulus}
      @(negedge {first});
      $fdisplay(out, "%h", scan_out);
      if (i + 1 < CYCLES) scan_in = pattern[i + 1];
    end
    $fclose(out);
    $display("shift done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def patterns(count, longest):
    flush = longest + 16
    streams = []
    for k in range(count):
        generator = random.Random(0x5CA9 + k)
        noise = [generator.getrandbits(1) for _ in range(longest + 64)]
        walking = [0] * flush + [1] + [0] * flush
        streams.append(noise + walking)
    return streams, longest + 64 + flush


def simulate(netlist, models, chains, count, threads, work):
    clocks = sorted({chain["domains"][0].split()[0] for chain in chains})
    longest = max(len(chain["flops"]) for chain in chains)
    streams, one_at = patterns(count, longest)
    cycles = len(streams[0])
    with open(work / "scan_in.hex", "w") as stream:
        for i in range(cycles):
            stream.write(f"{sum(streams[k][i] << k for k in range(count)):x}\n")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(write_bench(netlist, clocks, count, cycles, work))

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    (work / "scan_out.hex").unlink(missing_ok=True)
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
         "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--Mdir", str(build),
         "-o", "scan_shift_sim", str(bench), str(work / f"{TOP}.v"), *map(str, models)],
        work / "verilator.log", 1200)
    run([str(build / "scan_shift_sim")], work / "sim.log", 300)
    if "shift done" not in (work / "sim.log").read_text():
        raise ScanError(f"simulation did not finish, see {work / 'sim.log'}")
    try:
        samples = [int(line, 16) for line in (work / "scan_out.hex").read_text().split()]
    except (OSError, ValueError) as error:
        raise ScanError(f"unreadable simulation output: {error}")
    if len(samples) != cycles:
        raise ScanError(f"simulation wrote {len(samples)} of {cycles} samples")

    problems = []
    for chain in chains:
        k, length = chain["index"], len(chain["flops"])
        parity = chain["inversions"] % 2
        sent = streams[k]
        seen = [(sample >> k) & 1 for sample in samples]
        errors = [i for i in range(length - 1, cycles) if seen[i] != sent[i - length + 1] ^ parity]
        arrival = next((i for i in range(one_at, cycles) if seen[i] != parity), None)
        chain["shift"] = None if arrival is None else arrival - one_at + 1
        if errors:
            problems.append(f"chain {k}: {len(errors)} of {cycles - length + 1} bits wrong, "
                            f"first at cycle {errors[0]}")
    return problems, cycles


def report(chains):
    for chain in chains:
        if chain is None:
            continue
        k, flops = chain["index"], chain["flops"]
        if chain["broken"]:
            print(f"chain {k}: broken, {len(flops)} flops traced back from scan_out[{k}]")
            continue
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        line = f"chain {k}: {len(flops):5d} flops, clock {'/'.join(chain['domains']) or '-'}, {parity}"
        if "shift" in chain:
            line += f", walking one out after {chain['shift']} cycles" if chain["shift"] else ", walking one lost"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="trace and flush the scan chains of a placed or routed database")
    parser.add_argument("--odb", type=Path, help="database, default the flow's placed one")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        odb = (args.odb or placed_odb()).absolute()
        if not odb.is_file():
            raise ScanError(f"no database {odb}")
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")
        count = int(flow_setting("SCAN_CHAINS")[0])
        limit = int(flow_setting("SCAN_CHAIN_MAX")[0])
        exclude = flow_setting("SCAN_EXCLUDE")
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.absolute()
        print(f"database {odb}")

        netlist_path, directions = write_netlist(odb, work, args.threads)
        netlist = Netlist(netlist_path, directions)
        if netlist.missing:
            raise ScanError(f"no pin directions for {', '.join(netlist.missing)}")
        if netlist.shorted:
            raise ScanError(f"nets with more than one driver: {', '.join(netlist.shorted[:5])}")
        chains, problems = trace_chains(netlist, count, limit, exclude)
        if problems:
            report(chains)
            raise ScanError("\n".join(problems))
        total = sum(len(chain["flops"]) for chain in chains)
        print(f"{total} scan flops on {count} chains in {netlist_path}")

        models = write_models(netlist, work)
        problems, cycles = simulate(netlist, models, chains, count, args.threads, work)
        report(chains)
        print(f"shifted {cycles} cycles at {PERIOD_NS} ns")
        if problems:
            raise ScanError("\n".join(problems))
    except ScanError as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
