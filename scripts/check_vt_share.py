#!/usr/bin/env python3
"""Threshold-voltage share check"""

import argparse
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function", "task", "if",
             "for", "begin", "end", "case"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\"[^\"]*\"|\S")


class CheckError(Exception):
    pass


def design_macros():
    return set(json.loads((ROOT / "design.json").read_text())["macros"])


def verilog_statements(text):
    """Statements of a netlist, each a list of tokens"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        raise CheckError(f"unterminated statement starting '{' '.join(statement[:4])}'")


def count_verilog(path):
    """Masters of every leaf instance under the top module, with their counts"""
    modules = {}
    current = None
    for statement in verilog_statements(pathlib.Path(path).read_text()):
        head = statement[0]
        if head == "module":
            current = modules.setdefault(statement[1], collections.Counter())
        elif head == "endmodule":
            current = None
        elif current is None:
            raise CheckError(f"statement outside a module: '{' '.join(statement[:4])}'")
        elif head in DECLARATIONS:
            continue
        elif head in BEHAVIOUR:
            raise CheckError(f"'{head}' in a netlist")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", head) and len(statement) > 3 and statement[1] == "#":
            current[head] += 1
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", head) and len(statement) > 3 and statement[2] == "(":
            current[head] += 1
        else:
            raise CheckError(f"unparsed statement '{' '.join(statement[:4])}'")
    if not modules:
        raise CheckError("no module")

    # Expand the hierarchy from the one module that nothing instantiates
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top modules: {' '.join(tops[:5])}")
    leaves = collections.Counter()

    def expand(name, factor, depth):
        if depth > 64:
            raise CheckError(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, factor * count, depth + 1)
            else:
                leaves[master] += factor * count

    expand(tops[0], 1, 0)
    return {master: (None, count) for master, count in leaves.items()}


def count_def(path):
    """Masters of the COMPONENTS section"""
    text = re.sub(r"(?m)^\s*#.*$", "", pathlib.Path(path).read_text())
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise CheckError("no COMPONENTS section")
    counts = collections.Counter()
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"unparsed component '{entry[:60]}'")
        counts[fields[2]] += 1
    if len(entries) != int(section.group(1)):
        raise CheckError(f"COMPONENTS gives {section.group(1)} components, but {len(entries)} are listed")
    return {master: (None, count) for master, count in counts.items()}


def count_odb(path):
    """Masters of a database, with their LEF classes, read by OpenROAD's Python"""
    if not shutil.which("openroad"):
        raise CheckError("openroad is not installed")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, "--dump-odb", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    counts = {}
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["MASTER"] and len(fields) == 4:
            counts[fields[1]] = (fields[2], int(fields[3]))
        elif fields == ["END"]:
            finished = True
    if result.returncode != 0 or not finished:
        raise CheckError(f"openroad could not read the database: {result.stderr.strip()[-300:]}")
    return counts


def dump_odb(path):
    """Print each master's class and instance count, run inside openroad -python"""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter()
    types = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        counts[master.getName()] += 1
        types[master.getName()] = "BLOCK" if master.isBlock() else str(master.getType()).replace(" ", "_")
    for name, count in sorted(counts.items()):
        print(f"MASTER {name} {types[name]} {count}")
    print("END")


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and hold SLVT to its limit")
    parser.add_argument("design", help="netlist (.v), DEF (.def) or database (.odb)")
    parser.add_argument("--dump-odb", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump_odb:
        dump_odb(arguments.design)
        return 0

    print(f"vt_share: {arguments.design}")
    try:
        path = pathlib.Path(arguments.design)
        if not path.is_file():
            raise CheckError("no such file")
        if path.suffix == ".odb":
            counts = count_odb(path)
        elif path.suffix == ".def":
            counts = count_def(path)
        elif path.suffix in (".v", ".sv"):
            counts = count_verilog(path)
        else:
            raise CheckError(f"unknown kind of file '{path.suffix}'")

        # Sort every master into a flavour, or set it aside
        macros = design_macros()
        flavours = collections.Counter()
        physical = 0
        blocks = 0
        for master, (kind, count) in sorted(counts.items()):
            cell = CELL_NAME.fullmatch(master)
            if kind == "BLOCK" or (kind is None and master in macros):
                blocks += count
            elif PHYSICAL_NAME.match(master) or kind in PHYSICAL_TYPES:
                physical += count
            elif cell:
                flavours[FLAVOURS[cell.group(1)]] += count
            else:
                raise CheckError(f"{count} instances of {master}, which is neither a kit cell nor a macro")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"vt_share: {error}")
        print("VT SHARE FAIL")
        return 1

    total = sum(flavours.values())
    print(f"vt_share: {'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"vt_share: {flavour:8} {flavours[flavour]:8d} {share:6.1f}%")
    print(f"vt_share: {total} cells counted, {physical} tap, fill and decap cells and {blocks} macros left out")
    if total == 0:
        print("vt_share: no cells to count")
        print("VT SHARE FAIL")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"vt_share: SLVT is {share:.1f}% of cells, over the limit of {SLVT_LIMIT_PCT:.0f}%")
        print("VT SHARE FAIL")
        return 1
    print(f"vt_share: SLVT is {share:.1f}% of cells, within the limit of {SLVT_LIMIT_PCT:.0f}%")
    print("VT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
