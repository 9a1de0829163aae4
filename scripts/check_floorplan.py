#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
EPSILON = 1e-3

# Expected edge and layer of each port
PIN_SIDES = [
    (re.compile(r"ingress_"), "west", "M4"),
    (re.compile(r"egress_"), "east", "M4"),
    (re.compile(r".*"), "south", "M5"),
]

# Pin edge of each macro, as the floorplan designs it
ORIENTATION = {
    "dir0": "east", "dir1": "west", "seq": "west",
    "const0": "east", "const1": "west", "remap0": "east", "remap1": "west",
}

# Clock roots by instance name: the root mux, then each division gate with its copies and the functional gates
# merged into it
CLOCK_ROOTS = [
    (re.compile(r"u_clocking\.u_root_mux\.u_cell$"), "clk_core"),
    (re.compile(r"u_clocking\.u_mac_gate\.u_cell|clock_mac_gate_"), "clk_mac"),
    (re.compile(r"u_clocking\.u_fab_gate\.u_cell|clock_fab_gate_"), "clk_fab"),
]


def read_settings(paths):
    """Flow settings, later files overriding earlier ones"""
    settings = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


def macro_role(master, name):
    name = plain(name)
    patterns = [
        ("fakeram_256x64", "u_dir_way0", "dir0"), ("fakeram_256x64", "u_dir_way1", "dir1"),
        ("fakeram7_256x32", "u_vliw_seq", "seq"), ("fakeram_256x128", "u_remap_way0", "remap0"),
        ("fakeram_256x128", "u_remap_way1", "remap1"),
    ]
    for kit, part, role in patterns:
        if master == kit and part in name:
            return role
    for kit, part, role in [("fakeram7_256x32", "u_vliw_slot", "slot"), ("fakeram7_128x64", "u_const", "const"),
                            ("fakeregfile_64x64", "u_fifo_ram", "fifo")]:
        if master == kit and part in name:
            return role + re.findall(r"\[(\d+)\]", name[:name.index(part)])[-1]
    return None


class Design:
    """Placed design, read through OpenROAD's odb"""

    def __init__(self, path):
        import odb
        self.db = odb.read_db(odb.dbDatabase.create(), str(path))
        if self.db is None:
            raise SystemExit(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.scale = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.scale

    def box(self, box):
        return (self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax()))


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def inside(inner, outer):
    return (inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def check_utilization(synth, placed, settings, report):
    area = 0.0
    for inst in synth.block.getInsts():
        master = inst.getMaster()
        match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master.getName())
        if match:
            master = synth.db.findMaster(f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}")
        area += synth.um(master.getWidth()) * synth.um(master.getHeight())
    core = placed.box(placed.block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = area / (width * height)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["FLOORPLAN_ASPECT"])
    report("utilization", abs(utilization - target) <= 0.005,
           f"{100 * utilization:.2f}% of the core for the scan netlist with macros, target {100 * target:.0f}%")
    report("outline", width > height and abs(width / height - aspect) <= 0.01,
           f"core {width:.3f} x {height:.3f} um, {width / height:.3f}:1, target {aspect}:1 wider than tall")


