#!/usr/bin/env python3
"""Reserved M7 tracks and the routing's top layer on a routed DEF"""

# The chip's bypass bus takes a third of the M7 tracks, in full-height bands that the flow blocks. This check
# reads the routed DEF and fails on any signal wire, via or supply wire that reaches into a band, on any
# signal shape above M7, and on a DEF whose bands hold less than a third of the M7 tracks.

import argparse
import os
import re
import sys

BAND_SHARE = 1.0 / 3.0
TOP_SIGNAL_LAYER = 7


def layer_level(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)


def read_lef_vias(path, scale):
    """Shapes of each via that the technology LEF defines, by layer, in DEF units around the via's origin"""
    vias = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) * scale for value in words[1:5])
                vias[name].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return vias


def statements(text, section):
    """Statements of a DEF section, each from '-' to ';'"""
    match = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section, text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", body) if part.strip()]


def def_vias(text):
    """Shapes of the vias that the DEF itself defines"""
    vias = {}
    for statement in statements(text, "VIAS") or []:
        words = statement.split()
        name = words[1]
        shapes = []
        if "+ RECT" in statement:
            for layer, *numbers in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               statement):
                x1, y1, x2, y2 = (int(value) for value in numbers)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
            if not (size and enclosure):
                raise ValueError(f"via {name}: a via rule without cut size or enclosure")
            width, height = int(size.group(1)), int(size.group(2))
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            half_x = (columns * width + (columns - 1) * space_x) / 2
            half_y = (rows * height + (rows - 1) * space_y) / 2
            bottom, _cut, top = layers.groups()
            ex1, ey1, ex2, ey2 = (int(value) for value in enclosure.groups())
            shapes.append((bottom, (-half_x - ex1, -half_y - ey1, half_x + ex1, half_y + ey1)))
            shapes.append((top, (-half_x - ex2, -half_y - ey2, half_x + ex2, half_y + ey2)))
        vias[name] = shapes
    return vias


def route_shapes(statement, widths, vias):
    """Wire and via shapes of a routed net, as (layer, box) pairs"""
    shapes = []
    for chunk in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
        chunk = re.sub(r"\+\s*(SHAPE|USE|STYLE)\s+\S+", " ", chunk)
        tokens = re.findall(r"\(|\)|\*|[^\s()]+", chunk)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = widths.get(layer, 0)
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        points = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
            elif token == "RECT":
                values = []
                index += 2
                while tokens[index] != ")":
                    values.append(int(tokens[index]))
                    index += 1
                index += 1
                if previous is None:
                    raise ValueError(f"a RECT patch with no point before it: {chunk[:80]}")
                dx1, dy1, dx2, dy2 = values
                shapes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            elif token == "TAPER" or token == "TAPERRULE":
                width = widths.get(layer, 0)
                index += 2 if token == "TAPERRULE" else 1
            elif token == "VIRTUAL" or token == "MASK":
                index += 2 if token == "MASK" else 1
            elif token in vias:
                if previous is None:
                    raise ValueError(f"via {token} with no point before it")
                for via_layer, (x1, y1, x2, y2) in vias[token]:
                    shapes.append((via_layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
                index += 1
            elif re.fullmatch(r"[MV]\d+", token):
                index += 1
            else:
                raise ValueError(f"unknown word '{token}' in a route: {chunk[:80]}")
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes


def check(def_path, lef_path, period_tracks, band_tracks):
    text = open(def_path).read()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              text).groups()]
    tracks = re.search(r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M7\b", text)
    if not tracks:
        raise ValueError("no M7 tracks in the DEF")
    start, count, step = (int(value) for value in tracks.groups())
    track_xs = [start + step * index for index in range(count)]

    # Rebuild the bands as the floorplan step lays them: a third of the M7 tracks, in bands of a set number of
    # tracks at a set period from the die's west edge. The DEF writer leaves out layer obstructions.
    pitch = step
    share = -(-len(track_xs) // 3)
    bands = []
    reserved_tracks = 0
    first = 0
    while reserved_tracks < share:
        last = first + min(band_tracks, share - reserved_tracks) - 1
        bands.append((max(die[0], track_xs[first] - pitch / 2), min(die[2], track_xs[last] + pitch / 2)))
        reserved_tracks += last - first + 1
        first += period_tracks
    reserved = sum(1 for x in track_xs if any(low < x < high for low, high in bands))
    print(f"{len(bands)} M7 bands of {band_tracks} tracks every {period_tracks} tracks, {reserved} of "
          f"{len(track_xs)} M7 tracks inside them", flush=True)

    vias = read_lef_vias(lef_path, scale)
    vias.update(def_vias(text))
    widths = {"M7": int(round(0.032 * scale))}

    failures = []
    if reserved < BAND_SHARE * len(track_xs) - 1e-9:
        failures.append(f"bands hold {reserved} of {len(track_xs)} M7 tracks, under a third")

    def inside(box):
        return any(box[0] < high and box[2] > low for low, high in bands)

    for section, kind in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        entries = statements(text, section)
        if entries is None:
            raise ValueError(f"no {section} section in the DEF")
        checked = 0
        intruders = []
        high = []
        for statement in entries:
            name = statement.split()[1]
            shapes = route_shapes(statement, widths, vias)
            checked += len(shapes)
            for layer, box in shapes:
                level = layer_level(layer)
                if level is None:
                    raise ValueError(f"net {name}: unknown layer {layer}")
                if layer == "M7" and inside(box):
                    intruders.append(name)
                if kind == "signal" and level > TOP_SIGNAL_LAYER:
                    high.append(name)
        print(f"{section}: {len(entries)} nets, {checked} shapes read", flush=True)
        if not checked:
            failures.append(f"no routed shapes in {section}")
        if intruders:
            unique = sorted(set(intruders))
            failures.append(f"{len(unique)} {kind} nets on reserved M7 tracks, e.g. {', '.join(unique[:3])}")
        if high:
            unique = sorted(set(high))
            failures.append(f"{len(unique)} signal nets above M7, e.g. {', '.join(unique[:3])}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with the band sizes")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                      "asap7", "lef", "asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()
    print(f"Checking {arguments.def_file} for the bypass bands", flush=True)
    try:
        settings = dict(re.findall(r"^export\s+(BYPASS_\w+)\s*=\s*(\d+)", open(arguments.config).read(), re.M))
        failures = check(arguments.def_file, arguments.lef, int(settings["BYPASS_PERIOD_TRACKS"]),
                         int(settings["BYPASS_BAND_TRACKS"]))
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"BYPASS FAIL: could not read the layout: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"BYPASS {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
