#!/usr/bin/env python3
"""Hold the placed kromeriz_pnc and the flow settings to the floorplan and scan targets.

    python3 scripts/check_floorplan.py [--odb PLACED.odb] [--floorplan FLOORPLAN.odb]

Without the odb module it runs itself again under 'openroad -python'.
"""
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import wire_layers  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/kromeriz_pnc/base")
TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.01


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--floorplan", help="default: 2_floorplan.odb beside --odb")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(ROOT, "flow/pin_order.cfg"))
    text = os.environ.get("PNC_CHECK_ARGS")
    args = parser.parse_args(json.loads(text) if text else sys.argv[1:])
    if not args.floorplan:
        args.floorplan = os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    return args


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def pin_order(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


class Check:
    def __init__(self):
        self.failures = []

    def figure(self, name, value, ok=True, note=""):
        status = "ok" if ok else "FAIL"
        print(f"{name:34s} {value!s:>24s}  {status}{'  ' + note if note else ''}")
        if not ok:
            self.failures.append(name)


def area_um2(block, inst):
    master = inst.getMaster()
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def utilization(block):
    core = block.getCoreArea()
    total = sum(area_um2(block, inst) for inst in block.getInsts())
    dbu = block.getDbUnitsPerMicron()
    return 100.0 * total / (core.dx() * core.dy() / dbu / dbu)


def clock_port(net):
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def past_buffers(net):
    """The net beyond any buffers (port buffers, repair buffers) that net feeds alone."""
    for _ in range(16):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()
    return net


def reaches_port(net, name):
    for _ in range(16):
        if any(bterm.getName() == name for bterm in net.getBTerms()):
            return True
        buffers = [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getMaster().getName().startswith("BUF")]
        if len(buffers) != 1:
            return False
        net = buffers[0].getInst().findITerm("Y").getNet()
    return False


def loads_past_buffers(net, depth=0):
    """Input pins that net reaches directly or through buffers, as repair and
    hold fixing put buffers on a scan link beside its functional loads."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF") and depth < 16:
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(loads_past_buffers(output, depth + 1))
        else:
            found.append(iterm)
    return found


def trace_chain(block, index):
    """Flops from scan_in[index] to scan_out[index], or None if not stitched."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, "no scan_in port"
    net = past_buffers(port.getNet())
    flops = []
    seen = set()
    for _ in range(100000):
        loads = loads_past_buffers(net)
        scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if not flops and not scan_inputs:
            gates = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith("AND2")]
            if len(gates) != 1:
                return None, "scan_in drives no chain"
            net = past_buffers(gates[0].getInst().findITerm("Y").getNet())
            continue
        if len(scan_inputs) > 1:
            return None, f"net {net.getName()} feeds {len(scan_inputs)} scan inputs"
        if not scan_inputs:
            if reaches_port(net, f"scan_out[{index}]"):
                return flops, "direct"
            gates = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith("AND2")]
            for gate in gates:
                output = gate.getInst().findITerm("Y").getNet()
                if output is not None and reaches_port(output, f"scan_out[{index}]"):
                    return flops, "gated"
            return None, f"chain ends at {flops[-1].getName() if flops else 'scan_in'} without scan_out"
        inst = scan_inputs[0].getInst()
        if inst.getName() in seen:
            return None, "chain loops"
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return None, f"{inst.getName()} drives nothing"
    return None, "chain too long to trace"


