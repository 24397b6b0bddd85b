#!/usr/bin/env python3
"""One testbench run on the final netlists, as activity of its power windows.

The run goes twice. The first, without a dump, must pass and gives the window
times from its FIGURE and POWER_WINDOW lines. The second dumps from a
window's start to its end and stops there. It must print the same FIGURE
lines up to that point, so that its windows are the first run's.
"""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--run", required=True, choices=["workload", "idle", "one_channel"])
parser.add_argument("--period-ns", default="7.27")
parser.add_argument("--out", required=True, help="folder for logs, windows and SAIF")
parser.add_argument("--converter", required=True)
parser.add_argument("--converter-args", nargs=argparse.REMAINDER, default=[])
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
plusargs = [f"+test={args.run}", f"+period_ns={args.period_ns}"]


def simulate(extra, log):
    with open(log, "w") as output:
        status = subprocess.call([args.bench] + plusargs + extra, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    return status, text


# first run: pass and window times
log = os.path.join(args.out, f"{args.run}.log")
status, text = simulate([], log)
if status != 0 or not re.search(r"^BENCH PASS", text, re.M) or re.search(r"BENCH FAIL", text):
    sys.exit(f"{log}: the run {args.run} did not pass on the netlist")
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
phases = [(name, float(start), float(end)) for name, start, end in
          re.findall(r"^POWER_WINDOW (\S+) (\S+) (\S+)", text, re.M)]


def figure(name):
    if name not in figures:
        sys.exit(f"{log}: no FIGURE {name}")
    return float(figures[name])


windows = []
if args.run == "workload":
    start, end = figure("full_load_start_ns"), figure("full_load_end_ns")
    windows.append(("full_load", start, end))
    # the clear pass after the last reset release, and the first sweep after full load
    clears = [phase for phase in phases if phase[0] == "clear" and phase[2] <= start]
    sweeps = [phase for phase in phases if phase[0] == "sweep" and phase[1] >= end]
    if not clears or not sweeps:
        sys.exit(f"{log}: no clear pass before or no sweep after the full-load window")
    windows.append(clears[-1])
    windows.append(sweeps[0])
else:
    windows.append((args.run, figure(f"{args.run}_start_ns"), figure(f"{args.run}_end_ns")))
windows.sort(key=lambda window: window[1])

# Windows far apart are dumped by runs of their own, since the dump and its
# reading take far longer than the simulation.
spans = []
for window in windows:
    if spans and window[1] - spans[-1][-1][2] < 10000.0:
        spans[-1].append(window)
    else:
        spans.append([window])

for number, span in enumerate(spans):
    dump = os.path.join(args.out, f"{args.run}.{number}.vcd")
    first = max(0.0, span[0][1] - 10.0)
    last = span[-1][2] + 10.0
    dump_log = os.path.join(args.out, f"{args.run}.{number}.log")
    status, dump_text = simulate([f"+power_vcd={dump}", f"+power_from_ns={first:.1f}", f"+power_to_ns={last:.1f}"],
                                 dump_log)
    if status != 0 or not re.search(r"^POWER_DUMP_END", dump_text, re.M) or re.search(r"BENCH FAIL|Error", dump_text):
        sys.exit(f"{dump_log}: the dumping run failed or did not reach {last:.1f} ns")
    before = re.findall(r"^(?:FIGURE|POWER_WINDOW) .*$", text, re.M)
    after = re.findall(r"^(?:FIGURE|POWER_WINDOW) .*$", dump_text, re.M)
    if after != before[:len(after)]:
        sys.exit(f"{dump_log}: its FIGURE and POWER_WINDOW lines differ from {log}")

    # activity of each window
    command = [sys.executable, args.converter, dump, "--out", os.path.join(args.out, "{window}.saif")]
    for name, start, end in span:
        command += ["--window", name, f"{start:.1f}", f"{end:.1f}"]
    status = subprocess.call(command + args.converter_args)
    os.remove(dump)
    if status != 0:
        sys.exit(f"{dump}: no activity written")

with open(os.path.join(args.out, f"{args.run}.windows"), "w") as listing:
    for name, start, end in windows:
        listing.write(f"{name} {start:.1f} {end:.1f}\n")
