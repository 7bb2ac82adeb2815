import argparse
import json
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Slack by mode and corner with and without the fill")
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--signoff-report", type=Path)
parser.add_argument("--sample-nets", type=int, default=5)
args = parser.parse_args()

faults = []
lines = []


def say(text=""):
    lines.append(text)
    print(text)


# SLACK
SLACK = re.compile(r"^(setup|hold) wns (\S+) tns (\S+)$")
slack = {}
for state in ("unfilled", "filled"):
    for mode in args.modes:
        for corner in args.corners:
            log = args.work / "logs" / f"{state}_{mode}_{corner}.log"
            if not log.exists():
                faults.append(f"{log}: missing")
                continue
            text = log.read_text(errors="replace").splitlines()
            found = {}
            for line in text:
                match = SLACK.match(line)
                if match:
                    found[match[1]] = (float(match[2]), float(match[3]))
            if "fill_timing: done" not in text or set(found) != {"setup", "hold"}:
                faults.append(f"{log}: the session did not finish")
                continue
            slack[state, mode, corner] = found
            if state == "filled":
                start = next(i for i, line in enumerate(text) if line.startswith("fill_timing "))
                (args.work / f"{mode}_{corner}.rpt").write_text("\n".join(text[start:]) + "\n")

# SIGN-OFF'S FIGURES ON THE SAME DATABASE, FOR COMPARISON ONLY
signoff = {}
KINDS = {"setup": "setup", "recovery": "setup", "output_setup": "setup",
         "hold": "hold", "removal": "hold", "output_hold": "hold"}
if args.signoff_report and args.signoff_report.exists():
    checks = json.loads(args.signoff_report.read_text()).get("checks", {})
    for item in checks.get("slack", {}).get("items", []):
        parts = item.get("name", "").split("/")
        number = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
        if len(parts) != 3 or parts[0] not in KINDS or not number:
            continue
        for corner in args.corners:
            if parts[2].startswith(corner):
                key = KINDS[parts[0]], parts[1], corner
                signoff[key] = min(signoff.get(key, 1e9), float(number[1]))


def cell(value):
    return "-" if value is None else f"{value:+.3f}"


say("fill_timing: worst slack in ns, the router's extraction without and with the metal fill")
say(f"{'mode':6} {'corner':6} {'setup':>8} {'filled':>8} {'change':>8} {'hold':>8} {'filled':>8} {'change':>8}"
    f" {'sign-off setup':>15} {'hold':>8}")
for mode in args.modes:
    for corner in args.corners:
        before = slack.get(("unfilled", mode, corner))
        after = slack.get(("filled", mode, corner))
        row = [mode.ljust(6), corner.ljust(6)]
        for kind in ("setup", "hold"):
            old = before[kind][0] if before else None
            new = after[kind][0] if after else None
            change = new - old if old is not None and new is not None else None
            row += [f"{cell(old):>8}", f"{cell(new):>8}", f"{cell(change):>8}"]
            if new is not None and new < 0:
                faults.append(f"{kind} {mode} {corner}: {new:+.3f} ns with the fill")
        row += [f"{cell(signoff.get(('setup', mode, corner))):>15}", f"{cell(signoff.get(('hold', mode, corner))):>8}"]
        say(" ".join(row))
if not signoff:
    say(f"sign-off figures: none read ({args.signoff_report})")


# CAPACITANCE WITH AND WITHOUT
def net_caps(path):
    names, caps, unit = {}, {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1e3, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and not caps:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total) * unit
    if unit is None or not caps:
        faults.append(f"{path}: no capacitance read")
    return caps


for state in ("unfilled", "filled"):
    if not (args.work / f"{state}.spef").exists():
        faults.append(f"{args.work / state}.spef: missing")
if not any("missing" in fault and "spef" in fault for fault in faults):
    without = net_caps(args.work / "unfilled.spef")
    with_fill = net_caps(args.work / "filled.spef")
    common = [net for net in without if net in with_fill]
    raised = [net for net in common if with_fill[net] > without[net] * 1.0001]
    say()
    say(f"capacitance: {len(common)} nets, {sum(without[n] for n in common) / 1e3:.2f} pF without the fill, "
        f"{sum(with_fill[n] for n in common) / 1e3:.2f} pF with it; {len(raised)} nets gain")
    for net in sorted(common, key=lambda n: with_fill[n] - without[n], reverse=True)[:args.sample_nets]:
        say(f"  {net}: {without[net]:.2f} fF without, {with_fill[net]:.2f} fF with")
    if not raised:
        faults.append("the extraction sees no fill")

say()
for fault in faults:
    say(f"fault: {fault}")
worst = {}
for kind in ("setup", "hold"):
    values = [(found[kind][0], mode, corner) for (state, mode, corner), found in slack.items() if state == "filled"]
    if values:
        worst[kind] = min(values)
verdict = "FAIL" if faults else "PASS"
figures = ", ".join(f"worst {kind} {value:+.3f} ns ({mode} {corner})" for kind, (value, mode, corner) in worst.items())
say(f"{verdict} fill_timing: {figures or 'no slack read'} with the fill, {len(faults)} faults")
(args.work / "summary.txt").write_text("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
