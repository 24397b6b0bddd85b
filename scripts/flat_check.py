#!/usr/bin/env python3
"""Judge the flat timing sessions: slack, clock insertion and skew, clock-path slew."""

import argparse
import re
import statistics
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def lines_of(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text.splitlines()


def worst_ends(path, count):
    """The first endpoints of a report_checks -format end listing, whose long names can wrap."""
    text = "\n".join(lines_of(path))
    pattern = r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)"
    return [f"{match[5]:>8} {match[1]}" for match in re.finditer(pattern, text, re.M)][:count]


def timing(options, report):
    failed = False
    rows = []
    for session in options.sessions:
        folder = Path(options.folder) / session
        corner, mode = session.split("_", 1)
        figures = {}
        for line in lines_of(folder / "timing.txt"):
            match = re.fullmatch(r"(\S+) (\S+) (setup|hold) wns (-?[\d.]+(?:e[-+]?\d+)?) tns (-?[\d.]+(?:e[-+]?\d+)?)", line)
            if not match or (match[1], match[2]) != (corner, mode):
                raise Unreadable(f"{folder / 'timing.txt'}: cannot read '{line}'")
            figures[match[3]] = (float(match[4]), float(match[5]))
        if set(figures) != {"setup", "hold"}:
            raise Unreadable(f"{folder / 'timing.txt'} lacks setup or hold")
        for check in ("setup", "hold"):
            wns, tns = figures[check]
            verdict = "fail" if wns < 0 else "pass"
            failed |= wns < 0
            rows.append((mode, corner, check, wns, tns, verdict, worst_ends(folder / f"{check}.ends.rpt", options.paths)))
    report("| mode | corner | check | WNS (ns) | TNS (ns) | result |")
    report("| --- | --- | --- | ---: | ---: | --- |")
    for mode, corner, check, wns, tns, verdict, _ in rows:
        report(f"| {mode} | {corner} | {check} | {wns:.3f} | {tns:.3f} | {verdict} |")
    for mode, corner, check, *_, ends in rows:
        report(f"\nworst {check} endpoints, {mode} at {corner} (slack in ns):")
        for line in ends:
            report("  " + line)
    return failed


def spread(values):
    return (len(values), min(values), statistics.fmean(values), max(values))


