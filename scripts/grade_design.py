#!/usr/bin/env python3
"""Writes or checks the design file of the 900 MHz speed grade.

designs/vechta_eq_900.json is design.json with clk at 1.111 ns (period and target), so that
the grade's sign-off runs the testbench, coverage, mutants, gate-level runs and the power
workload at its own clock. Nothing else may differ.

    scripts/grade_design.py            write designs/vechta_eq_900.json
    scripts/grade_design.py --check    fail unless the file is what this script writes and
                                       differs from design.json only in clk
    scripts/grade_design.py --check --grade FILE    check another file in its place
"""
import argparse
import copy
import json
import sys

SOURCE = "design.json"
GRADE = "designs/vechta_eq_900.json"
CLOCK = "clk"
PERIOD_NS = 1.111
NOTE_KEY = "generated"
NOTE = ("generated from design.json by scripts/grade_design.py: clk at 1.111 ns for the 900 MHz "
        "speed grade, everything else equal; do not edit")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def grade_of(design):
    grade = copy.deepcopy(design)
    clocks = [clock for clock in grade["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"FAIL grade-design: {SOURCE} has {len(clocks)} clocks named {CLOCK}")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    grade[NOTE_KEY] = NOTE
    return grade


def text_of(design):
    return json.dumps(design, indent=2) + "\n"


def without_clock(design):
    rest = copy.deepcopy(design)
    rest.pop(NOTE_KEY, None)
    for clock in rest.get("clocks", []):
        if clock.get("port") == CLOCK:
            clock.pop("period_ns", None)
            clock.pop("target_ns", None)
    return rest


def differences(left, right, path=""):
    if isinstance(left, dict) and isinstance(right, dict):
        found = []
        for key in sorted(set(left) | set(right)):
            where = f"{path}.{key}" if path else key
            if key not in left or key not in right:
                found.append(f"{where} only in {'the grade file' if key in right else SOURCE}")
            else:
                found += differences(left[key], right[key], where)
        return found
    if isinstance(left, list) and isinstance(right, list):
        if len(left) != len(right):
            return [f"{path} has {len(left)} entries in {SOURCE} and {len(right)} in the grade file"]
        found = []
        for index, (a, b) in enumerate(zip(left, right)):
            found += differences(a, b, f"{path}[{index}]")
        return found
    return [] if left == right else [f"{path}: {left!r} in {SOURCE}, {right!r} in the grade file"]


def check(grade_path):
    design = load(SOURCE)
    try:
        grade = load(grade_path)
    except (OSError, ValueError) as error:
        print(f"FAIL grade-design: cannot read {grade_path}: {error}")
        return 1
    problems = differences(without_clock(design), without_clock(grade))
    clock = [c for c in grade.get("clocks", []) if c.get("port") == CLOCK]
    if len(clock) != 1 or clock[0].get("period_ns") != PERIOD_NS or clock[0].get("target_ns") != PERIOD_NS:
        problems.append(f"{CLOCK} is not at {PERIOD_NS} ns (period and target) in the grade file")
    if grade.get(NOTE_KEY) != NOTE:
        problems.append(f"the grade file does not say that it is generated ({NOTE_KEY})")
    if not problems:
        with open(grade_path) as handle:
            if handle.read() != text_of(grade_of(design)):
                problems.append("the grade file's text is not what the script writes")
    for problem in problems:
        print(f"FAIL grade-design: {problem}")
    if problems:
        return 1
    print(f"PASS grade-design: {grade_path} is {SOURCE} with {CLOCK} at {PERIOD_NS} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--grade", default=GRADE)
    options = parser.parse_args()
    if options.check:
        return check(options.grade)
    with open(options.grade, "w") as handle:
        handle.write(text_of(grade_of(load(SOURCE))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
