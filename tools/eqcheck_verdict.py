#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eqcheck_verdict.py REPORT.json STATUS NETLIST")
    path, status, netlist = sys.argv[1], int(sys.argv[2]), sys.argv[3]

    try:
        with open(path) as channel:
            report = json.load(channel)
    except (OSError, ValueError):
        report = {}
    seconds = report.get("resources", {}).get("wall_s") or 0
    why = report.get("why") or ""
    points = report.get("comparison", {}).get("compare_points_compared", 0)

    # exit 2 names the open points in the ladder's hint, not in why
    hint = report.get("hints") or ""
    if status == 2 and "ladder: " in hint:
        why = hint.split("ladder: ", 1)[1]

    if status == 0:
        line = f"PASS, {netlist} equals the RTL at {points} compare points in {seconds:.0f} s"
    elif status == 1:
        line = f"FAIL, {netlist} differs from the RTL: {why}"
    elif status == 2:
        line = f"FAIL, undecided after {seconds:.0f} s, which is no pass: {why}"
    else:
        line = f"FAIL, the job did not run to a verdict: {why or 'no report'}"
    print(f"eqcheck: {line} (exit {status})")


if __name__ == "__main__":
    main()
