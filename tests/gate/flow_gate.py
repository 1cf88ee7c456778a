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


def last_slacks(build, level, stage):
    # Take the slacks of the stage that last changes the layout's timing, as it hands its layout on
    if stage == "eco":
        report = build / level / "eco_report.txt"
        pattern = r"^(?:before|after[^:]*): slow setup (\S+) hold (\S+) fast setup (\S+) hold (\S+)$"
    elif stage == "ports":
        report = build / level / "ports_report.txt"
        pattern = r"^slacks: slow setup (\S+) hold (\S+) fast setup (\S+) hold (\S+)$"
    else:
        return None, f"{level}: no slack report is known for the stage {stage}"
    if not report.exists():
        return None, f"{level}: no {stage} stage report {report}"
    rounds = re.findall(pattern, report.read_text(), re.M)
    if not rounds:
        return None, f"{level}: {stage} stage report has no slack line"
    return [float(value) for value in rounds[-1]], None


def check_level(build, level, stage, pending):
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

    # Take the slacks of the level's last timing change, and the router violations of every stage after routing
    slacks, failure = last_slacks(build, level, stage)
    if failure:
        return [failure]
    slow_setup, slow_hold, fast_setup, fast_hold = slacks
    figures["worst slack max"] = min(slow_setup, fast_setup)
    figures["worst slack min"] = min(slow_hold, fast_hold)
    for later in ("eco", "ports"):
        later_report = build / level / f"{later}_drc.rpt"
        if later_report.exists():
            violations += drc_count(later_report)
    print(f"{level}: setup {figures['worst slack max']} ps, hold {figures['worst slack min']} ps "
          f"after the {stage} stage, TNS {figures['tns max']} ps (routing), router violations {violations}")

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
    parser.add_argument("levels", nargs="+", help="LEVEL=STAGE, the level and its last stage that changes timing")
    arguments = parser.parse_args()

    pending = read_pending(pathlib.Path(arguments.pending))
    failures = []
    for argument in arguments.levels:
        level, _, stage = argument.partition("=")
        if not stage:
            failures.append(f"{level}: no last timing stage given")
            continue
        failures += check_level(pathlib.Path(arguments.build), level, stage, pending)
    for failure in failures:
        print("FAIL " + failure)
    print("FLOW GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
