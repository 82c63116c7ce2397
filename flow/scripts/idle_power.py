"""Idle against full-rate standard-cell power over the slice and the top, from signoff's power runs."""
import argparse
import json
import math
import pathlib
import re
import sys

TOTAL_PATTERN = re.compile(r"^[0-9.]+ mW on the run (?P<run>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
WINDOW_PATTERN = re.compile(r"^activity is counted from (?P<start>[0-9.]+) to (?P<end>[0-9.]+) ns of the run's [0-9.]+$")
FIGURE_PATTERN = re.compile(r"^FIGURE (?P<name>\S+) (?P<value>-?[0-9.]+)$")


def figure(figures, name):
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"no figure {name}")
    return float(value)


def bench_figures(folder):
    log = folder / "activity" / "run.log"
    if not log.is_file():
        raise ValueError(f"no activity log {log}")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise ValueError(f"the workload did not pass in {log}")
    figures = {}
    for line in lines:
        match = FIGURE_PATTERN.match(line)
        if match:
            figures[match["name"]] = float(match["value"])
    return figures


# Standard-cell power of one run, after the run is shown to be the one asked for
def cell_power(folder, top, run, start_figure, end_figure):
    report_file = folder / "report.json"
    if not report_file.is_file():
        log = folder.with_suffix(".log")
        lines = log.read_text(errors="replace").split("\n") if log.is_file() else []
        last = [line for line in lines if line.strip()][-1:]
        raise ValueError(f"no report {report_file}" + (f", the log ends: {last[0].strip()}" if last else ""))
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"unreadable report {report_file}: {error}")

    if report.get("top") != top:
        raise ValueError(f"the report is of {report.get('top')}, not {top}")
    check = report.get("checks", {}).get("power")
    if check is None or "power" in report.get("not_run", []):
        raise ValueError("signoff did not run the power check")
    if check.get("status") != "pass":
        raise ValueError(f"the power check says {check.get('status')}")

    totals = [TOTAL_PATTERN.match(item.get("text", "")) for item in check.get("items", [])
              if item.get("name") == "total"]
    if len(totals) != 1 or totals[0] is None:
        raise ValueError("the power check names no run, mode and corner")
    if totals[0]["run"] != run:
        raise ValueError(f"power comes from the run {totals[0]['run']}, not {run}")
    if totals[0]["corner"] != "TT":
        raise ValueError(f"power is at corner {totals[0]['corner']}, not TT")

    # The window's edges are compared with the FIGURE lines that the bench printed in this run.
    windows = [WINDOW_PATTERN.match(note) for note in check.get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise ValueError("the power check states no activity window")
    start, end = float(windows[0]["start"]), float(windows[0]["end"])
    printed = bench_figures(folder)
    for name, value in ((start_figure, start), (end_figure, end)):
        if name not in printed:
            raise ValueError(f"the run printed no FIGURE {name}")
        if abs(printed[name] - value) > 0.5:
            raise ValueError(f"the window edge {value} ns is not {name} = {printed[name]} ns")
    figures = check.get("figures", {})
    if abs(figure(figures, "workload_ns") - (end - start)) > 0.5:
        raise ValueError(f"workload_ns is not the window's {end - start} ns")

    total = figure(figures, "power_mw")
    macros = figure(figures, "macro_power_mw")
    if macros < 0 or total < macros:
        raise ValueError(f"macro_power_mw {macros} does not fit within power_mw {total}")
    return total - macros, start, end


parser = argparse.ArgumentParser()
parser.add_argument("--slice-full", type=pathlib.Path, required=True)
parser.add_argument("--slice-idle", type=pathlib.Path, required=True)
parser.add_argument("--top-full", type=pathlib.Path, required=True)
parser.add_argument("--top-idle", type=pathlib.Path, required=True)
parser.add_argument("--full", nargs=3, metavar=("RUN", "FROM", "TO"), required=True)
parser.add_argument("--idle", nargs=3, metavar=("RUN", "FROM", "TO"), required=True)
parser.add_argument("--slices", type=int, required=True)
parser.add_argument("--limit-pct", type=float, required=True)
arguments = parser.parse_args()

runs = [
    ("pce_slice", "idle", arguments.slice_idle, arguments.idle),
    ("pce_slice", "full", arguments.slice_full, arguments.full),
    ("pce_top", "idle", arguments.top_idle, arguments.idle),
    ("pce_top", "full", arguments.top_full, arguments.full),
]
power = {}
problems = []
for top, load, folder, (run, start_figure, end_figure) in runs:
    try:
        power[top, load], start, end = cell_power(folder, top, run, start_figure, end_figure)
        print(f"{top} {load}: {run} from {start:.1f} to {end:.1f} ns, {folder}")
    except (ValueError, OSError) as error:
        problems.append(f"{top} {load} ({folder}): {error}")


# Table
def cell(top, load, count=1):
    return f"{count * power[top, load]:10.3f}" if (top, load) in power else f"{'-':>10}"


print(f"{'standard cells':<22}{'idle mW':>10}{'full mW':>10}")
print(f"{'pce_slice, one':<22}{cell('pce_slice', 'idle')}{cell('pce_slice', 'full')}")
print(f"{f'pce_slice, {arguments.slices}':<22}{cell('pce_slice', 'idle', arguments.slices)}"
      f"{cell('pce_slice', 'full', arguments.slices)}")
print(f"{'pce_top':<22}{cell('pce_top', 'idle')}{cell('pce_top', 'full')}")

if len(power) == len(runs):
    idle = power["pce_top", "idle"] + arguments.slices * power["pce_slice", "idle"]
    full = power["pce_top", "full"] + arguments.slices * power["pce_slice", "full"]
    print(f"{'both levels':<22}{idle:10.3f}{full:10.3f}")
    if full <= 0:
        problems.append(f"full-rate standard-cell power is {full:.3f} mW")
    else:
        ratio = 100 * idle / full
        print(f"idle / full rate: {ratio:.2f} % (at most {arguments.limit_pct:g} %)")
        if ratio > arguments.limit_pct:
            problems.append(f"idle power is {ratio:.2f} % of full-rate power, over {arguments.limit_pct:g} %")

for problem in problems:
    print(f"idle_power: {problem}")
print("idle_power FAIL" if problems else "idle_power PASS")
sys.exit(1 if problems else 0)
