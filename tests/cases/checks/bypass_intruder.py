#!/usr/bin/env python3
"""Routed DEF with one signal wire on reserved M7 tracks"""

# Bad input of scripts/check_bypass_routed.py: the first routed signal net gets an M7 segment on the 50th M7
# track, in the middle of the first reserved band.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start, _count, step = (int(value) for value in re.search(
    r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M7\b", text).groups())
x = start + 50 * step
y = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1)) + 20000
nets = text.index("\nNETS ")
routed = re.compile(r"\+ ROUTED ").search(text, nets)
wire = f"+ ROUTED M7 ( {x} {y} ) ( {x} {y + 2000} )\n      NEW "
text = text[:routed.start()] + wire + text[routed.end():]
open(target, "w").write(text)
print(f"bypass_intruder: M7 wire at x {x} in {target}")
