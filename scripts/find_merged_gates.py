#!/usr/bin/env python3
"""Merged clock gate finder"""

import argparse
import collections
import re
import sys

CLOCKS = ("mac", "fab")
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DIVISION_NAME = re.compile(r"u_clocking\.u_(mac|fab)_gate\.u_cell(_part\d+)?")
MACRO_COPY_NAME = re.compile(r"clock_(mac|fab)_gate_macro_\d+")
MERGED_NAME = re.compile(r"clock_(mac|fab)_gate_\d+(_part\d+)?")
PART_SUFFIX = re.compile(r"_part\d+$")


class FindError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_instances(path):
    instances = {}
    text = open(path).read()
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[net_name(name)] = (cell, pins)
    if not instances:
        raise FindError(f"no cell instance read from {path}")
    return instances


def find_gates(instances):
    gates = {name: pins for name, (cell, pins) in instances.items() if cell.startswith("ICG")}
    buffers = {pins["Y"]: pins.get("A") for cell, pins in instances.values() if cell.startswith("BUF") and "Y" in pins}
    drivers = {pins["Y"]: name for name, (cell, pins) in instances.items() if cell.startswith("OA21") and "Y" in pins}

    # Follow a net back through repair's buffers
    def source(net):
        seen = set()
        while net in buffers and net not in seen:
            seen.add(net)
            net = buffers[net]
        return net

    # Take the division gate copies, and one of each clock as its reference
    division = collections.defaultdict(list)
    for name in gates:
        match = DIVISION_NAME.fullmatch(name) or MACRO_COPY_NAME.fullmatch(name)
        if match:
            division[match.group(1)].append(name)
    references = {}
    for clock in CLOCKS:
        references[clock] = f"u_clocking.u_{clock}_gate.u_cell"
        if references[clock] not in gates:
            raise FindError(f"no division gate {references[clock]}")
    division_enables = {source(gates[name].get("ENA")): clock for clock, name in references.items()}

    # Find the merged gates by their enable cell, and by name where that cell is not there
    # Repair clones some enable cells under names of its own, so a cell counts as an enable cell when it takes a
    # division enable.
    merged = []
    for name, pins in gates.items():
        if DIVISION_NAME.fullmatch(name) or MACRO_COPY_NAME.fullmatch(name):
            continue
        enable_cell = drivers.get(source(pins.get("ENA")))
        clock = None
        if enable_cell is not None:
            inputs = instances[enable_cell][1]
            for pin in ("A1", "A2"):
                clock = clock or division_enables.get(source(inputs.get(pin)))
        by_structure = enable_cell is not None and (clock is not None or enable_cell.endswith("_enable"))
        name_match = MERGED_NAME.fullmatch(name)
        if not by_structure and not name_match:
            continue
        if name_match:
            group = PART_SUFFIX.sub("", name)
        elif enable_cell.endswith("_enable"):
            group = enable_cell[:-len("_enable")]
        else:
            group = enable_cell
        if clock is None:
            group_match = MERGED_NAME.fullmatch(group)
            if not group_match:
                raise FindError(f"cannot tell the divided clock of {name}")
            clock = group_match.group(1)
        merged.append((clock, group, name, enable_cell if by_structure else None))
    if not merged:
        raise FindError("no merged gate in the netlist")
    return sorted(merged), references, division


def path(name, pin):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


def group_enables(merged, instances):
    """The enable cell of each gate, its own by name ahead of repair's clones"""
    cells = collections.defaultdict(set)
    for _, group, _, enable_cell in merged:
        if enable_cell:
            cells[group].add(enable_cell)
        if instances.get(f"{group}_enable", ("",))[0].startswith("OA21"):
            cells[group].add(f"{group}_enable")
    return {group: f"{group}_enable" if f"{group}_enable" in found else sorted(found)[0]
            for group, found in cells.items()}


def write_include(output, merged, references, instances):
    groups = sorted({(clock, group) for clock, group, _, _ in merged})
    group_index = {group: index for index, (_, group) in enumerate(groups)}
    enables = group_enables(merged, instances)
    lines = [
        f"localparam int MERGED_GATES = {len(merged)};",
        f"localparam int MERGED_GROUPS = {len(groups)};",
        "wire [MERGED_GATES-1:0] merged_clock;",
        "wire [1:0] division_clock;",
        "wire [MERGED_GROUPS-1:0] functional_enable;",
        "string merged_name [MERGED_GATES];",
        "int merged_divided [MERGED_GATES];",
        "int merged_group [MERGED_GATES];",
        "string group_name [MERGED_GROUPS];",
        "int group_divided [MERGED_GROUPS];",
        "string division_name [2];",
        "",
    ]
    for index, clock in enumerate(CLOCKS):
        lines.append(f"assign division_clock[{index}] = {path(references[clock], 'GCLK')};")
    for index, (_, group) in enumerate(groups):
        enable = path(enables[group], "B") if group in enables else "1'b0"
        lines.append(f"assign functional_enable[{index}] = {enable};")
    for index, (_, _, name, _) in enumerate(merged):
        lines.append(f"assign merged_clock[{index}] = {path(name, 'GCLK')};")
    lines += ["", "initial begin"]
    for index, clock in enumerate(CLOCKS):
        lines.append(f"  division_name[{index}] = \"{references[clock]}\";")
    for index, (clock, group) in enumerate(groups):
        lines.append(f"  group_name[{index}] = \"{group}\";")
        lines.append(f"  group_divided[{index}] = {CLOCKS.index(clock)};")
    for index, (clock, group, name, _) in enumerate(merged):
        lines.append(f"  merged_name[{index}] = \"{name}\";")
        lines.append(f"  merged_divided[{index}] = {CLOCKS.index(clock)};")
        lines.append(f"  merged_group[{index}] = {group_index[group]};")
    lines.append("end")
    open(output, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the merged clock gates of a netlist and write the bench's list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="SystemVerilog include for the bench")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.netlist)
        merged, references, division = find_gates(instances)
    except (FindError, OSError) as error:
        print(f"merged gates: {error}")
        return 1

    for clock in CLOCKS:
        print(f"merged gates: clk_{clock} division gate copies {len(division[clock])}, reference {references[clock]}")
    groups = collections.defaultdict(list)
    for clock, group, name, enable_cell in merged:
        groups[(clock, group)].append(enable_cell)
    enables = group_enables(merged, instances)
    for (clock, group), found in sorted(groups.items()):
        by_name = found.count(None)
        note = f", {by_name} found by name only" if by_name else ""
        enable = f"enable cell {enables[group]}" if group in enables else "no enable cell"
        copies = f"{len(found)} {'copy' if len(found) == 1 else 'copies'}"
        print(f"merged gates: {group} on clk_{clock}, {copies}, {enable}{note}")
    print(f"merged gates: {len(merged)} merged gate copies in {len(groups)} gates")
    write_include(arguments.output, merged, references, instances)
    return 0


if __name__ == "__main__":
    sys.exit(main())
