#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# RESULT LINES
# For each check: the line that gives its result, with the fault count or PASS/FAIL as the first
# group, and the lines that carry its key figure. A check missing here is read by the generic
# patterns, which every script of the project ends with.
GENERIC = r"^(?:[\w-]+: (\d+) faults|(PASS|FAIL)\b.*)$"
CHECKS = {
    "check-clock": (r"^clock_latency: (\d+) faults",
                    [r"^latency: max (?P<max>\S+) ns, min (?P<min>\S+) ns", r"^skew: (?P<skew>\S+) ns"],
                    "insertion {min} to {max} ns, skew {skew} ns"),
    "check-utilization": (r"^core_utilization: (\d+) faults",
                          [r"^utilization at freeze: (?P<frozen>\S+)%",
                           r"^utilization of the layout: (?P<routed>\S+)%"],
                          "{frozen}% at freeze definition, {routed}% routed"),
    "check-decap": (r"^decap_share: (\d+) faults", [r"^decap: (?P<area>\S+) um2, (?P<share>\S+)%"],
                    "decap {share}% of standard-cell area"),
    "check-spares": (r"^spares: (\d+) faults",
                     [r"^spares: (?P<count>\d+) .*?, (?P<share>\S+)% of instances",
                      r"^farthest core point from a spare: (?P<far>\S+) um"],
                     "{count} spares, {share}%, farthest core point {far} um"),
    "check-signal-layers": (r"^(PASS|FAIL) signal-layers", [r"^(?:PASS|FAIL) signal-layers: (?P<text>.*)"],
                            "{text}"),
    "check-ir": (r"^ir_margin: (\d+) faults", [], "{rails}"),
    "check-fill-timing": (r"^(PASS|FAIL) fill_timing\b", [r"^(?:PASS|FAIL) fill_timing: (?P<text>.*)"], "{text}"),
    "check-current-density": (r"^current_density: (\d+) faults", [], ""),
    "check-reset-x": (r"^(PASS|FAIL) reset-x", [], "{reset}"),
    "check-scan": (r"^(PASS|FAIL) scan-(?:chains|shift)", [r"^(?:PASS|FAIL) scan-chains: (?P<chains>[^,]*)"],
                   "{chains}, shifted"),
    "check-floorplan": (r"^check_floorplan: (\d+) faults", [r"^utilization: (?P<synth>\S+)%"],
                        "{faults} faults, synthesis at {synth}%"),
    "check-tree-loads": (r"^tree_loads: (\d+) faults",
                         [r"^tree cells: (?P<cells>\d+)", r"^loads per tree cell: (?P<low>\d+) to"],
                         "{cells} tree cells, at least {low} load each"),
    "check-rerouted": (r"^rerouted_nets: (\d+) faults", [r"^(?P<text>nets rerouted: .*)"], "{text}"),
    "eco-equiv": (r"^(PASS|FAIL) eco-equiv\b", [r"^(?:PASS|FAIL) eco-equiv: (?P<text>.*)"], "{text}"),
    "equiv": (r".*\] Verdict: \S+ \(exit (\d+)\)", [], "RTL to synthesis and synthesis to placement, both proved"),
}
# Checks whose log must hold this many result lines.
RESULT_COUNTS = {"equiv": 2}
IR_RAIL = re.compile(r"^(\S+)\s+\S+% +\S+ mV +(\S+)% ")


def passed(found):
    """A fault count of 0 or the word PASS."""
    value = next(group for group in found.groups() if group is not None)
    return value in ("0", "PASS"), value


