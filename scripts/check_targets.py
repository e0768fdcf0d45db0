#!/usr/bin/env python3
"""Hold a kromeriz_pnc stage database to the SLVT share and routing layer targets.

    python3 scripts/check_targets.py [--odb 6_final.odb] [--report FILE] [--items auto|slvt,layers]

Without the odb module it runs itself again under 'openroad -python'.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/kromeriz_pnc/base")
ITEMS = ("slvt", "layers")
STAGES = ("synth", "floorplan", "place", "cts", "grt", "route", "final")
FIRST_STAGE = {"slvt": "synth", "layers": "route"}
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--report", help="also write the figures to this file")
    parser.add_argument("--items", default="auto",
                        help="comma list of slvt, layers; auto judges what the stage has")
    parser.add_argument("--stage", choices=STAGES, help="default: from the database's file name")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    text = os.environ.get("PNC_TARGETS_ARGS")
    return parser.parse_args(json.loads(text) if text else sys.argv[1:])


def stage_of(path):
    match = re.match(r"(\d)(?:_(\d))?_", os.path.basename(path))
    if not match:
        return None
    major, minor = int(match.group(1)), int(match.group(2) or 0)
    if major == 5:
        return "grt" if minor == 1 else "route"
    return {1: "synth", 2: "floorplan", 3: "place", 4: "cts", 6: "final"}.get(major)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def figure(self, name, value, limit="", ok=None, note=""):
        status = "-" if ok is None else ("ok" if ok else "FAIL")
        self.line(f"{name:40s} {value!s:>14s}  {limit:16s} {status}{'  ' + note if note else ''}")
        if ok is False:
            self.failures.append(name)


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "other"


def judge_slvt(report, block, limit):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
    excluded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            excluded += 1
            continue
        counts[vt_of(master.getName())] += 1
    total = sum(counts.values())
    report.line("slvt share: standard cells by master suffix, taps, fill and decap left out")
    report.figure("cells counted", f"{total}", note=f"{excluded} taps, fill and decap left out")
    if not total:
        report.figure("slvt share %", "no cells", f"<= {limit:g}", False)
        return
    for vt in ("LVT", "RVT"):
        report.figure(f"{vt.lower()} share %", f"{100.0 * counts[vt] / total:.2f}", note=f"{counts[vt]} cells")
    if counts["other"]:
        report.figure("cells of no known vt", counts["other"], "0", False)
    share = 100.0 * counts["SLVT"] / total
    report.figure("slvt share %", f"{share:.2f}", f"<= {limit:g}", share <= limit, f"{counts['SLVT']} cells")


def tcl(design, command):
    # evalTclString returns the error text as if it were a result
    status = design.evalTclString(f"catch {{{command}}} ::pnc_result")
    result = design.evalTclString("set ::pnc_result")
    if status != "0":
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def wire_layers(wire, decoder_class):
    """Routing layers with wire on them and cut layers with vias, of one net's wire."""
    wires, vias = {}, {}
    decoder = decoder_class()
    decoder.begin(wire)
    layer = None
    at_point = False
    while True:
        opcode = decoder.next()
        if opcode == decoder_class.END_DECODE:
            break
        if opcode == decoder_class.PATH:
            layer = decoder.getLayer().getName()
            at_point = False
        elif opcode in (decoder_class.JUNCTION, decoder_class.SHORT, decoder_class.VWIRE):
            layer = decoder.getLayer().getName()
            at_point = True
        elif opcode in (decoder_class.POINT, decoder_class.POINT_EXT):
            if at_point:
                wires[layer] = wires.get(layer, 0) + 1
            at_point = True
        elif opcode in (decoder_class.VIA, decoder_class.TECH_VIA):
            via = decoder.getVia() if opcode == decoder_class.VIA else decoder.getTechVia()
            cut = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
            vias[cut] = vias.get(cut, 0) + 1
            layer = decoder.getLayer().getName()
            at_point = True
        elif opcode == decoder_class.RECT:
            name = decoder.getLayer().getName()
            wires[name] = wires.get(name, 0) + 1
    return wires, vias


