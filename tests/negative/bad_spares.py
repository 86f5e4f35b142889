#!/usr/bin/env python3
# usage: bad_spares.py GOOD.def BAD.def CLUSTER
import re
import sys

good_path, bad_path, cluster = sys.argv[1:]
if not re.fullmatch(r"spare_c\d{3,}", cluster):
    sys.exit("bad_spares: %s is not a cluster name such as spare_c042" % cluster)
patterns = {"COMPONENTS": re.compile(r"^\s*- %s_[a-z0-9]+\s" % cluster),
            "NETS": re.compile(r"^\s*- %s_(lo|hi)\s" % cluster)}


# lines of the DEF without the cluster's cells and tie nets, each statement up to the line
# that ends it, and the count taken out of each section
def kept_lines(stream, removed):
    section = None
    removing = False
    for line in stream:
        words = line.split()
        if removing:
            removing = not line.rstrip().endswith(";")
            continue
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:2] == ["END", section]:
            section = None
        elif section and patterns[section].match(line):
            removed[section] += 1
            removing = not line.rstrip().endswith(";")
            continue
        yield line


removed = {"COMPONENTS": 0, "NETS": 0}
with open(good_path) as good:
    for line in kept_lines(good, removed):
        pass
if removed["COMPONENTS"] == 0:
    sys.exit("bad_spares: no cell of %s in %s" % (cluster, good_path))

counted = {"COMPONENTS": 0, "NETS": 0}
with open(good_path) as good, open(bad_path, "w") as bad:
    for line in kept_lines(good, counted):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            line = "%s %d ;\n" % (words[0], int(words[1]) - removed[words[0]])
        bad.write(line)
print("bad_spares: %s taken out of %s, %d cells and %d tie nets"
      % (cluster, bad_path, removed["COMPONENTS"], removed["NETS"]))
