#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT = 2.0
POWER_SCALE = 1.25
DROP = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail at 1.25 times the workload's power.")
    parser.add_argument("--report", default="build/signoff/jaufen_ifm/report.json")
    args = parser.parse_args()

    faults = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"FAULT: cannot read {args.report}: {error}")
        print("ir_margin: 1 faults")
        return 1
    check = report.get("checks", {}).get("ir")
    layouts = [path for path in report.get("inputs", {}) if path.endswith((".def", ".odb"))]
    print(f"report: {args.report}, verdict {report.get('verdict')}, layout {', '.join(layouts) or 'not named'}")
    power = report.get("figures", {}).get("power_mw")
    if power is not None:
        print(f"workload power: {power:.1f} mW, scaled to {POWER_SCALE * power:.1f} mW")

    # DROP PER RAIL
    # Static drop is linear in current, so each rail's drop is scaled by the same factor as the power.
    rails = []
    if check is None:
        faults.append("the report holds no ir check")
    else:
        for item in check.get("items", []):
            if not item["name"].startswith("drop/"):
                continue
            rail = item["name"][len("drop/"):]
            found = DROP.match(item.get("text", ""))
            if item.get("status") == "error" or not found:
                faults.append(f"no drop for {rail}: {item.get('text', '')}")
                continue
            rails.append((rail, float(found.group(1)), float(found.group(2)), found.group(3)))
        if not rails and not faults:
            worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
            if worst is None:
                faults.append("the ir check gives no drop figure")
            else:
                rails.append(("worst rail", worst, float("nan"), "not named"))
        for note in check.get("notes", []):
            print(f"note: {note}")

    if rails:
        print(f"{'rail':12} {'workload':>19} {f'x{POWER_SCALE:g}':>19}   worst instance")
    for rail, share, millivolts, where in rails:
        scaled = POWER_SCALE * share
        print(f"{rail:12} {share:7.3f}% {millivolts:7.1f} mV {scaled:7.3f}% {POWER_SCALE * millivolts:7.1f} mV   {where}")
        if scaled > LIMIT:
            faults.append(f"{rail} drops {scaled:.3f}% at {POWER_SCALE:g} times the workload's power, over {LIMIT:g}%")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"ir_margin: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
