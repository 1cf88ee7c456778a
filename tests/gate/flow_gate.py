#!/usr/bin/env python3
# Routed layout gate

import argparse
import pathlib
import re
import sys


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_block(log_text, title):
    # Take the figures printed after the last block of this title
    start = log_text.rfind("-- " + title)
    if start < 0:
        return None
    block = log_text[start:].splitlines()[1:6]
    figures = {}
    for line in block:
        match = re.match(r"^(worst slack max|tns max|worst slack min)\s+(-?[0-9.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def drc_count(report):
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def check_level(build, level, pending):
    # Read the routed timing and the router's violation report
    failures = []
    log = build / level / "route.log"
    report = build / level / "route_drc.rpt"
    if not log.exists():
        return [f"{level}: no routing log {log}"]
    if not report.exists():
        return [f"{level}: no router violation report {report}"]
    figures = last_block(log.read_text(), "after repair on extracted wires")
    if figures is None or len(figures) != 3:
        return [f"{level}: routing log has no complete timing block"]
    violations = drc_count(report)

    # Take the timing ECO's last figures and its router violations, as the ECO stage hands its layout on
    eco = build / level / "eco_report.txt"
    if not eco.exists():
        return [f"{level}: no timing ECO report {eco}"]
    rounds = re.findall(r"^(?:before|after[^:]*): slow setup (\S+) hold (\S+) fast setup (\S+) hold (\S+)$",
                        eco.read_text(), re.M)
    if not rounds:
        return [f"{level}: timing ECO report has no slack line"]
    slow_setup, slow_hold, fast_setup, fast_hold = (float(value) for value in rounds[-1])
    figures["worst slack max"] = min(slow_setup, fast_setup)
    figures["worst slack min"] = min(slow_hold, fast_hold)
    eco_report = build / level / "eco_drc.rpt"
    if eco_report.exists():
        violations += drc_count(eco_report)
    print(f"{level}: setup {figures['worst slack max']} ps, TNS {figures['tns max']} ps (routing), "
          f"hold {figures['worst slack min']} ps, router violations {violations}")

    # Hold each miss to a pending row of its own
    misses = {
        f"flow-{level}-setup": figures["worst slack max"] < 0,
        f"flow-{level}-hold": figures["worst slack min"] < 0,
        f"flow-{level}-drc": violations > 0,
    }
    for key, missed in misses.items():
        if missed and key not in pending:
            failures.append(f"{key} missed and not listed in pending")
        if missed and key in pending:
            print(f"{key}: missed, listed in pending")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    pending = read_pending(pathlib.Path(arguments.pending))
    failures = []
    for level in arguments.levels:
        failures += check_level(pathlib.Path(arguments.build), level, pending)
    for failure in failures:
        print("FAIL " + failure)
    print("FLOW GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