def macro_facts(design):
    macros = {}
    for inst in design.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        role = macro_role(inst.getMaster().getName(), inst.getName())
        box = design.box(inst.getBBox())
        edges = {"west": 0, "east": 0, "south": 0, "north": 0}
        own = []
        for term in inst.getITerms():
            if term.getSigType() != "SIGNAL":
                continue
            pin = design.box(term.getBBox())
            distances = {"west": pin[0] - box[0], "east": box[2] - pin[2],
                         "south": pin[1] - box[1], "north": box[3] - pin[3]}
            edges[min(distances, key=distances.get)] += 1
            net = term.getNet()
            if net is None or any(other.getInst().getMaster().isBlock() and other.getInst().getName() != inst.getName()
                                  for other in net.getITerms()):
                continue
            for other in net.getITerms():
                cell = other.getInst()
                if not cell.getMaster().isBlock() and cell.isPlaced():
                    cell_box = design.box(cell.getBBox())
                    own.append(((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2))
        macros[role or plain(inst.getName())] = {
            "name": plain(inst.getName()), "known": role is not None, "box": box,
            "side": max(edges, key=edges.get), "own": own,
            "status": inst.getPlacementStatus(),
        }
    return macros


def check_macros(design, settings, report):
    macros = macro_facts(design)
    core = design.box(design.block.getCoreArea())
    channel = float(settings["MACRO_CHANNEL"])
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    soft = [design.box(blockage.getBBox()) for blockage in design.block.getBlockages() if blockage.isSoft()]

    # Every role of the floorplan filled once: 15 macros besides the 6 to 9 slot memories
    unknown = [role for role, macro in macros.items() if not macro["known"]]
    slots = sum(1 for role in macros if role.startswith("slot"))
    roles = {"dir0", "dir1", "seq", "const0", "const1", "remap0", "remap1"} | {f"fifo{index}" for index in range(8)}
    roles |= {f"slot{index}" for index in range(slots)}
    missing = sorted(roles - set(macros))
    ok = not unknown and not missing and 6 <= slots <= 9 and len(macros) == 15 + slots
    report("macros", ok, f"{len(macros)} macros, {slots} slot memories"
           + (f", no place for {', '.join(unknown)}" if unknown else "")
           + (f", missing {', '.join(missing)}" if missing else ""))

    # Legal placement
    for role, macro in sorted(macros.items()):
        problems = []
        if macro["status"] not in ("LOCKED", "FIRM"):
            problems.append(f"status {macro['status']}")
        if not inside(macro["box"], core):
            problems.append("outside the core")
        for other, other_macro in macros.items():
            if other != role and overlaps(macro["box"], other_macro["box"]):
                problems.append(f"overlaps {other}")
        report(f"legal {role}", not problems, "; ".join(problems) or "inside the core, fixed, no overlap")

    # Pin channel in front of each pin edge, free of macros, inside the core, and kept from global placement
    for role, macro in sorted(macros.items()):
        lx, ly, ux, uy = macro["box"]
        side = macro["side"]
        front = {"west": (lx - channel, ly, lx, uy), "east": (ux, ly, ux + channel, uy),
                 "south": (lx, ly - channel, ux, ly), "north": (lx, uy, ux, uy + channel)}[side]
        blockers = [other for other, other_macro in macros.items() if overlaps(front, other_macro["box"])]
        covered = any(inside(front, blockage) for blockage in soft)
        ok = inside(front, core) and not blockers and covered
        report(f"keep-out {role}", ok,
               f"{channel} um channel on the {side} edge"
               + ("" if inside(front, core) else ", runs out of the core")
               + (f", blocked by {', '.join(blockers)}" if blockers else "")
               + ("" if covered else ", no soft blockage over it"))

    # Pins on the planned edge, facing their own logic across the channel
    # The figure is the mean offset, toward the pins, of the cells on the nets that reach this macro alone.
    for role, macro in sorted(macros.items()):
        lx, ly, ux, uy = macro["box"]
        side = macro["side"]
        expected = ORIENTATION.get(role)
        if role.startswith("slot"):
            expected = slot_side(int(role[4:]), sum(1 for name in macros if name.startswith("slot")))
        if role.startswith("fifo"):
            expected = "east"
        own = macro["own"]
        axis = 0 if side in ("west", "east") else 1
        centre = (lx + ux) / 2 if axis == 0 else (ly + uy) / 2
        toward = (sum(point[axis] for point in own) / len(own) - centre) * (1 if side in ("east", "north") else -1) \
            if own else float("nan")
        report(f"orientation {role}", side == expected and bool(own),
               f"pins on the {side} edge (plan: {expected}), own cells {toward:+.1f} um toward them")

    # Standard cells clear of the macros' row halos
    intruders = []
    keep_outs = {role: (m["box"][0] - halo_x, m["box"][1] - halo_y, m["box"][2] + halo_x, m["box"][3] + halo_y)
                 for role, m in macros.items()}
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = design.box(inst.getBBox())
        for role, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                intruders.append(f"{plain(inst.getName())} by {role}")
    report("halos", not intruders,
           f"{len(intruders)} cells inside a macro halo" + (f", e.g. {intruders[0]}" if intruders else ""))


def slot_side(slot, count):
    half = count // 2
    first = 0 if slot < half else half
    last = half if slot < half else count
    offset = slot - first
    if offset % 2 == 0 and slot + 1 < last:
        return "east"
    return "west"


def check_pins(design, report):
    die = design.box(design.block.getDieArea())
    wrong = []
    count = 0
    for term in design.block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        name = term.getName()
        side, layer = next((side, layer) for pattern, side, layer in PIN_SIDES if pattern.match(name))
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = design.box(boxes[0])
        edges = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        actual = min(edges, key=edges.get)
        actual_layer = boxes[0].getTechLayer().getName()
        if actual != side or edges[actual] > EPSILON or actual_layer != layer:
            wrong.append(f"{name} on {actual} {actual_layer}")
        count += 1
    report("pin sides", not wrong,
           f"{count} signal pins, ingress west, egress east, the rest south"
           + (f"; wrong: {', '.join(wrong[:5])}" + (" ..." if len(wrong) > 5 else "") if wrong else ""))


def check_layers(design, settings, report):
    limits = tomllib.loads((ROOT / "signoff" / "chapala_mdp.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    tech = design.db.getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    ok = settings["MAX_ROUTING_LAYER"] == top and settings["MIN_ROUTING_LAYER"] == "M2"
    report("routing layers", ok,
           f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, the specification's top is {top}")

    high = []
    for term in design.block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if term.getSigType() == "SIGNAL" and level > top_level:
                    high.append(term.getName())
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top_level:
                high.append(net.getName())
    supply_layers = set()
    for name in ("VDD", "VSS"):
        for wire in design.block.findNet(name).getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    report("signal layers", not high, f"no signal above {top}" + (f"; above: {', '.join(high[:5])}" if high else ""))
    above = sorted(layer for layer in supply_layers if tech.findLayer(layer).getRoutingLevel() > top_level)
    report("supply layers", top_supply in supply_layers and "M8" in supply_layers,
           f"supply straps on {', '.join(sorted(supply_layers))}; above {top}: {', '.join(above)}")


def check_bypass(design, settings, report):
    tech = design.db.getTech()
    layer = tech.findLayer("M7")
    die = design.box(design.block.getDieArea())
    bands = []
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
            band = design.box(box)
            if band[1] <= die[1] + EPSILON and band[3] >= die[3] - EPSILON:
                bands.append(band)
    tracks = [design.um(x) for x in design.block.findTrackGrid(layer).getGridX()]
    reserved = sum(1 for x in tracks if any(band[0] <= x <= band[2] for band in bands))
    share = reserved / len(tracks) if tracks else 0.0
    report("bypass share", share >= 1 / 3 - 1e-9,
           f"{reserved} of {len(tracks)} M7 tracks ({100 * share:.1f}%) under full-height obstructions")

    period = int(settings["BYPASS_PERIOD_TRACKS"]) * 0.064
    width = int(settings["BYPASS_BAND_TRACKS"]) * 0.064
    starts = [band[2] - width for band in sorted(bands)[:-1]]
    steps = [second - first for first, second in zip(starts, starts[1:])]
    report("bypass spread", bool(steps) and all(abs(step - period) < 0.05 for step in steps),
           f"{len(bands)} bands of {width:.1f} um, every {period:.1f} um")

    straps = []
    for name in ("VDD", "VSS"):
        for wire in design.block.findNet(name).getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    straps.append(design.box(box))
    clashes = [strap for strap in straps for band in bands if overlaps(strap, band)]
    report("bypass free", bool(straps) and not clashes,
           f"{len(straps)} M7 supply straps, {len(clashes)} inside the reserved bands")


def clock_domain(design, term):
    """Clock root behind a clock pin, through buffers, inverters and clock gates"""
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = plain(inst.getName())
        for pattern, clock in CLOCK_ROOTS:
            if pattern.match(name):
                return clock
        master = inst.getMaster().getName()
        source = "CLK" if master.startswith("ICG") else "A"
        net = inst.findITerm(source).getNet() if inst.findITerm(source) else None
    return None


def follow(net, pin):
    """Loads of a net through buffers, as (instance, pin name) pairs"""
    loads = []
    for other in net.getITerms():
        if other.isOutputSignal():
            continue
        inst = other.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            loads += follow(inst.findITerm("Y").getNet(), pin)
        else:
            loads.append((inst, other.getMTerm().getName()))
    return loads


def reaches_port(net, name, depth=0):
    """Whether a net drives the named port, directly or through buffers"""
    if net is None or depth > 32:
        return False
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    return any(reaches_port(other.getInst().findITerm("Y").getNet(), name, depth + 1)
               for other in net.getITerms()
               if not other.isOutputSignal() and other.getInst().getMaster().getName().startswith("BUF"))


def driven_by_port(net, name, depth=0):
    """Whether the named port drives a net, directly or through buffers"""
    if net is None or depth > 32:
        return False
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
    return (driver is not None and driver.getInst().getMaster().getName().startswith("BUF")
            and driven_by_port(driver.getInst().findITerm("A").getNet(), name, depth + 1))


def flops_fed_by(inst):
    """Flops whose D a flop's output reaches through buffers and inverters alone"""
    found = []
    nets = [inst.findITerm("QN").getNet()]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for term in net.getITerms():
            load = term.getInst()
            master = load.getMaster().getName()
            if term.isOutputSignal():
                continue
            if re.match(r"(BUF|INV|HB)", master):
                nets.append(load.findITerm("Y").getNet())
            elif master.startswith("SDF") and term.getMTerm().getName() == "D":
                found.append(load)
    return found


def check_chains(design, settings, report):
    count = int(settings["SCAN_CHAINS"])
    scan_flops = {inst.getName(): inst for inst in design.block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")}
    seen = set()
    problems = []
    lengths = []
    for index in range(count):
        port = design.block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        while net is not None:
            loads = [(inst, pin) for inst, pin in follow(net, "SI") if pin == "SI"]
            if len(loads) != 1:
                if loads:
                    problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            inst = loads[0][0]
            if inst.getName() in seen:
                problems.append(f"chain {index} meets {plain(inst.getName())} twice")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        gates = [inst for inst, pin in follow(chain[-1].findITerm("QN").getNet(), "")
                 if inst.getMaster().getName().startswith("AND")]
        if not any(reaches_port(gate.findITerm("Y").getNet(), f"scan_out[{index}]") and
                   any(driven_by_port(term.getNet(), "scan_mode") for term in gate.getITerms() if term.isInputSignal())
                   for gate in gates):
            problems.append(f"chain {index} does not reach scan_out[{index}] through a gate on scan_mode")
        domains = {clock_domain(design, inst.findITerm("CLK")) for inst in chain}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} spans clocks {sorted(str(d) for d in domains)}")
        for position, inst in enumerate(chain):
            if "stage1_q" in inst.getName():
                seconds = flops_fed_by(inst)
                following = chain[position + 1].getName() if position + 1 < len(chain) else None
                if len(seconds) != 1 or following != seconds[0].getName():
                    problems.append(f"chain {index}: synchronizer stage {plain(inst.getName())} "
                                    "is not followed by its second stage")
        lengths.append(f"{index}:{'/'.join(sorted(str(d) for d in domains))}:{len(chain)}")
    missing = sorted(plain(name) for name in scan_flops if name not in seen)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, e.g. {missing[0]}")
    report("scan chains", not problems,
           f"{count} chains, {len(seen)} of {len(scan_flops)} scan flops" +
           (f"; {'; '.join(problems[:4])}" if problems else f" ({' '.join(lengths)})"))


def run_checks(arguments):
    settings = read_settings(arguments.config)
    results = pathlib.Path(arguments.results)
    placed = Design(arguments.placed or results / "3_place.odb")
    synth = Design(results / "1_synth.odb")
    failures = []

    def report(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            failures.append(name)

    print(f"Checking {arguments.placed or results / '3_place.odb'} against {' '.join(arguments.config)}", flush=True)
    check_utilization(synth, placed, settings, report)
    check_pins(placed, report)
    check_macros(placed, settings, report)
    check_layers(placed, settings, report)
    check_bypass(placed, settings, report)
    check_chains(placed, settings, report)
    print(f"FLOORPLAN {'FAIL' if failures else 'PASS'}: {len(failures)} failed", flush=True)
    return 1 if failures else 0


def self_test(arguments):
    """Each case must fail with the message in its first line"""
    failures = 0
    scratch = ROOT / "build" / "flow" / "floorplan_cases"
    scratch.mkdir(parents=True, exist_ok=True)
    placed = pathlib.Path(arguments.results) / "3_place.odb"

    # Take a folder of cases, or one case so that a caller can run them side by side
    source = pathlib.Path(arguments.self_test)
    cases = [case for case in (sorted(source.iterdir()) if source.is_dir() else [source])
             if case.name.startswith("floorplan_")]
    if not cases:
        print(f"SELF-TEST FAIL: no floorplan_ case in {source}", flush=True)
        return 1
    for case in cases:
        started = time.monotonic()
        expected = re.match(r"#\s*expect:\s*(.*)", case.read_text().splitlines()[0]).group(1).strip()
        command = [sys.executable, __file__, "--results", arguments.results]
        for config in arguments.config:
            command += ["--config", config]
        if case.suffix == ".mk":
            command += ["--config", str(case)]
        else:
            bad = scratch / f"{case.stem}.odb"
            environment = dict(os.environ, PLACED=str(placed), BAD=str(bad))
            made = subprocess.run(["openroad", "-no_init", "-exit", str(case)], env=environment,
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            if made.returncode != 0 or not bad.exists():
                print(f"MISSED {case.name}: the bad database was not made", flush=True)
                failures += 1
                continue
            command += ["--placed", str(bad)]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode != 0 and f"FAIL {expected}:" in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {case.name}: expected FAIL {expected} "
              f"({time.monotonic() - started:.0f} s)", flush=True)
        failures += not caught
    print(f"SELF-TEST {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="flow results folder")
    parser.add_argument("--config", action="append", help="flow settings, later files overriding earlier ones")
    parser.add_argument("--placed", help="placed database, if not the flow's 3_place.odb")
    parser.add_argument("--self-test", help="bad input, or folder of them, that the check must fail on")
    arguments = parser.parse_args()
    arguments.config = arguments.config or [str(ROOT / "flow" / "config.mk")]

    if arguments.self_test:
        return self_test(arguments)

    # Read the databases inside OpenROAD's Python
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", __file__] + sys.argv[1:]
        result = subprocess.run(command, stdout=subprocess.PIPE, text=True)
        lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|FLOORPLAN|Checking)", line)]
        print("\n".join(lines), flush=True)
        if result.returncode == 0 and not any(line.startswith("FLOORPLAN") for line in lines):
            print("FLOORPLAN FAIL: the check did not finish", flush=True)
            return 1
        return result.returncode
    return run_checks(arguments)


if __name__ == "__main__":
    sys.exit(main())
