#!/usr/bin/env python3
"""Fails when a layout stage's figures show negative setup or hold slack.

The figures of the first prefix that has any are judged, so the final stage's own timing
is read when the ECO ran, and the timing it started from when it had nothing to do.
"""
import argparse
import math
import re
import sys

CHECKS = ("setup", "hold")
MEASURES = ("wns", "tns")
CORNERS = ("slow", "fast")

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="stage figure file (name value per line)")
parser.add_argument("prefixes", nargs="+", help="stage prefixes in order of preference")
arguments = parser.parse_args()

try:
    lines = open(arguments.figures).read().splitlines()
except OSError as error:
    sys.exit("FAIL cannot read %s: %s" % (arguments.figures, error))

# every line is a name and a value; a slack figure must be a number
figures = {}
faults = []
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 2:
        faults.append("line %d not read: %s" % (number, line.strip()))
        continue
    name, value = fields
    if re.search(r"_(setup|hold)_(wns|tns|worst)_[a-z]+_ns$", name):
        try:
            figures[name] = float(value)
        except ValueError:
            faults.append("line %d: %s is not a number" % (number, line.strip()))
            continue
        if math.isnan(figures[name]):
            faults.append("line %d: %s is not a number" % (number, line.strip()))
for fault in faults:
    print("FAIL %s: %s" % (arguments.figures, fault))
if faults:
    sys.exit(1)

for prefix in arguments.prefixes:
    wanted = ["%s_%s_%s_%s_ns" % (prefix, check, measure, corner)
              for check in CHECKS for measure in MEASURES for corner in CORNERS]
    if any(name in figures for name in wanted):
        break
else:
    sys.exit("FAIL no setup or hold figure of %s in %s" % (" or ".join(arguments.prefixes), arguments.figures))

missing = [name for name in wanted if name not in figures]
for name in missing:
    print("FAIL missing figure: %s" % name)
negative = [name for name in wanted if figures.get(name, 0.0) < 0.0]
for name in negative:
    print("negative slack: %s %.3f ns" % (name, figures[name]))
print("%s: %d of %d slack figures read, %d negative" % (prefix, len(wanted) - len(missing), len(wanted), len(negative)))
sys.exit(1 if negative or missing else 0)
