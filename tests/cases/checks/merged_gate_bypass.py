#!/usr/bin/env python3
"""Merged gate bypass"""

import argparse
import pathlib
import re
import sys

ENABLE_CELL = re.compile(r"^[ \t]*OA21\w*[ \t]+(clock_(?:mac|fab)_gate_\d+)_enable\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin(body, name):
    return re.search(r"\." + name + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a netlist in which one merged gate takes its functional enable alone")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--gate", help="merged gate to bypass (default: the first of clk_mac)")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        sys.exit(f"merged_gate_bypass: {error}")
    cells = {match.group(1): match for match in ENABLE_CELL.finditer(text)}
    if not cells:
        sys.exit("merged_gate_bypass: no merged gate enable cell in the netlist")
    mac_gates = sorted(name for name in cells if name.startswith("clock_mac_"))
    gate = arguments.gate or (mac_gates or sorted(cells))[0]
    if gate not in cells:
        sys.exit(f"merged_gate_bypass: no enable cell {gate}_enable")

    # Feed the functional enable to the division enable input too, so that the cell passes it alone
    statement = cells[gate]
    body = statement.group(2)
    division = pin(body, "A1")
    functional = pin(body, "B")
    if not division or not functional:
        sys.exit(f"merged_gate_bypass: {gate}_enable has no A1 or B connection")
    body = body[:division.start(1)] + functional.group(1) + body[division.end(1):]
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:statement.start(2)] + body + text[statement.end(2):])
    print(f"merged_gate_bypass: {gate}_enable takes A1 from {functional.group(1).strip()} in place of "
          f"{division.group(1).strip()}")
    print(f"merged_gate_bypass: wrote {arguments.output}")


if __name__ == "__main__":
    main()
