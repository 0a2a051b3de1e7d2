#!/usr/bin/env python3
"""Static IR drop of the leg and the top added per rail, from their sign-off reports."""

import json
import math
import re
import sys

RAILS = ("VDD", "VSS")
LEG_SHARE = 0.7
TOP_SHARE = 1.8
BLOCK_BUDGET = 2.5


class Unusable(Exception):
    pass


def load_report(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unusable(f"cannot parse {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unusable(f"{path} has no checks")
    if report.get("top") != level:
        raise Unusable(f"{path} is a report of {report.get('top')!r}, not {level}")
    return report


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise Unusable(f"{where} is {value!r}, not a drop")
    return float(value)


# A rail's item gives its value first, like the other items of a report
# ("0.52 % (at most 0.7)").
ITEM_VALUE = re.compile(r"\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")


def rail_drops(report, path):
    check = report["checks"].get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unusable(f"{path} has no ir check")
    items = [item for item in check["items"] if isinstance(item, dict)]
    errors = [f"{item.get('name')}: {item.get('text')}" for item in items if item.get("status") == "error"]
    if errors or check.get("status") == "error":
        raise Unusable(f"{path}: the ir check did not run ({'; '.join(errors) or check.get('status')})")

    drops = {}
    for rail in RAILS:
        found = [item for item in items if str(item.get("name", "")).split("/")[-1] == rail]
        if len(found) != 1:
            raise Unusable(f"{path}: {len(found)} ir items for {rail}, expected 1")
        text = found[0].get("text")
        match = ITEM_VALUE.match(text) if isinstance(text, str) else None
        if not match:
            raise Unusable(f"{path}: cannot parse the {rail} item {text!r}")
        drops[rail] = number(float(match.group(1)), f"{path}: the {rail} drop")

    # The check's own figure is the worst rail, so it must equal one of the
    # items. A mismatch means the items were misread.
    figures = check.get("figures")
    figure = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if not isinstance(figure, dict) or "value" not in figure:
        raise Unusable(f"{path}: the ir check has no ir_drop_pct figure")
    worst = number(figure["value"], f"{path}: ir_drop_pct")
    if abs(worst - max(drops.values())) > 0.005 + 0.01 * worst:
        raise Unusable(f"{path}: ir_drop_pct is {worst:g} and the rails read {drops}")
    return drops


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_ir.py LEG_REPORT TOP_REPORT (each a sign-off report.json)")
        print(f"FAIL {'setup':<18} wrong arguments")
        print("1 failed")
        return 1
    leg_path, top_path = arguments

    try:
        leg = rail_drops(load_report(leg_path, "pec_leg"), leg_path)
        top = rail_drops(load_report(top_path, "pec_top"), top_path)
    except Unusable as error:
        print(f"FAIL {'report':<18} {error}")
        print("1 failed")
        return 1

    print(f"static IR drop, % of the supply (leg {leg_path}, top {top_path})")
    print(f"  {'rail':<6} {'leg':>6} {'top':>6} {'sum':>6} {'budget':>7}")
    for rail in RAILS:
        total = leg[rail] + top[rail]
        print(f"  {rail:<6} {leg[rail]:6.3f} {top[rail]:6.3f} {total:6.3f} {BLOCK_BUDGET:7.1f}")

    # The leg's analysis takes its M6 straps as ideal and the top's ends at
    # those straps, so a leg cell sees both drops. Adding the two worst
    # figures is pessimistic, since they need not fall on the same via.
    failures = 0
    for rail in RAILS:
        results = [
            (f"leg_{rail}", leg[rail], LEG_SHARE),
            (f"top_{rail}", top[rail], TOP_SHARE),
            (f"sum_{rail}", leg[rail] + top[rail], BLOCK_BUDGET),
        ]
        for item, value, limit in results:
            passed = value <= limit
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL':<4} {item:<18} {value:.3f}% (at most {limit}%)")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
