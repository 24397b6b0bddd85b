#!/usr/bin/env python3
"""Power and static IR drop by workload and level, as a reStructuredText
table for the documents. Written by make power-table from the grid analysis."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_ir  # noqa: E402
import ir_maps  # noqa: E402

LABELS = {"full_load": "full load", "one_channel": "one channel", "idle": "idle"}


def split(items):
    """mW per group and in total."""
    power = {group: 0.0 for group in ir_maps.GROUPS}
    for _, group, watts in items:
        power[group] += watts * 1e3
    power["total"] = sum(power.values())
    return power


def worst_share(path):
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    text = open(path).read()
    if not re.search(r"^CURRENT (PASS|FAIL)$", text, re.M):
        sys.exit(f"{path}: no verdict")
    shares = [float(value) for value in re.findall(r"^\s+\S+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)%", text, re.M)]
    if not shares:
        sys.exit(f"{path}: no layer measured")
    return max(shares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the grid analysis, one subfolder per window")
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--channels", nargs="+", required=True)
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--current", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    drops = {}
    for window in args.windows:
        levels = ir_maps.load(os.path.join(args.ir, f"{window}.instances"), os.path.join(args.ir, f"{window}.report"),
                              args.sram_libs)
        channels = {channel: split(levels[channel].values()) for channel in args.channels}
        busiest = max(args.channels, key=lambda channel: channels[channel]["total"])
        top = split(levels[""].values())
        block = {key: top[key] + sum(item[key] for item in channels.values()) for key in top}
        for level in ("rcu_channel", "elnath_rcu"):
            for net in args.nets:
                result = check_ir.grid_result(os.path.join(args.ir, window, level, f"{net}.log"))
                drops[window, level, net] = 100.0 * result["drop"] / args.supply
        for label, power, level in ((f"partition ({busiest})", channels[busiest], "rcu_channel"),
                                    ("top, own logic", top, None), ("whole block", block, "elnath_rcu")):
            if level == "elnath_rcu":
                ir = [drops[window, "rcu_channel", net] + drops[window, level, net] for net in args.nets]
            elif level:
                ir = [drops[window, level, net] for net in args.nets]
            else:
                ir = None
            rows.append([LABELS.get(window, window), label] +
                        [f"{power[key]:.2f}" for key in ("cells", "clock", "sram", "total")] +
                        ([f"{value:.3f}" for value in ir] if ir else ["" for _ in args.nets]))

    header = ["Workload", "Level", "Cells (mW)", "Clock tree (mW)", "SRAMs (mW)*", "Total (mW)*"] + \
             [f"IR {net} (%)" for net in args.nets]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")

    shares = {level: worst_share(path) for level, path in args.current}
    lines.append(f"At {args.scale:g} x full load the summed static drop is "
                 + ", ".join(f"{args.scale * (drops['full_load', 'rcu_channel', net] + drops['full_load', 'elnath_rcu', net]):.3f}% ({net})"
                             for net in args.nets)
                 + f" against {args.total_pct:g}%, and the highest supply current density is "
                 + ", ".join(f"{share:.1f}% ({level})" for level, share in shares.items())
                 + f" of the DC limit against {args.share:.0%}.")
    lines.append("")
    lines.append("Power is at the typical corner (1.2 V, 25 C) on the final netlists with extracted parasitics. "
                 "Figures marked * are estimates, since the SRAM power rests on the typical SRAM Liberty alone. "
                 "The whole block's drop is the partition's and the top's added. The partition row is the busiest "
                 "channel, and its grid is solved with every instance at its highest power over the four channels.")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
