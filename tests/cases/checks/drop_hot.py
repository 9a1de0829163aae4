#!/usr/bin/env python3
"""Drop analysis with a hot spot over the north row"""

# Bad input of scripts/drop_map.py: copies sign-off's node voltages and lowers every VDD node in the top tenth
# of the die by 5% of the supply.

import csv
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for rail in ("VDD", "VSS"):
    rows = list(csv.DictReader(open(source / f"{rail}.voltage.csv")))
    keys = {key.lower().strip(): key for key in rows[0]}
    y_key = next(keys[key] for key in keys if key in ("y", "y_um", "y (um)", "y location"))
    v_key = next(keys[key] for key in keys if key in ("voltage", "v", "voltage_v", "volts"))
    top = max(float(row[y_key]) for row in rows)
    supply = 0.7
    with open(target / f"{rail}.voltage.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            if rail == "VDD" and float(row[y_key]) > 0.9 * top:
                row[v_key] = f"{float(row[v_key]) - 0.05 * supply:.6f}"
            writer.writerow(row)
print(f"drop_hot: wrote {target}")