def run(args):
    import odb

    check = Check()
    for path in (args.odb, args.floorplan, args.config, args.pin_order):
        if not os.path.isfile(path):
            print(f"missing input: {path}")
            print("check_floorplan: FAIL")
            return 1
    config = settings(args.config)
    for key in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "SCAN_CHAINS", "SCAN_CHAIN_MAX",
                "MACRO_CHANNEL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_EXCLUDE"):
        if key not in config:
            print(f"missing setting: {key} in {args.config}")
            print("check_floorplan: FAIL")
            return 1

    # utilization at floorplan
    database = odb.dbDatabase.create()
    odb.read_db(database, args.floorplan)
    target = float(config["FLOORPLAN_UTILIZATION"])
    value = utilization(database.getChip().getBlock())
    check.figure("floorplan utilization %", f"{value:.2f}", abs(value - target) <= TOLERANCE_PCT,
                 f"target {target:g} +- {TOLERANCE_PCT:g}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    check.figure("placed utilization %", f"{utilization(block):.2f}")

    # outline
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = float(config["FLOORPLAN_ASPECT"])
    check.figure("core width x height um", f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f}")
    ratio = core.dx() / core.dy()
    check.figure("core width / height", f"{ratio:.3f}", abs(ratio - aspect) <= ASPECT_TOLERANCE,
                 f"target {aspect:g}")
    check.figure("die width / height", f"{die.dx() / die.dy():.3f}", die.dx() > die.dy(),
                 "long edge south")

    # macros and their keep-outs
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    rows = list(block.getRows())
    crossing = 0
    for macro in macros:
        box = macro.getBBox()
        grown = (box.xMin() - halo_x * dbu + 1, box.yMin() - halo_y * dbu + 1,
                 box.xMax() + halo_x * dbu - 1, box.yMax() + halo_y * dbu - 1)
        for row in rows:
            area = row.getBBox()
            if area.xMin() < grown[2] and grown[0] < area.xMax() and area.yMin() < grown[3] and grown[1] < area.yMax():
                crossing += 1
    check.figure("rows inside macro halos", crossing, crossing == 0, f"halo {halo_x:g} x {halo_y:g} um")
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    check.figure("placement blockages", len(blockages), len(blockages) > 0)

    banks = {}
    for macro in macros:
        match = re.search(r"u_buf_l([01])_s([01])_(even|odd)", macro.getName())
        if macro.getMaster().getName() == "fakeram7_2048x39" and match:
            banks[match.groups()] = macro
    check.figure("bank macros", len(banks), len(banks) == 8)
    estimate = [m for m in macros if m.getMaster().getName() == "fakeram_256x64" and "u_est" in m.getName()]
    check.figure("estimate macros", len(estimate), len(estimate) == 1)
    channel = float(config["MACRO_CHANNEL"])
    bad_pairs = []
    for layer in "01":
        for slot in "01":
            west = banks.get((layer, slot, "even"))
            east = banks.get((layer, slot, "odd"))
            if west is None or east is None:
                bad_pairs.append(f"l{layer}s{slot} missing")
                continue
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
            covered = any(b.xMin() <= west.getBBox().xMax() and b.xMax() >= east.getBBox().xMin() for b in blockages)
            if west.getOrient() != "R180" or east.getOrient() != "MX":
                bad_pairs.append(f"l{layer}s{slot} {west.getOrient()}/{east.getOrient()}")
            elif abs(gap - channel) > 0.5:
                bad_pairs.append(f"l{layer}s{slot} channel {gap:.2f} um")
            elif not covered:
                bad_pairs.append(f"l{layer}s{slot} channel open to placement")
    check.figure("bank pairs R180 west / MX east", "8 macros" if not bad_pairs else "; ".join(bad_pairs),
                 not bad_pairs, f"channel {channel:g} um")
    order_ok = True
    if len(banks) == 8:
        xs = [banks[(l, s, b)].getBBox().xMin() for l in "01" for s in "01" for b in ("even", "odd")]
        order_ok = xs == sorted(xs) and all(0 <= core.yMax() - banks[k].getBBox().yMax() <= 0.5 * dbu for k in banks)
        if estimate:
            ex = estimate[0].getBBox().xMin()
            order_ok = order_ok and xs[3] < ex < xs[4]
    check.figure("banks on north edge, est between", "yes" if order_ok else "no", order_ok)
    illegal = 0
    grid = tech.getManufacturingGrid()
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            illegal += 1
        if box.xMin() % grid or box.yMin() % grid:
            illegal += 1
        for other in macros[:index]:
            obox = other.getBBox()
            if box.xMin() < obox.xMax() and obox.xMin() < box.xMax() and box.yMin() < obox.yMax() and obox.yMin() < box.yMax():
                illegal += 1
    check.figure("macro placement problems", illegal, illegal == 0, "die, grid, overlap")

    # pins
    wanted = pin_order(args.pin_order)
    signal_ports = [b for b in block.getBTerms() if b.getNet().getSigType() not in ("POWER", "GROUND")]
    off_edge, wrong_layer, placed = [], [], []
    for bterm in signal_ports:
        pins = list(bterm.getBPins())
        if not pins or not pins[0].getBoxes():
            off_edge.append(bterm.getName())
            continue
        box = pins[0].getBoxes()[0]
        if box.yMin() != die.yMin():
            off_edge.append(bterm.getName())
        if box.getTechLayer().getName() not in ("M5", "M7"):
            wrong_layer.append(bterm.getName())
        placed.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
    check.figure("pins off the south edge", len(off_edge), not off_edge, " ".join(off_edge[:5]))
    check.figure("pins off M5/M7", len(wrong_layer), not wrong_layer, " ".join(wrong_layer[:5]))
    expected = []
    for name in wanted:
        bits = []
        for bterm in signal_ports:
            match = re.match(r"^(.*)\[(\d+)\]$", bterm.getName())
            if bterm.getName() == name:
                bits.append((-1, name))
            elif match and match.group(1) == name:
                bits.append((int(match.group(2)), bterm.getName()))
        expected += [bit[1] for bit in sorted(bits)]
    actual = [name for _, name in sorted(placed)]
    unlisted = sorted(set(actual) - set(expected))
    mismatch = next((i for i, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    order_ok = not unlisted and len(actual) == len(expected) and mismatch is None
    note = f"first difference at {actual[mismatch]} (expected {expected[mismatch]})" if mismatch is not None else ""
    if unlisted:
        note = "not listed: " + " ".join(unlisted[:5])
    check.figure("pins in pin order", f"{len(actual)} of {len(expected)}", order_ok, note)

    # scan chains
    chains = int(config["SCAN_CHAINS"])
    limit = int(config["SCAN_CHAIN_MAX"])
    exclude = config["SCAN_EXCLUDE"].split()
    scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    chained = 0
    for index in range(chains):
        flops, how = trace_chain(block, index)
        if flops is None:
            check.figure(f"scan chain {index}", how, False)
            continue
        domains = {clock_port(flop.findITerm("CLK").getNet()) for flop in flops}
        synchronizers = [f.getName() for f in flops if any(fnmatch.fnmatchcase(f.getName(), p) for p in exclude)]
        ok = 0 < len(flops) <= limit and len(domains) == 1 and not synchronizers and how == "gated"
        note = f"{'/'.join(sorted(str(d) for d in domains))}, {how}"
        if synchronizers:
            note += ", synchronizer " + synchronizers[0]
        check.figure(f"scan chain {index} flops", len(flops), ok, note)
        chained += len(flops)
    check.figure("scan flops in chains", f"{chained} of {len(scan_flops)}", chained == len(scan_flops))
    extra = block.findBTerm(f"scan_in[{chains}]")
    check.figure("scan chains", chains, chains == 8 and extra is None)

    # layers
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    check.figure("signal routing layers", f"{low}-{high}", (low, high) == ("M2", "M7"))
    routed, signal_high, high_nets = 0, 0, []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        wires, vias = wire_layers(wire, odb.dbWireDecoder)
        count = sum(found for layer, found in wires.items() if layer in ("M8", "M9"))
        count += sum(found for cut, found in vias.items() if {"M8", "M9"} & set(cut.split("-")))
        if count:
            signal_high += count
            high_nets.append(net.getName())
    check.figure("signal shapes on M8/M9", signal_high, signal_high == 0,
                 (f"{routed} routed signal nets" if routed else "no signal net routed yet")
                 + (", on " + " ".join(high_nets[:3]) if high_nets else ""))
    supply_layers = set()
    top_straps = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in ("M8", "M9"):
                    top_straps.add(box.getTechLayer().getName())
    check.figure("supply pin layers", " ".join(sorted(supply_layers)) or "none", supply_layers == {"M9"})
    check.figure("supply straps on M8 and M9", " ".join(sorted(top_straps)) or "none", top_straps == {"M8", "M9"})

    print(f"check_floorplan: {'PASS' if not check.failures else 'FAIL'}")
    return 1 if check.failures else 0


def main():
    args = arguments()
    try:
        import odb  # noqa: F401
    except ImportError:
        environment = dict(os.environ, PNC_CHECK_ARGS=json.dumps([
            "--odb", args.odb, "--floorplan", args.floorplan, "--config", args.config,
            "--pin-order", args.pin_order]))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1",
                                     "-python", os.path.abspath(__file__)], env=environment)
        except OSError as error:
            print(f"check_floorplan: cannot start openroad: {error}")
            print("check_floorplan: FAIL")
            return 1
        if result.returncode != 0:
            print("check_floorplan: FAIL")
        return result.returncode
    try:
        return run(args)
    except Exception as error:  # a crash must not read as a pass
        print(f"check_floorplan: {type(error).__name__}: {error}")
        print("check_floorplan: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
