#!/usr/bin/env python3
"""Passes an eqcheck report only for a finished proof in which every compare point was proved."""

import json
import re
import sys

# assumptions that the jobs ask for; any other one fails the report
ALLOWED = (
    r"inputs held at constants: test_mode=0, scan_en=0",
    r"the golden powers up in whatever state serves",
    r"control_rule: off \(.*\)",
    r"clock_gates: as_enables \(.*\)",
    r"boxes, compared at their pins alone: \d+",
)
OPEN_KEYS = ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch",
             "sink_only_pins_ignored")


def faults_of(report):
    faults = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, end {report.get('end')}")

    comparison = report["comparison"]
    comparable = comparison["compare_points_comparable"]
    compared = comparison["compare_points_compared"]
    if comparable == 0 or compared != comparable:
        faults.append(f"{compared} of {comparable} compare points compared")
    if comparison["sat_result"] != "UNSAT" or comparison["differences_found"] != 0:
        faults.append(f"solver {comparison['sat_result']}, {comparison['differences_found']} differences")

    for design in report["designs"]:
        points = design["compare_points"]
        for key in OPEN_KEYS:
            if points[key] != 0:
                faults.append(f"{design['role']}: {points[key]} compare points {key}")
        for key, count in points["skipped"].items():
            if count != 0:
                faults.append(f"{design['role']}: {count} compare points skipped as {key}")
        if design["free_variables"]["one_sided"] != 0:
            faults.append(f"{design['role']}: {design['free_variables']['one_sided']} inputs on one side only")
        if design["role"] == "golden" and points["collected"] != comparable:
            faults.append(f"golden: {points['collected']} compare points collected, {comparable} comparable")

    counted = report["counted"]
    if counted["sinks_let_off"] != 0 or any(counted["instances_dropped"]) or any(counted["no_source_let_off"]):
        faults.append(f"points let off or instances dropped: {counted}")

    for assumption in report["assumes"]:
        if not any(re.fullmatch(pattern, assumption) for pattern in ALLOWED):
            faults.append(f"unexpected assumption: {assumption}")
    return faults


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        faults = faults_of(report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {path} cannot be read as a report: {error!r}")
        return 6

    if faults:
        for fault in faults:
            print(f"FAIL: {path}: {fault}")
        return 6

    golden = next(design for design in report["designs"] if design["role"] == "golden")
    points = golden["compare_points"]
    print(f"proved: {report['comparison']['compare_points_compared']} of {points['collected']} compare points"
          f" ({points['top_outputs']} outputs, {report['counted']['box_pins_compared']} box pins,"
          f" {points['sequential_inputs']} sequential inputs), no difference")
    print(f"assuming: {'; '.join(report['assumes'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
