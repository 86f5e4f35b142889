#!/usr/bin/env python3
"""Fails when a layout stage's figures show negative setup or hold slack.

The figures of the first prefix that has any are judged, so the final stage's own timing
is read when the ECO ran, and the timing it started from when it had nothing to do.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="stage figure file (name value per line)")
parser.add_argument("prefixes", nargs="+", help="stage prefixes in order of preference")
arguments = parser.parse_args()

try:
    lines = open(arguments.figures).read().splitlines()
except OSError as error:
    sys.exit("cannot read %s: %s" % (arguments.figures, error))

figures = {}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and re.search(r"_(setup|hold)_(wns|tns)_(slow|fast)_ns$", fields[0]):
        figures[fields[0]] = float(fields[1])

for prefix in arguments.prefixes:
    chosen = {name: value for name, value in figures.items() if name.startswith(prefix + "_")}
    if chosen:
        break
else:
    sys.exit("no setup or hold figure of %s in %s" % (" or ".join(arguments.prefixes), arguments.figures))

negative = sorted(name for name, value in chosen.items() if value < 0.0)
for name in negative:
    print("negative slack: %s %.3f ns" % (name, chosen[name]))
print("%s: %d slack figures read, %d negative" % (prefix, len(chosen), len(negative)))
sys.exit(1 if negative else 0)
