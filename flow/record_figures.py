"""Write runs/signoff.csv from the figures of the last full signoff runs.

Run as: python3 flow/record_figures.py NAME [NAME ...], where NAME is a
signoff configuration's design name (zrwa_bank, zrwa_merge-a, zrwa_top-a).
Each name's rows are taken from build/signoff/NAME/report.json; the rows of
other names stay as they are. A report that is missing, or that is not from
a full run, is an error.
"""
import csv
import json
import sys
from pathlib import Path

RECORD = Path("runs/signoff.csv")
# The main figures, which signoff's record check holds to this file
MAIN = ["bench_near_full_updates_per_kcycle", "bench_lookups_per_kcycle", "bench_bank_updates_per_kcycle",
        "bench_lookup_latency_cycles", "synth_cells", "die_area_um2", "core_area_um2", "cell_area_um2",
        "wire_length_um", "power_mw", "period_ns", "setup_slack_ns", "hold_slack_ns", "timed_endpoints",
        "exceptions", "excepted_endpoints"]


def figures_of(name):
    report = Path("build/signoff") / name / "report.json"
    if not report.exists():
        sys.exit(f"record: no report at {report}")
    data = json.loads(report.read_text())
    if data.get("not_run"):
        sys.exit(f"record: {report} is not from a full run (not run: {', '.join(data['not_run'])})")
    figures = data.get("figures") or {}
    missing = [figure for figure in MAIN if figure not in figures]
    if missing:
        sys.exit(f"record: {report} lacks {', '.join(missing)}")
    return {figure: figures[figure] for figure in MAIN}


def main(names):
    rows = {}
    if RECORD.exists():
        with RECORD.open() as handle:
            for row in csv.DictReader(handle):
                rows[(row["name"], row["figure"])] = row["value"]
    for name in names:
        for key in [key for key in rows if key[0] == name]:
            del rows[key]
        for figure, value in figures_of(name).items():
            rows[(name, figure)] = f"{value:.6g}" if isinstance(value, float) else str(value)
    with RECORD.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for (name, figure), value in sorted(rows.items()):
            writer.writerow([name, figure, value])


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
