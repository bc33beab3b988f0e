# Latency stage table from the latency check's CSVs

import csv
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
rows = {}
for corner in ("ss", "ff"):
    path = f"{build}/checks/latency_{corner}.csv"
    print(f"latency_table: reading {path}", file=sys.stderr)
    for row in csv.DictReader(open(path)):
        entry = rows.setdefault((row["latency"], row["stage"]), {"copies": set()})
        setup, hold = float(row["setup_ps"]), float(row["hold_ps"])
        if corner in entry:
            setup, hold = min(setup, entry[corner][0]), min(hold, entry[corner][1])
        entry[corner] = (setup, hold)
        entry["copies"].add(row["copy"])

# Print one list-table row a stage, worst over all copies
for (latency, stage), entry in rows.items():
    if "ss" not in entry or "ff" not in entry:
        sys.exit(f"latency_table: {stage} lacks a corner")
    print(f"   * - {latency}\n     - {stage}\n     - {len(entry['copies'])}")
    for corner in ("ss", "ff"):
        print(f"     - {entry[corner][0]:+.1f}\n     - {entry[corner][1]:+.1f}")
