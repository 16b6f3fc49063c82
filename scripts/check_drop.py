#!/usr/bin/env python3
"""Static drop of top and slice together, from the two sign-off reports.

The slice is analysed fed only at the top's M6 crossings, so its drop adds to
the top's drop at those crossings. The sum of the two worst drops bounds the
drop at any slice cell, against the specification's 2.5% (top 1.5, slice 1.0).
"""
import json
import sys

LIMIT_PCT = 2.5


def worst_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_drop: FAIL cannot read {path}: {error}")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        sys.exit(f"check_drop: FAIL {path} has no ir_drop_pct figure")
    checks = report.get("checks", {})
    if "ir" not in checks:
        sys.exit(f"check_drop: FAIL {path} did not run the ir check")
    return float(figures["ir_drop_pct"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_drop.py TOP_REPORT SLICE_REPORT")
    top = worst_drop(sys.argv[1])
    block = worst_drop(sys.argv[2])
    total = top + block
    print(f"check_drop: top {top:.2f}%, slice {block:.2f}%, together {total:.2f}% (limit {LIMIT_PCT}%)")
    if total > LIMIT_PCT:
        sys.exit(f"check_drop: FAIL the drop of top and slice together is {total:.2f}%")
    print("check_drop: PASS")


main()
