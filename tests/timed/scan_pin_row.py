#!/usr/bin/env python3
"""Bad input of the shift judge: a copy of a violation report whose first row carries the setup limit of its
instance's scan input (SCD) from the SDF, so that the judge must not take it for the D pin."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from judge_run import local_name, sdf_limits  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sdf-values", choices=("min", "max"), required=True)
    parser.add_argument("--sdf-scope", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    setups = [row for row in rows if row["check"] == "$setup"]
    if not setups:
        print(f"scan_pin_row: no setup row in {args.report} to change")
        return 1
    row = setups[0]
    name = local_name(row["instance"], args.sdf_scope)
    limits = sdf_limits(args.sdf, {name}, args.sdf_values).get((name, "$setup"), [])
    scan = [value for pin, value in limits if pin == "SCD"]
    if not scan:
        print(f"scan_pin_row: no SCD setup limit of {name} in {args.sdf}")
        return 1
    row["limit"] = f"{scan[0]:.0f}"
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"scan_pin_row: {name} at {row['t_event']} now carries the SCD setup limit {row['limit']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