def clock(options, report):
    failed = False
    levels = ["top", *options.instances]
    summary = []
    for corner in options.corners:
        path = Path(options.folder) / f"{corner}_func" / "clock.txt"
        registers, memories, others = {}, {}, []
        for line in lines_of(path):
            words = line.split()
            if words[0] in ("register", "memory") and len(words) == 5:
                kind = registers if words[0] == "register" else memories
                kind.setdefault(words[1], []).append(float(words[3]))
            elif words[0] == "other" and len(words) >= 3:
                others.append((words[2], words[3:]))
            else:
                raise Unreadable(f"{path}: cannot read '{line}'")
        for level in levels:
            if not registers.get(level):
                raise Unreadable(f"{path}: no register of {level} is on {options.clock}")
            if not memories.get(level):
                raise Unreadable(f"{path}: no SRAM clock pin of {level} is on {options.clock}")
        # Spare flops are clocked through their cluster's gate, whose clock
        # input is tied until a fix uses it.
        spares = [name for name, clocks in others if not clocks and re.search(options.spare_flops, name)]
        unclocked = [name for name, clocks in others if not clocks and name not in spares]
        stray_memories = [name for name, _ in others if re.search(options.memory_pins, name)]
        other_clocks = sorted({clock for _, clocks in others for clock in clocks})

        every_register = [time for level in levels for time in registers[level]]
        every_memory = [time for level in levels for time in memories[level]]
        insertion = max(every_register + every_memory)
        skew = max(every_register) - min(every_register)
        shifted = every_register + [time + options.memory_advance for time in every_memory]
        memory_window = max(shifted) - min(shifted)
        mean = statistics.fmean(every_register)

        report(f"\n{corner} corner, {options.clock} from the top's pin (late arrival with the SDC's derates, ns):")
        report("| sinks | count | min | mean | max | spread |")
        report("| --- | ---: | ---: | ---: | ---: | ---: |")
        for label, group in [(f"registers {level}", registers[level]) for level in levels] + \
                            [(f"SRAM pins {level}", memories[level]) for level in levels] + \
                            [("all registers", every_register), ("all SRAM pins", every_memory)]:
            count, low, average, high = spread(group)
            report(f"| {label} | {count} | {low:.3f} | {average:.3f} | {high:.3f} | {high - low:.3f} |")
        advances = [mean - time for time in every_memory]
        report(f"SRAM clock pins lead the register mean by {min(advances):.3f} to {max(advances):.3f} ns.")
        if others:
            report(f"{len(others) - len(spares)} registers are on other clocks ({', '.join(other_clocks) or 'none'}) "
                   f"and not counted, and {len(spares)} spare flops behind their tied spare gates are left out.")

        checks = [
            (f"insertion {insertion:.3f} ns, at most {options.insertion:.2f}", insertion <= options.insertion),
            (f"register skew {skew:.3f} ns, at most {options.skew:.2f}", skew <= options.skew),
            (f"SRAM window {memory_window:.3f} ns with the SRAMs' {options.memory_advance:.2f} ns lead taken off, "
             f"at most {options.skew:.2f}", memory_window <= options.skew),
            (f"{len(unclocked)} registers without a clock", not unclocked),
            (f"{len(stray_memories)} SRAM clock pins off {options.clock}", not stray_memories),
        ]
        for text, good in checks:
            report(f"  {'pass' if good else 'FAIL'}: {text}")
            failed |= not good
        for name in (unclocked + stray_memories)[:10]:
            report(f"    {name}")
        summary.append((corner, insertion, skew, memory_window, min(advances), max(advances)))

    report("\n| corner | insertion (ns) | register skew (ns) | SRAM window (ns) | SRAM lead (ns) |")
    report("| --- | ---: | ---: | ---: | --- |")
    for corner, insertion, skew, window, low, high in summary:
        report(f"| {corner} | {insertion:.3f} | {skew:.3f} | {window:.3f} | {low:.3f} to {high:.3f} |")

    limited = 0
    for session in options.slew_sessions:
        path = Path(options.folder) / session / "clock_slew.txt"
        over = []
        for line in lines_of(path):
            if line == "no clock-path slew limit in the SDC":
                continue
            match = re.fullmatch(r"slew (\S+) (\S+) (\S+)", line)
            if not match:
                raise Unreadable(f"{path}: cannot read '{line}'")
            limited += 1
            if float(match[2]) > float(match[3]):
                over.append((match[1], float(match[2]), float(match[3])))
        if over:
            failed = True
            report(f"  FAIL: {len(over)} clock pins over the slew limit in {session}")
            for name, slew, limit in sorted(over, key=lambda item: item[2] - item[1])[:10]:
                report(f"    {name} {slew:.3f} ns, limit {limit:.3f}")
    if limited:
        report(f"\nClock-path slew read at {limited} pins over {len(options.slew_sessions)} sessions.")
    else:
        report("\nThe SDC sets no clock-path slew limit (set_max_transition -clock_path), so no clock slew was judged.")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["timing", "clock"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sessions", nargs="*", default=[])
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--corners", nargs="*", default=[])
    parser.add_argument("--slew-sessions", nargs="*", default=[])
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--memory-pins", default=r"_CLK$")
    parser.add_argument("--spare-flops", default=r"(^|[/.])spare_[0-9]+_flop/CLK$")
    parser.add_argument("--insertion", type=float)
    parser.add_argument("--skew", type=float)
    parser.add_argument("--memory-advance", type=float)
    options = parser.parse_args()

    out = []
    report = out.append
    try:
        failed = timing(options, report) if options.what == "timing" else clock(options, report)
    except Unreadable as error:
        out.append(f"CANNOT JUDGE: {error}")
        failed = True
    out.append(f"\n{'FAIL' if failed else 'PASS'}: flat {options.what}")
    text = "\n".join(out) + "\n"
    Path(options.report).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


main()
