#!/usr/bin/env python3
"""Scan chain breaker"""

import argparse
import pathlib
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif current is not None and line.startswith("  ") and line.strip():
            current.append(line.strip().replace("\\", ""))
    return chains


def find_instance(text, name):
    """Span of an instance's statement, from its name to its semicolon"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"(?<=\s)" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\\" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"break_chain: {len(matches)} instances named {name}")
    end = text.index(";", matches[0].start())
    return matches[0].start(), end


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which one scan flop is bypassed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    flops = chains.get(arguments.chain, [])
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {arguments.chain} has {len(flops)} flops, too few to break")
    text = open(arguments.netlist).read()

    # Take the scan input of the middle flop
    skipped = flops[len(flops) // 2]
    start, end = find_instance(text, skipped)
    scan_input = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not scan_input:
        sys.exit(f"break_chain: {skipped} has no SI connection")

    # Feed it to the next flop, so that the chain is one flop short
    following = flops[len(flops) // 2 + 1]
    start, end = find_instance(text, following)
    statement, count = re.subn(r"\.SI\([^()]*\)", f".SI({scan_input.group(1)})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {following} has {count} SI connections")
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:start] + statement + text[end:])
    print(f"break_chain: chain {arguments.chain} bypasses {skipped}, {following} now takes SI from {scan_input.group(1).strip()}")
    print(f"break_chain: wrote {arguments.output}")


if __name__ == "__main__":
    main()
