#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LIMIT = 2.0
POWER_SCALE = 1.25


def layout_summary(path):
    """Die, component count and net count from a DEF's header sections."""
    summary = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                summary["die"] = " ".join(re.findall(r"-?\d+", line))
            for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
                if line.startswith(section + " "):
                    summary[section.lower()] = int(line.split()[1])
            if "nets" in summary:
                break
    return summary


def read_sources(path):
    """Supply voltage and feed boxes (layer, um) from the run's analysis script."""
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    sources = re.search(r"set ::so::sources \[list (.*?)\]\]\]\s*$", text, re.M)
    if not volts or not sources:
        raise ValueError(f"{path}: no supply voltage or no sources")
    boxes = re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(0))
    units = 1000.0
    return float(volts.group(1)), [(layer, *(int(v) / units for v in box)) for layer, *box in boxes]


def read_log(path):
    text = open(path).read()
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    if "SCRIPT FINISHED" not in text or not power:
        raise ValueError(f"{path}: the analysis did not finish")
    return float(power.group(1))


def draw(path, points, drops, sources, worst, die, title):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.patches import Rectangle

    figure, axes = pyplot.subplots(figsize=(8, 7.2), dpi=110)
    shown = axes.scatter([p[0] for p in points], [p[1] for p in points], c=drops, s=0.2, cmap="viridis",
                         rasterized=True)
    bar = figure.colorbar(shown, ax=axes, shrink=0.85)
    bar.set_label("drop at the workload's power (mV)")
    for layer, x0, y0, x1, y1 in sources:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#d00000", edgecolor="#d00000"))
        axes.plot((x0 + x1) / 2, (y0 + y1) / 2, marker="o", markersize=7, markerfacecolor="none",
                  markeredgecolor="#d00000")
    axes.plot(*worst, marker="x", markersize=9, color="#ff3030")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    figure.tight_layout()
    figure.savefig(path)
    pyplot.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Static drop per rail, feed points and voltage maps of a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/ and layout/")
    parser.add_argument("--final-def", required=True, help="the layout being handed off")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--maps", help="folder for a voltage map of each rail")
    args = parser.parse_args()

    faults = []
    lines = []
    run_def = os.path.join(args.run, "layout", "final.def")
    try:
        run_layout = layout_summary(run_def)
        final_layout = layout_summary(args.final_def)
    except OSError as error:
        print(f"FAULT: {error}")
        print("ir_map: 1 faults")
        return 1
    lines.append(f"run: {args.run}")
    lines.append(f"run layout: {run_def}: die {run_layout.get('die')}, {run_layout.get('components')} components, "
                 f"{run_layout.get('nets')} nets")
    lines.append(f"handed-off layout: {args.final_def}: die {final_layout.get('die')}, "
                 f"{final_layout.get('components')} components, {final_layout.get('nets')} nets")
    if run_layout != final_layout:
        faults.append(f"the run's layout {run_def} is not the handed-off layout {args.final_def}")
    die = [int(v) / 1000.0 for v in run_layout.get("die", "0 0 0 0").split()]

    lines.append(f"{'rail':6} {'power (mW)':>10} {'worst (mV)':>11} {'worst %':>8} "
                 f"{f'x{POWER_SCALE:g} (mV)':>12} {f'x{POWER_SCALE:g} %':>8} {'limit %':>8}   worst instance")
    feeds = []
    for net in args.nets:
        stem = os.path.join(args.run, "ir", net)
        try:
            volts, sources = read_sources(stem + ".tcl")
            watts = read_log(stem + ".log")
            rows = list(csv.DictReader(open(stem + ".voltage.csv")))
        except (OSError, ValueError) as error:
            faults.append(f"{net}: {error}")
            continue
        nominal = volts if net.upper().startswith("VDD") else 0.0
        supply = volts
        points, drops = [], []
        worst = None
        for number, row in enumerate(rows, start=2):
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                faults.append(f"{stem}.voltage.csv:{number}: cannot read {row}")
                continue
            drop = abs(nominal - voltage)
            points.append((x, y))
            drops.append(drop * 1000)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
        if worst is None:
            faults.append(f"{net}: no voltage in {stem}.voltage.csv")
            continue
        share = 100 * worst[0] / supply
        scaled = POWER_SCALE * share
        lines.append(f"{net:6} {watts * 1000:10.1f} {worst[0] * 1000:11.2f} {share:8.3f} "
                     f"{POWER_SCALE * worst[0] * 1000:12.2f} {scaled:8.3f} {LIMIT:8.1f}   "
                     f"{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")
        if scaled > LIMIT:
            lines.append(f"  {net} is over {LIMIT:g}% at {POWER_SCALE:g} times the workload's power")
        for layer, x0, y0, x1, y1 in sources:
            feeds.append(f"{net:6} {layer:10} ({(x0 + x1) / 2:8.2f}, {(y0 + y1) / 2:8.2f})  "
                         f"{x1 - x0:.1f} x {y1 - y0:.1f} um")
        if args.maps:
            os.makedirs(args.maps, exist_ok=True)
            picture = os.path.join(args.maps, f"ir_{net}.png")
            draw(picture, points, drops, sources, worst[2:], die,
                 f"{net}: drop at each cell's supply pin, {watts * 1000:.1f} mW, worst {worst[0] * 1000:.1f} mV "
                 f"({share:.2f}%)\nsign-off run {os.path.normpath(args.run)}; feed points in red")
            lines.append(f"  map: {picture}")

    lines.append("feed points:")
    lines.extend(feeds)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"ir_map: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
