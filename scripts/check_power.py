#!/usr/bin/env python3
import json
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIMITS = os.path.normpath(os.path.join(HERE, "..", "flow", "power_limits.txt"))


def fail(message):
    print(f"check_power: FAIL {message}")
    sys.exit(1)


def read_limits(path):
    limits = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the limits {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            grade, limit, reference = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not 'grade limit_mw reference_mw': {line}")
        if len(fields) != 3 or grade in limits or not (0.0 < limit < reference):
            fail(f"{path} line {number} is not a new grade with 0 < limit_mw < reference_mw: {line}")
        limits[grade] = (limit, reference)
    if not limits:
        fail(f"no limits in {path}")
    return limits


def figure(figures, name):
    if name not in figures:
        fail(f"the report has no figure {name}")
    value = figures[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"figure {name} is not a power in mW: {value!r}")
    return float(value)


# ARGUMENTS
if len(sys.argv) not in (2, 3):
    print("usage: check_power.py REPORT [GRADE]  (GRADE may also come from the environment)")
    fail("usage")
report_path = sys.argv[1]
grade = sys.argv[2] if len(sys.argv) == 3 else os.environ.get("GRADE", "")
limits = read_limits(LIMITS)
if grade not in limits:
    fail(f"unknown grade '{grade}', the limits hold {', '.join(sorted(limits))}")
limit, reference = limits[grade]

# REPORT
try:
    report = json.load(open(report_path))
except OSError as error:
    fail(f"cannot read the report {report_path}: {error.strerror}")
except ValueError as error:
    fail(f"the report {report_path} is not JSON: {error}")
if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
    fail(f"the report {report_path} has no figures")
name = report.get("name", "")
if not isinstance(name, str) or not name.endswith(f"-{grade}"):
    fail(f"the report is of {name!r}, not of grade {grade}")
figures = report["figures"]
power = figure(figures, "power_mw")
macro_power = figure(figures, "macro_power_mw")
if macro_power > power:
    fail(f"macro_power_mw {macro_power:.4f} is above power_mw {power:.4f}")

# VERDICT
cell_power = power - macro_power
margin = limit - cell_power
print(f"report: {report_path} ({name})")
print(f"power_mw: {power:.4f}")
print(f"macro_power_mw: {macro_power:.4f}")
print(f"standard-cell power_mw: {cell_power:.4f}")
print(f"limit_mw: {limit:.4f} ({100.0 * limit / reference:.1f}% of {reference:.4f})")
print(f"margin_mw: {margin:.4f}")
if cell_power > limit:
    fail(f"grade {grade}: standard-cell power {cell_power:.4f} mW is {-margin:.4f} mW over the limit of {limit:.4f} mW")
print(f"check_power: PASS grade {grade}: standard-cell power {cell_power:.4f} mW, {margin:.4f} mW under the limit")
