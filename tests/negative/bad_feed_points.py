#!/usr/bin/env python3
# usage: bad_feed_points.py GOOD.def BAD.def NET X_UM SHIFT_UM
import re
import sys

good_path, bad_path, net, x_text, shift_text = sys.argv[1:]
strap = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( )(\d+)( -?\d+ \) \( )(\d+|\*)( -?\d+ \).*)$")

units = None
section = False
current = None
moved = 0
with open(good_path) as good, open(bad_path, "w") as bad:
    for line in good:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            x = round(float(x_text) * units)
            shift = round(float(shift_text) * units)
        elif words[:1] == ["SPECIALNETS"]:
            if units is None:
                sys.exit("bad_feed_points: no UNITS before SPECIALNETS in %s" % good_path)
            section = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = False
        elif section and words[:1] == ["-"]:
            current = words[1]

        # the vertical strap of the net at x, both ends moved across
        match = strap.match(line) if section and current == net else None
        if match and int(match.group(2)) == x and match.group(4) in ("*", str(x)):
            end = match.group(4) if match.group(4) == "*" else str(x + shift)
            line = "%s%d%s%s%s\n" % (match.group(1), x + shift, match.group(3), end, match.group(5))
            moved += 1
        bad.write(line)

if moved != 1:
    sys.exit("bad_feed_points: %d M7 straps of %s at x %s um in %s, expected exactly one" % (moved, net, x_text, good_path))
print("bad_feed_points: the M7 strap of %s at x %s um moved %s um across in %s" % (net, x_text, shift_text, bad_path))