def judge_layers(report, block):
    import odb

    wires, vias = {}, {}
    routed_nets = 0
    supply_shapes = 0
    high_signal = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                name = layer.getName() if layer is not None else ""
                if name in SUPPLY_ONLY_LAYERS:
                    if supply:
                        supply_shapes += 1
                    else:
                        high_signal.append(f"{net.getName()} special wire {name}")
        if supply:
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() in SUPPLY_ONLY_LAYERS:
                        high_signal.append(f"{bterm.getName()} pin {box.getTechLayer().getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        routed_nets += 1
        net_wires, net_vias = wire_layers(wire, odb.dbWireDecoder)
        for layer, count in net_wires.items():
            wires[layer] = wires.get(layer, 0) + count
            if layer in SUPPLY_ONLY_LAYERS:
                high_signal.append(f"{net.getName()} wire {layer}")
        for cut, count in net_vias.items():
            vias[cut] = vias.get(cut, 0) + count
            if any(layer in SUPPLY_ONLY_LAYERS for layer in cut.split("-")):
                high_signal.append(f"{net.getName()} via {cut}")
    macro_pins = []
    for master in {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}:
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
                        macro_pins.append(f"{master.getName()}/{mterm.getName()}")

    # A V1 via (M1 to M2) is the pin access to the cells' M1 pins and is allowed.
    allowed_cuts = {f"{low}-{high}" for low, high in zip(("M1",) + SIGNAL_LAYERS, SIGNAL_LAYERS)}
    off_wires = {layer: count for layer, count in wires.items() if layer not in SIGNAL_LAYERS}
    off_vias = {cut: count for cut, count in vias.items() if cut not in allowed_cuts}
    report.line()
    report.line("routing layers: signal nets' routed wires, vias, special wires and pins; supply nets' special wires")
    report.figure("routed signal nets", routed_nets, "> 0", routed_nets > 0)
    report.figure("signal wire shapes", sum(wires.values()), "", None,
                  " ".join(f"{layer}:{wires[layer]}" for layer in sorted(wires)))
    report.figure("signal vias", sum(vias.values()), "", None,
                  " ".join(f"{cut}:{vias[cut]}" for cut in sorted(vias)))
    report.figure("signal wire shapes off M2-M7", sum(off_wires.values()), "0", not off_wires,
                  " ".join(f"{layer}:{count}" for layer, count in sorted(off_wires.items())))
    report.figure("signal vias outside M1-M7", sum(off_vias.values()), "0", not off_vias,
                  " ".join(f"{cut}:{count}" for cut, count in sorted(off_vias.items())))
    report.figure("signal shapes on M8/M9", len(high_signal) + len(macro_pins), "0",
                  not high_signal and not macro_pins, " ".join((high_signal + macro_pins)[:3]))
    report.figure("supply shapes on M8/M9", supply_shapes, "> 0", supply_shapes > 0)


def run(args, report):
    import openroad

    if not os.path.isfile(args.odb):
        report.line(f"missing input: {args.odb}")
        return 1
    stage = args.stage or stage_of(args.odb)
    if stage is None:
        report.line(f"cannot tell the stage of {args.odb}: name it N_*.odb or give --stage")
        return 1
    reached = STAGES.index(stage)
    if args.items == "auto":
        wanted = [item for item in ITEMS if reached >= STAGES.index(FIRST_STAGE[item])]
        asked = False
    else:
        wanted = [item.strip() for item in args.items.split(",") if item.strip()]
        unknown = [item for item in wanted if item not in ITEMS]
        if unknown or not wanted:
            report.line(f"unknown items: {' '.join(unknown) or 'none given'} (known: {', '.join(ITEMS)})")
            return 1
        asked = True

    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "suppress_message STA 1212")
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        report.line(f"no block in {args.odb}")
        return 1
    report.line(f"database {args.odb}, stage {stage}")

    too_early = [item for item in ITEMS if reached < STAGES.index(FIRST_STAGE[item])]
    for item in too_early:
        note = f"needs stage {FIRST_STAGE[item]} or later"
        if item in wanted:
            report.figure(item, "not judged", "", False, f"{note}, but it was asked for")
            wanted.remove(item)
        elif not asked:
            report.figure(item, "-", "", None, f"not judged at this stage: {note}")

    if "slvt" in wanted:
        report.line()
        judge_slvt(report, block, args.slvt_limit)
    if "layers" in wanted:
        judge_layers(report, block)
    return 1 if report.failures else 0


def finish(report, status, path, problem=""):
    if problem:
        report.line(problem)
    if status and not report.failures:
        report.failures.append("the check could not run")
    verdict = "TARGETS FAIL" if status else "TARGETS PASS"
    report.line()
    if report.failures:
        report.line("failed: " + ", ".join(report.failures))
    report.line(verdict)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return status


def outer(command, environment, args):
    verdict = None
    try:
        child = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, text=True, bufsize=1)
    except OSError as error:
        return finish(Report(), 1, args.report, f"check_targets: cannot start openroad: {error}")
    expired = []

    def stop():
        expired.append(True)
        child.kill()

    watchdog = threading.Timer(args.timeout, stop)
    watchdog.start()
    try:
        for line in child.stdout:
            print(line, end="", flush=True)
            if line.strip() in ("TARGETS PASS", "TARGETS FAIL"):
                verdict = line.strip()
        status = child.wait()
    finally:
        watchdog.cancel()
        if child.poll() is None:
            child.kill()
            child.wait()
    if verdict == "TARGETS PASS" and status == 0:
        return 0
    if verdict == "TARGETS FAIL" and status == 1:
        return 1
    if expired:
        problem = f"check_targets: openroad stopped after the time-out of {args.timeout} s"
    elif status < 0:
        problem = f"check_targets: openroad stopped by signal {-status}"
    else:
        problem = f"check_targets: openroad ended with status {status} and verdict {verdict or 'none'}"
    report = Report()
    if args.report and os.path.exists(args.report):
        with open(args.report) as handle:
            report.lines = [line for line in handle.read().splitlines() if not line.startswith("TARGETS ")]
    return finish(report, 1, args.report, problem)


def main():
    args = arguments()
    try:
        import odb  # noqa: F401
    except ImportError:
        odb = None
    if odb is None:
        environment = dict(os.environ, PNC_TARGETS_ARGS=json.dumps(sys.argv[1:]))
        command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
                   "-python", os.path.abspath(__file__)]
        if args.report and os.path.exists(args.report):
            os.remove(args.report)
        return outer(command, environment, args)

    report = Report()
    try:
        status = run(args, report)
    except Exception as error:  # a crash must not read as a pass
        report.line(f"check_targets: {type(error).__name__}: {error}")
        status = 1
    return finish(report, status, args.report)


if __name__ == "__main__":
    sys.exit(main())