def judge(name, log_path, exit_path):
    """PASS or FAIL and a key figure, from the check's log and exit status."""
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError:
        return False, f"no log {log_path}"
    try:
        status = int(open(exit_path).read().strip())
    except (OSError, ValueError):
        status = None
    result, figures, template = CHECKS.get(name, (GENERIC, [], ""))

    results = [re.match(result, line) for line in lines]
    results = [found for found in results if found]
    if not results:
        return False, f"no result line (exit {status}, log {log_path})"
    outcomes = [passed(found) for found in results]
    good = all(ok for ok, _ in outcomes) and len(results) >= RESULT_COUNTS.get(name, 1)

    values = {"faults": outcomes[-1][1]}
    for pattern in figures:
        for line in lines:
            found = re.match(pattern, line)
            if found:
                values.update(found.groupdict())
                break
    if name == "check-ir":
        values["rails"] = ", ".join(f"{m.group(1)} {m.group(2)}%" for m in map(IR_RAIL.match, lines) if m)
        values["rails"] = (values["rails"] + " at 1.25 times the workload") if values["rails"] else ""
    if name == "check-reset-x":
        values["reset"] = f"{sum(ok for ok, _ in outcomes)} of {len(outcomes)} designs known after reset"
    try:
        figure = template.format(**values) if template else results[-1].group(0)
    except KeyError:
        figure = results[-1].group(0)
        good = False
    needed = RESULT_COUNTS.get(name, 1)
    if len(results) < needed:
        figure = f"{len(results)} of {needed} result lines"
    if not good or status != 0:
        faults = [line[len("FAULT: "):] for line in lines if line.startswith("FAULT: ")]
        bad = [found.group(0) for found, (ok, _) in zip(results, outcomes) if not ok]
        figure = bad[0] if bad else figure
        if faults:
            figure += f", first: {faults[0]}"
        figure += f" (exit {status})"
        good = False
    return good, figure


def pending_keys(path):
    keys = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            keys[key] = line.strip()
    return keys


def command_verdict(log_path, report_path):
    """The command's verdict line from its log, or its verdict from the report when no log is kept."""
    line = None
    if log_path and os.path.exists(log_path):
        for text in open(log_path, errors="replace"):
            if text.startswith("SIGNOFF "):
                line = text.strip()
    report_newer = (os.path.exists(report_path) and log_path and os.path.exists(log_path)
                    and os.path.getmtime(report_path) > os.path.getmtime(log_path) + 60)
    if line and not report_newer:
        return line
    try:
        report = json.load(open(report_path))
        return f"SIGNOFF {report['verdict']} {report.get('name', '')} (from {report_path}; the command's own line is not kept)"
    except (OSError, ValueError, KeyError):
        return f"SIGNOFF NONE: no verdict line in {log_path or 'the command output'} and no readable {report_path}"


def main():
    parser = argparse.ArgumentParser(description="One line for each own check, then the sign-off command's verdict.")
    parser.add_argument("--logs", required=True, help="folder with CHECK.log and CHECK.exit for each check")
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff-log", help="the command's output")
    parser.add_argument("--report", required=True, help="report.json of the command's run")
    parser.add_argument("--level", default="", help="name printed ahead of the verdict")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    rows = []
    failed = []
    stale = []
    for name in args.checks:
        good, figure = judge(name, os.path.join(args.logs, f"{name}.log"), os.path.join(args.logs, f"{name}.exit"))
        listed = name in pending
        if not good and not listed:
            failed.append(name)
        if good and listed:
            stale.append(name)
        note = " (pending)" if listed and not good else ""
        rows.append(f"{'PASS' if good else 'FAIL'}  {name:22} {figure}{note}")

    verdict = command_verdict(args.signoff_log, args.report)
    command_good = re.match(r"SIGNOFF (PASS|OPEN)\b", verdict) is not None

    print(f"own checks: {sum(r.startswith('PASS') for r in rows)} passed, {len(rows) - sum(r.startswith('PASS') for r in rows)} "
          f"failed, {len(failed)} of them not pending; logs in {args.logs}")
    for name in stale:
        print(f"FAULT: {args.pending} lists {name}, which passes: remove the row")
    for row in rows:
        print(row)
    own = "own checks pass" if not failed and not stale else f"own checks failing: {' '.join(failed + stale)}"
    print(f"{args.level + ': ' if args.level else ''}{verdict}; {own}")
    return 0 if command_good and not failed and not stale else 1


if __name__ == "__main__":
    sys.exit(main())
