#!/usr/bin/env python3
"""Plan a functional ECO from two synthesized netlists of the same design.

Gates are matched by structure: a net's signature is its driver's cell type
and the signatures of the driver's inputs, down to registers, macros, clock
gates, ties and ports, which are matched by name. Synthesis maps the whole
design again, so most unchanged logic comes out in another structure; the
ends of the change are therefore named (output ports and register pins),
and every new register is one. The gates of an end's new cone are listed for
the ECO, down to nets that the old netlist already has, which the ECO takes
from the database. The plan is written as Tcl lists for flow/scripts/change_apply.tcl.
"""
import argparse
import glob
import gzip
import hashlib
import re
import sys

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        statements = [s + ";" for s in body.split(";")]
        for statement in statements:
            statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            if not statement or statement == ";":
                continue
            kind = statement.split()[0]
            if kind in ("input", "output", "wire", "inout"):
                names = statement[len(kind):].rstrip(";")
                width = re.match(r"\s*\[(\d+):(\d+)\]", names)
                if width:
                    names = names[width.end():]
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    bits = [name]
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if kind == "assign":
                sys.exit(f"change_plan: assign statements are not handled: {statement[:80]}")
            match = CELL_RE.match(statement)
            if not match:
                sys.exit(f"change_plan: unparsed statement: {statement[:120]}")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master not in directions:
                sys.exit(f"change_plan: no LEF for {master}")
            connections = {}
            for pin, net in PIN_RE.findall(pins):
                net = clean(net)
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"change_plan: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.signatures = {}

        # Registers that synthesis names by number (array words indexed by a
        # signal) are renamed by their order, which both netlists share; a
        # wrong pairing shows up as a changed end below.
        numbered = sorted((n for n, (m, c) in self.cells.items()
                           if re.fullmatch(r"_\d+_", n) and self.is_start(m)), key=lambda n: int(n[1:-1]))
        self.real = {}
        for index, name in enumerate(numbered):
            alias = f"numbered_{index}"
            self.real[alias] = name
            self.cells[alias] = self.cells.pop(name)
        for net, (name, pin) in list(self.driver.items()):
            if name in self.real.values():
                self.driver[net] = (next(a for a, r in self.real.items() if r == name), pin)

    def is_start(self, master):
        pins = self.directions[master]
        return "CLK" in pins or "clk" in pins or master.startswith("TIE") or master.startswith("fakeram")

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0"):
                self.signatures[current] = "const0"
                stack.pop()
                continue
            if current in ("1'h1", "1'b1"):
                self.signatures[current] = "const1"
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.inputs:
                    self.signatures[current] = f"port:{current}"
                else:
                    self.signatures[current] = f"undriven:{current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            if master.startswith("TIEHI"):
                self.signatures[current] = "const1"
            elif master.startswith("TIELO"):
                self.signatures[current] = "const0"
            elif self.is_start(master):
                self.signatures[current] = f"start:{name}:{pin}"
            else:
                inputs = sorted((p, n) for p, n in connections.items()
                                if self.directions[master].get(p) == "INPUT")
                missing = [n for p, n in inputs if n not in self.signatures]
                if missing:
                    stack.extend(missing)
                    continue
                text = master + "(" + ",".join(f"{p}={self.signatures[n]}" for p, n in inputs) + ")"
                self.signatures[current] = "gate:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def end_inputs(self):
        """Every input pin of a start cell, and every output port."""
        ends = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_start(master) or master.startswith("TIE"):
                continue
            for pin, net in connections.items():
                if self.directions[master].get(pin) == "INPUT":
                    ends[(name, pin)] = net
        for port in self.outputs:
            ends[("port", port)] = port
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ends", required=True,
                        help="file of the output ports and register pins whose logic the change rewrites, * the only wildcard")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    patterns = [line.split("#")[0].strip() for line in open(args.ends)]
    patterns = [pattern for pattern in patterns if pattern]

    paths = []
    for pattern in args.lef:
        paths += glob.glob(pattern)
    directions = lef_directions(paths)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # old signature to one old net that carries it
    old_nets = {}
    for net in list(old.driver) + sorted(old.inputs):
        old_nets.setdefault(old.signature(net), net)

    new_ends = new.end_inputs()
    old_ends = old.end_inputs()
    ends = []
    for (name, pin), net in sorted(new_ends.items()):
        if name != "port" and name in old.cells and new.cells[name][0] != old.cells[name][0] \
                and new.is_start(new.cells[name][0]):
            sys.exit(f"change_plan: {name} changed its cell")
        if (name, pin) in old_ends:
            label = pin if name == "port" else f"{name}/{pin}"
            if not any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), label) for pattern in patterns):
                continue
            if old.signature(old_ends[(name, pin)]) == new.signature(net):
                continue
        ends.append((name, pin, net))
    removed_starts = sorted(n for n, (m, c) in old.cells.items()
                            if old.is_start(m) and not m.startswith("TIE") and n not in new.cells)
    added_starts = sorted(n for n, (m, c) in new.cells.items()
                          if new.is_start(m) and not m.startswith("TIE") and n not in old.cells)
    for name in removed_starts:
        print(f"change_plan: register {name} is removed", file=sys.stderr)

    # new gates, from the ends back to nets that the database holds
    gates = {}
    nets = {}
    clocks = {}
    stack = [net for name, pin, net in ends if not (name != "port" and pin == "CLK")]
    for name, pin, net in ends:
        if name != "port" and pin == "CLK":
            old_register = None
            for other, (master, connections) in old.cells.items():
                if connections.get("CLK") == net or (
                        old.is_start(master) and old.signature(connections.get("CLK", "")) == new.signature(net)):
                    old_register = other
                    break
            if old_register is None:
                sys.exit(f"change_plan: no register of the old netlist shares the clock {net} of {name}")
            clocks[name] = old_register
    for name in added_starts:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                nets[net] = {"new": net}
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        signature = new.signature(net)
        if signature in old_nets:
            source = old_nets[signature]
            if source in old.driver:
                driver, pin = old.driver[source]
                nets[net] = {"old_net": source, "driver": driver, "pin": pin}
            else:
                loads = [(c, p) for c, (m, conn) in old.cells.items() for p, n in conn.items()
                         if n == source and directions[m].get(p) == "INPUT"]
                nets[net] = {"old_net": source, "port": source, "loads": loads[:8]}
            continue
        if signature.startswith("const"):
            nets[net] = {"const": int(signature[-1])}
            continue
        if net not in new.driver:
            sys.exit(f"change_plan: net {net} of the change has no driver and no match")
        driver, pin = new.driver[net]
        master, connections = new.cells[driver]
        if new.is_start(master):
            if driver not in added_starts:
                sys.exit(f"change_plan: register {driver} exists in both, but its output {net} does not match")
            continue
        nets[net] = {"new": net}
        gates[driver] = {"master": master, "pins": connections}
        for pin_name, input_net in connections.items():
            if directions[master].get(pin_name) == "INPUT":
                stack.append(input_net)

    def braced(items):
        return "{" + " ".join(items) + "}"

    def word(text):
        return "{" + text + "}"

    lines = []
    for name, gate in sorted(gates.items()):
        pins = [word(p) + " " + word(n) for p, n in sorted(gate["pins"].items())]
        lines.append("lappend change_gates " + braced([word(name), gate["master"], braced(pins)]))
    for name in added_starts:
        master, connections = new.cells[name]
        pins = [word(p) + " " + word(n) for p, n in sorted(connections.items())]
        like = old.real.get(clocks[name], clocks[name])
        lines.append("lappend change_registers " + braced([word(name), master, braced(pins), word(like)]))
    for net, entry in sorted(nets.items()):
        if "new" in entry:
            lines.append("lappend change_nets " + braced([word(net), "new", "{}", "{}"]))
        elif "const" in entry:
            lines.append("lappend change_nets " + braced([word(net), "const", str(entry["const"]), "{}"]))
        else:
            # The floorplan removes synthesis buffers, so the net before a
            # buffer stands in for the net after it.
            candidates = []
            chain = [entry["old_net"]]
            while chain[-1] in old.driver:
                driver, pin = old.driver[chain[-1]]
                candidates.append((old.real.get(driver, driver), pin))
                master, connections = old.cells[driver]
                if not master.startswith("BUF"):
                    break
                chain.append(connections["A"])
            for source in chain:
                candidates += sorted((old.real.get(c, c), p) for c, (m, conn) in old.cells.items()
                                     for p, n in conn.items()
                                     if n == source and directions[m].get(p) == "INPUT")[:8]
            pairs = [word(c) + " " + word(p) for c, p in candidates]
            lines.append("lappend change_nets " + braced([word(net), "old", braced(pairs), "{}"]))
    changed = []
    for name, pin, net in ends:
        if name == "port":
            if net not in old.driver:
                sys.exit(f"change_plan: output port {net} has no driver in the old netlist")
            driver, driver_pin = old.driver[net]
            changed.append((name, net, old.real.get(driver, driver), driver_pin))
        elif name not in added_starts and pin != "CLK":
            if name in new.real:
                sys.exit(f"change_plan: numbered register {new.real[name]} ({name}) changed; the pairing by order failed")
            changed.append((name, pin, net, ""))
    for name, pin, net, extra in changed:
        if name == "port":
            lines.append("lappend change_ports " + braced([word(pin), word(net), word(extra)]))
        else:
            lines.append("lappend change_ends " + braced([word(name), word(pin), word(net)]))
    with open(args.plan, "w") as handle:
        handle.write("# written by flow/scripts/change_plan.py\n")
        for variable in ("change_gates", "change_registers", "change_nets", "change_ends", "change_ports"):
            handle.write(f"set {variable} {{}}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"change_plan: {len(ends)} ends changed ({len(changed)} on existing registers, macros or ports), "
          f"{len(added_starts)} registers added, {len(removed_starts)} removed, {len(gates)} gates, "
          f"{sum(1 for n in nets.values() if 'new' in n)} new nets, "
          f"{sum(1 for n in nets.values() if 'old_net' in n)} nets taken from the database")
    for entry in changed:
        print(f"change_plan: end {entry[0]}/{entry[1]}")
    if removed_starts:
        sys.exit("change_plan: removed registers are not handled")


if __name__ == "__main__":
    main()
