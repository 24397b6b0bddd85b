#!/usr/bin/env python3
"""Passes an eqcheck report of a difference only where the points that differ
are exactly the registers listed.

usage: differences.py REPORT.json EXPECTED.txt

The report must be a finished NOT-EQUIVALENT verdict (exit 1) of a register
by register comparison, with no difference left unreported and every compare
point compared. A point such as 'u_regs.host_rdata[4]$_DFFE_PP_:data' is the
data input of register u_regs.host_rdata[4]. EXPECTED holds one register
name a line; '#' starts a comment. Each register that differs is printed, and
the check fails on a missing, an extra or an unreadable point.
"""

import json
import re
import sys

POINT = re.compile(r"(?P<register>[^$:]+)\$_[A-Z0-9_]+_:(?P<pin>[a-z_]+)")


def main():
    report_path, expected_path = sys.argv[1], sys.argv[2]
    faults = []
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(expected_path) as handle:
            expected = [line.split("#")[0].strip() for line in handle]
        expected = [name for name in expected if name]
        comparison = report["comparison"]
        if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
            faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, not a difference")
        if comparison["differences_truncated"]:
            faults.append("the report leaves differences out")
        if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
            faults.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']}"
                          " compare points compared")
        if comparison["differences_found"] != len(comparison["differences"]):
            faults.append(f"{comparison['differences_found']} differences found, "
                          f"{len(comparison['differences'])} listed")
        found = []
        for difference in comparison["differences"]:
            if difference["golden"] != difference["candidate"]:
                faults.append(f"point {difference['golden']} paired with {difference['candidate']}")
            match = POINT.fullmatch(difference["golden"])
            if not match or match["pin"] != "data":
                faults.append(f"point {difference['golden']} is not a register's data input")
                continue
            found.append(match["register"])
            print(f"differs: {match['register']}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {report_path} cannot be read as a report: {error!r}")
        return 6

    for name in sorted(set(expected) - set(found)):
        faults.append(f"{name} is listed but does not differ")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{name} differs but is not listed")
    if len(found) != len(set(found)):
        faults.append("a register is reported twice")
    if faults:
        for fault in faults:
            print(f"FAIL: {report_path}: {fault}")
        return 6
    print(f"differ: {len(found)} registers, exactly those of {expected_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
