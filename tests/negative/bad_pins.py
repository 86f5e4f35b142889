#!/usr/bin/env python3
"""Write a copy of a pin DEF with s_axis_tdata[0] moved by one M4 track."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"(- s_axis_tdata\[0\] .*?\+ PLACED \( (-?\d+) )(-?\d+)( \) N ;)"
match = re.search(pattern, text, re.S)
if not match:
    sys.exit(f"bad_pins: {source} has no placed s_axis_tdata[0]")
moved = match.group(1) + str(int(match.group(3)) + 48) + match.group(4)
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"bad_pins: s_axis_tdata[0] moved from y {match.group(3)} by 48 in {target}")
