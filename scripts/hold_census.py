#!/usr/bin/env python3
import argparse
import re
import sys

FIELD_COUNTS = {
    "stage": (4,),
    "worst_hold_fast_ps": (3,),
    "master": (4,),
    "cell": (6, 14),
    "chain": (5, 7),
    "path": (4,),
    "launch": (5,),
    "tree": (4,),
    "sinks": (4,),
    "inst": (6,),
    "end": (1,),
    "other_clock_loads": tuple(range(2, 12)),
}
CLASSES = ["scan input", "data input", "SRAM input", "port"]
CAUSES = ["clock arrivals", "launch threshold", "short path"]
LENGTH_BINS = [("1", 1, 1), ("2", 2, 2), ("3-4", 3, 4), ("5-8", 5, 8), ("9-16", 9, 16), (">16", 17, None)]
TREE_LEVELS = [("trunk", "root and trunk buffers"), ("leaf", "leaf buffers"), ("gate", "clock gates")]
THRESHOLDS = ["R", "L", "SL"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

HOLD_NAME = re.compile(r"^hold\d+$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_REGISTER = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
INDEX = re.compile(r"\[\d+\]")

NUMBER = r"(-?\d+\.\d+)"
POINT = re.compile(r"^\s*%s\s+%s\s+([\^v])\s+(\S+)\s+\((\S+)\)$" % (NUMBER, NUMBER))
REFERENCE = re.compile(r"^\s*%s\s+([\^v])\s+(\S+)\s+\((\S+)\)$" % NUMBER)
CLOCK_EDGE = re.compile(r"^\s*%s\s+%s\s+clock (\S+) \((rise|fall) edge\)$" % (NUMBER, NUMBER))
CLOCK_NETWORK = re.compile(r"^\s*%s\s+%s\s+clock network delay \((propagated|ideal)\)$" % (NUMBER, NUMBER))
LABELLED = re.compile(r"^\s*%s\s+%s\s+([\^v] )?(input external delay|output external delay|clock uncertainty|"
                      r"clock reconvergence pessimism|library hold time)$" % (NUMBER, NUMBER))
TOTAL = re.compile(r"^\s*%s\s+data (arrival|required) time$" % NUMBER)
SLACK = re.compile(r"^\s*%s\s+slack \((MET|VIOLATED)\)$" % NUMBER)
DESCRIBED = r"\((input port|output port|(rising|falling) edge-triggered flip-flop) clocked by \S+\)"
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)( %s)?$" % DESCRIBED)
DESCRIPTION = re.compile(r"^\s+%s$" % DESCRIBED)
PLAIN = re.compile(r"^(Path Group: \S+|Path Type: min|Corner: fast|\s*Delay\s+Time\s+Description|-+)$")


class Unreadable(Exception):
    pass


def stop(text):
    print("FAIL  " + text)
    print("census: failed")
    sys.exit(1)


def listed(items, count=4):
    items = sorted(items)
    more = " and %d more" % (len(items) - count) if len(items) > count else ""
    return ", ".join(items[:count]) + more


def read_records(path):
    data = {"masters": {}, "cells": {}, "chains": {}, "paths": {}, "launches": {}, "tree": {}, "sinks": {},
            "instances": {}, "stage": None, "worst": None, "other_clock_loads": []}
    ended = False
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                tag = fields[0]
                if tag not in FIELD_COUNTS or len(fields) not in FIELD_COUNTS[tag]:
                    raise Unreadable("line %d: %s" % (number, line.strip()[:100]))
                if tag == "stage":
                    data["stage"] = {"name": fields[1], "parasitics": fields[2], "database": fields[3]}
                elif tag == "worst_hold_fast_ps":
                    data["worst"] = float(fields[1])
                    data["margin"] = float(fields[2])
                elif tag == "master":
                    data["masters"][fields[1]] = {"area": float(fields[2]), "type": fields[3]}
                elif tag == "cell":
                    read_cell(data, fields)
                elif tag == "chain":
                    data["chains"][int(fields[1])] = {
                        "length": int(fields[2]), "lasts": fields[3].split(","),
                        "slack": None if fields[4] == "none" else float(fields[4]),
                        "start": fields[5] if len(fields) == 7 else None,
                        "end": fields[6] if len(fields) == 7 else None}
                elif tag == "path":
                    data["paths"].setdefault((int(fields[1]), fields[2]), []).append(fields[3])
                elif tag == "launch":
                    data["launches"][int(fields[1])] = {"instance": fields[2], "master": fields[3], "twin": fields[4]}
                elif tag == "tree":
                    data["tree"][fields[1]] = {"level": fields[2], "master": fields[3]}
                elif tag == "sinks":
                    data["sinks"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif tag == "inst":
                    data["instances"][fields[1]] = {"master": fields[2], "internal": float(fields[3]),
                                                    "switching": float(fields[4]), "leakage": float(fields[5])}
                elif tag == "other_clock_loads":
                    data["other_clock_loads"] = fields[1:]
                elif tag == "end":
                    ended = True
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    except (Unreadable, ValueError) as error:
        stop("%s not read: %s" % (path, error))
    if not ended:
        stop("%s stops before its end line" % path)
    if data["stage"] is None or data["worst"] is None:
        stop("%s has no stage line" % path)
    return data


def read_cell(data, fields):
    cell = {"name": fields[1], "master": fields[2], "chain": int(fields[3]),
            "next": [name for name in fields[4].split(",") if name], "slack": None}
    if len(fields) == 14:
        cell.update({"slack": float(fields[5]), "start": fields[6], "start_kind": fields[7],
                     "end": fields[10], "end_kind": fields[11], "end_master": fields[12], "end_pin": fields[13]})
    elif fields[5] != "none":
        raise Unreadable("cell %s: %s" % (fields[1], " ".join(fields[5:])))
    data["cells"][fields[1]] = cell


def read_power(path):
    table = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != POWER_COLUMNS:
                stop("%s: columns %s, expected %s" % (path, " ".join(header), " ".join(POWER_COLUMNS)))
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(POWER_COLUMNS):
                    stop("%s line %d: %d columns" % (path, number, len(fields)))
                table[fields[0]] = {"master": fields[1], "internal": float(fields[2]),
                                    "switching": float(fields[3]), "leakage": float(fields[4])}
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    except ValueError as error:
        stop("%s not read: %s" % (path, error))
    return table


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def unit_of(end, end_kind):
    if end_kind == "port":
        return "ports"
    parts = [INDEX.sub("", part) for part in instance_of(end).split(".")]
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


# end pin class of a path; a port at either end makes it a port path
def class_of(start_kind, end_kind, end_master, end_pin):
    if start_kind == "port" or end_kind == "port":
        return "port"
    if MACRO.match(end_master):
        return "SRAM input"
    if SCAN_REGISTER.match(end_master) and end_pin == "SI":
        return "scan input"
    if REGISTER.match(end_master) and end_pin in ("D", "SE"):
        return "data input"
    if CLOCK_GATE.match(end_master) and end_pin in ("ENA", "SE"):
        return "data input"
    return None


def parse_path(lines):
    path = {"start": None, "end": None, "points": [], "launch_clock": None, "capture_clock": None,
            "crpr": 0.0, "slack": None}
    section = "header"
    for line in lines:
        if section == "header":
            header = HEADER.match(line)
            if header:
                path["start" if header.group(1) == "Startpoint" else "end"] = header.group(2)
                continue
            if DESCRIPTION.match(line) or PLAIN.match(line):
                if line.strip().startswith("Delay"):
                    section = "arrival"
                continue
            raise Unreadable(line)
        if PLAIN.match(line):
            continue
        point = POINT.match(line)
        clock_network = CLOCK_NETWORK.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        labelled = LABELLED.match(line)
        if section == "arrival":
            if point:
                path["points"].append({"delay": float(point.group(1)), "time": float(point.group(2)),
                                       "edge": point.group(3), "pin": point.group(4), "cell": point.group(5)})
            elif clock_network:
                path["launch_clock"] = float(clock_network.group(2))
            elif total and total.group(2) == "arrival":
                section = "required"
            elif not (CLOCK_EDGE.match(line) or labelled):
                raise Unreadable(line)
        elif section == "required":
            if clock_network:
                path["capture_clock"] = float(clock_network.group(2))
            elif labelled and labelled.group(4) == "clock reconvergence pessimism":
                path["crpr"] = -float(labelled.group(1))
            elif total and total.group(2) == "required":
                section = "summary"
            elif not (CLOCK_EDGE.match(line) or labelled or REFERENCE.match(line) or point):
                raise Unreadable(line)
        elif section == "summary":
            if slack:
                path["slack"] = float(slack.group(1))
                section = "done"
            elif not total:
                raise Unreadable(line)
        else:
            raise Unreadable(line)
    if section != "done" or not path["points"]:
        raise Unreadable("report ends before its slack")
    if path["launch_clock"] is None or path["capture_clock"] is None:
        raise Unreadable("no clock network delay line")
    return path


def clock_to_q(path, launch):
    points = path["points"]
    if len(points) < 2 or instance_of(points[0]["pin"]) != launch or instance_of(points[1]["pin"]) != launch:
        raise Unreadable("no clock-to-Q arc of %s" % launch)
    return points[1]["time"] - points[0]["time"], points[0]["cell"]


def chain_causes(data, failures):
    members = {}
    for cell in data["cells"].values():
        members.setdefault(cell["chain"], set()).add(cell["name"])
    causes = {}
    for chain_id, chain in sorted(data["chains"].items()):
        if chain["slack"] is None:
            failures.append("chain %d (%s) has no hold path through its last cells"
                            % (chain_id, listed(chain["lasts"], 2)))
            continue
        try:
            path = parse_path(data["paths"].get((chain_id, "worst"), []))
            if abs(path["slack"] - chain["slack"]) > 0.002 or path["points"][-1]["pin"] != chain["end"]:
                raise Unreadable("report of slack %.3f to %s, path of slack %.3f to %s"
                                 % (path["slack"], path["points"][-1]["pin"], chain["slack"], chain["end"]))
            on_chain = [index for index, point in enumerate(path["points"])
                        if instance_of(point["pin"]) in members[chain_id]]
            if not on_chain or on_chain[0] == 0:
                raise Unreadable("no cell of the chain on its path")
            chain_delay = path["points"][on_chain[-1]]["time"] - path["points"][on_chain[0] - 1]["time"]
            deficit = chain_delay - path["slack"]
            arrivals = max(0.0, path["capture_clock"] - path["launch_clock"] - path["crpr"])
            threshold = 0.0
            if chain_id in data["launches"]:
                launch = data["launches"][chain_id]
                before, master = clock_to_q(path, launch["instance"])
                twin_path = parse_path(data["paths"].get((chain_id, "twin"), []))
                after, twin = clock_to_q(twin_path, launch["instance"])
                if master != launch["master"] or twin != launch["twin"]:
                    raise Unreadable("launch %s reported as %s and %s, not %s and %s"
                                     % (launch["instance"], master, twin, launch["master"], launch["twin"]))
                threshold = max(0.0, after - before)
        except Unreadable as error:
            failures.append("chain %d: path report not read: %s" % (chain_id, str(error).strip()[:120]))
            continue
        short = max(0.0, deficit - arrivals - threshold)
        parts = [arrivals, threshold, short]
        cause = CAUSES[parts.index(max(parts))] if deficit > 0 else "none"
        first, last = path["points"][0], path["points"][-1]
        kind = class_of("port" if first["cell"] == "in" else "pin", "port" if last["cell"] == "out" else "pin",
                        last["cell"], last["pin"].rsplit("/", 1)[-1])
        if kind is None:
            failures.append("chain %d ends at %s (%s), of no known kind" % (chain_id, last["pin"], last["cell"]))
        causes[chain_id] = {"cause": cause, "parts": parts, "deficit": deficit, "chain_delay": chain_delay,
                            "class": kind}
    return causes


def table(title, columns, rows, note=None):
    widths = [max(len(str(column)), *(len(str(row[index])) for row in rows)) if rows else len(str(column))
              for index, column in enumerate(columns)]
    lines = [title, ""]
    lines.append("  ".join(str(column).ljust(widths[0]) if index == 0 else str(column).rjust(widths[index])
                           for index, column in enumerate(columns)))
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                               for index, value in enumerate(row)))
    if note:
        lines.append("")
        lines.append(note)
    lines.append("")
    return "\n".join(lines)


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def milliwatts(watts):
    return "%.3f" % (watts * 1000.0)


def main():
    parser = argparse.ArgumentParser(prog="hold_census.py")
    parser.add_argument("records", metavar="CENSUS.records")
    parser.add_argument("--report", required=True, metavar="CENSUS.txt")
    parser.add_argument("--cells", required=True, metavar="CENSUS.tsv")
    parser.add_argument("--power", metavar="INSTANCES.tsv", help="sign-off power by instance")
    parser.add_argument("--limit", type=int, help="most hold cells allowed")
    options = parser.parse_args()

    data = read_records(options.records)
    power = read_power(options.power) if options.power else None
    masters = data["masters"]
    cells = data["cells"]
    failures = []
    if not cells:
        stop("no hold cell in %s, a stage before hold repair or one whose repair names its cells otherwise"
             % data["stage"]["database"])

    # class and unit of each cell
    for cell in cells.values():
        cell["area"] = masters[cell["master"]]["area"]
        cell["class"] = None
        cell["unit"] = None
        if cell["slack"] is None:
            failures.append("%s has no hold path through its output" % cell["name"])
            continue
        cell["class"] = class_of(cell["start_kind"], cell["end_kind"], cell["end_master"], cell["end_pin"])
        cell["unit"] = unit_of(cell["end"], cell["end_kind"])
        if cell["class"] is None:
            failures.append("%s ends at %s (%s %s), of no known kind"
                            % (cell["name"], cell["end"], cell["end_master"], cell["end_pin"]))

    causes = chain_causes(data, failures)
    # The delay cells are barred from every step but hold repair, so one under another name is a
    # buffer that hold repair resized, such as a port buffer, and counts as a hold cell.
    for cell in cells.values():
        cell["cause"] = causes[cell["chain"]]["cause"] if cell["chain"] in causes else None

    total = len(cells)
    total_area = sum(cell["area"] for cell in cells.values())
    stage = data["stage"]
    report = []
    report.append("Hold-repair census of %s (%s)\n" % (stage["name"], stage["database"]))
    report.append("Paths are the worst hold paths at the fast corner (FF), with parasitics from %s. "
                  "Worst hold slack at FF: %.3f ps.\n" % (stage["parasitics"], data["worst"]))

    # 1 total
    named = sum(1 for cell in cells.values() if HOLD_NAME.match(cell["name"]))
    report.append(table("1. Hold cells", ["", "cells", "area um2", "chains"],
                        [["total", total, "%.2f" % total_area, len(data["chains"])],
                         ["named hold*", named, "%.2f" % sum(cell["area"] for cell in cells.values()
                                                            if HOLD_NAME.match(cell["name"])), ""],
                         ["delay cells resized by hold repair", total - named, "", ""]]))

    # 2 class and 3 unit
    def grouped(key, order=None):
        groups = {}
        for cell in cells.values():
            groups.setdefault(cell[key] or "unclassed", []).append(cell)
        names = order + [name for name in sorted(groups) if name not in order] if order else \
            sorted(groups, key=lambda name: (-len(groups[name]), name))
        return [[name, len(groups.get(name, [])), "%.2f" % sum(cell["area"] for cell in groups.get(name, [])),
                 share(len(groups.get(name, [])), total)] for name in names]

    report.append(table("2. By end pin class", ["class", "cells", "area um2", "share"], grouped("class", CLASSES),
                        "A path that starts at an input port or ends at an output port is a port path."))
    report.append(table("3. By unit of the endpoint", ["unit", "cells", "area um2", "share"], grouped("unit"),
                        "Port endpoints are under ports; a port path into a register is under that register's unit."))

    # 4 series length
    rows = []
    for label, low, high in LENGTH_BINS:
        lengths = [chain["length"] for chain in data["chains"].values()
                   if chain["length"] >= low and (high is None or chain["length"] <= high)]
        rows.append([label, len(lengths), sum(lengths)])
    longest = max(chain["length"] for chain in data["chains"].values())
    report.append(table("4. By series length", ["cells in series", "chains", "cells"], rows,
                        "A chain is a group of hold cells joined output to input; the longest has %d." % longest))

    # 5 master
    report.append(table("5. By cell master", ["master", "cells", "area um2", "share"], grouped("master")))

    # 6 cause
    rows = []
    for cause in CAUSES + ["none"]:
        chosen = [cell for cell in cells.values() if cell["cause"] == cause]
        chain_count = len({cell["chain"] for cell in chosen})
        if chosen or cause in CAUSES:
            rows.append([cause, chain_count, len(chosen), share(len(chosen), total)])
    unneeded = [entry["deficit"] for entry in causes.values() if entry["cause"] == "none"]
    within = sum(1 for deficit in unneeded if deficit > -data["margin"])
    report.append(table("6. By cause", ["cause", "chains", "cells", "share of cells"], rows,
                        "From the worst hold path through the last cells of each chain: A = capture minus launch "
                        "clock arrival less\nthe pessimism removed, B = clock-to-Q of the launch register's RVT twin "
                        "less its own, C = the rest of the\ndeficit, which is the chain's delay on the path less its "
                        "slack. The largest of A, B and C is the cause.\nA chain without a deficit, whose path would "
                        "meet hold at FF without it, has none; %d of these %d\nchains would still fall short of the "
                        "repair's %.0f ps hold margin." % (within, len(unneeded), data["margin"])))
    rows = []
    for name in CLASSES:
        chosen = [entry for entry in causes.values() if entry["class"] == name]
        if not chosen:
            rows.append([name, 0, "-", "-", "-", "-"])
            continue
        means = [sum(entry["parts"][index] for entry in chosen) / len(chosen) for index in range(3)]
        deficit = sum(entry["deficit"] for entry in chosen) / len(chosen)
        rows.append([name, len(chosen)] + ["%.1f" % value for value in means] + ["%.1f" % deficit])
    report.append(table("6a. Mean contributions by class, ps",
                        ["class", "chains", "A clock", "B threshold", "C short", "deficit"], rows))

    # 7 clock tree and 8 thresholds
    instances = data["instances"]
    missing = [name for name in data["tree"] if name not in instances]
    if missing:
        failures.append("tree cells without an estimate: %s" % listed(missing))
    if power is not None:
        absent = [name for name in instances if name not in power]
        differ = [name for name in instances if name in power and power[name]["master"] != instances[name]["master"]]
        if absent or differ:
            stop("the power table is not of this layout: %d of its cells missing (%s), %d of other masters (%s)"
                 % (len(absent), listed(absent, 2), len(differ), listed(differ, 2)))
    sources = [("estimate", instances)] if power is None else [("sign-off", power), ("estimate", instances)]
    heading = "power mW, %s" % ("tool estimate at TT with default activity" if power is None else
                                "sign-off table at TT with the workload's activity, and tool estimate")
    rows = []
    wire = {source: 0.0 for source, _ in sources}
    for level, label in TREE_LEVELS:
        names = [name for name, entry in data["tree"].items() if entry["level"] == level]
        row = [label, len(names), "%.2f" % sum(masters[data["tree"][name]["master"]]["area"] for name in names)]
        values = []
        for source, values_of in sources:
            values.append(sum(values_of[name]["internal"] + values_of[name]["leakage"] for name in names
                              if name in values_of))
            wire[source] += sum(values_of[name]["switching"] for name in names if name in values_of)
        rows.append(row + [milliwatts(value) for value in values] + ([ratio(values)] if power else []))
    wire_values = [wire[source] for source, _ in sources]
    rows.append(["wire (switching)", len(data["tree"]), ""] + [milliwatts(value) for value in wire_values] +
                ([ratio(wire_values)] if power else []))
    columns = ["level", "count", "area um2"] + ["%s mW" % source for source, _ in sources] + \
        (["estimate / sign-off"] if power else [])
    registers, gated = data["sinks"].get("register", (0, 0))
    macros, macros_gated = data["sinks"].get("macro", (0, 0))
    report.append(table("7. Clock tree by level (%s)" % heading, columns, rows,
                        "Cells count internal and leakage power; the wire row is the switching power of the nets that "
                        "the tree's cells drive.\nRegister clock pins behind a clock gate: %d of %d (%s); SRAM clock "
                        "pins: %d of %d."
                        % (gated, registers, share(gated, registers), macros_gated, macros)))

    logic = {name: entry for name, entry in instances.items() if masters[entry["master"]]["type"] != "BLOCK"}
    by_threshold = {}
    for name, entry in logic.items():
        match = THRESHOLD.search(entry["master"])
        if not match:
            failures.append("%s is a %s of no known threshold" % (name, entry["master"]))
            continue
        by_threshold.setdefault(match.group(1), []).append(name)
    totals = {source: sum(values_of[name]["leakage"] for name in logic) for source, values_of in sources}
    rows = []
    for vt in THRESHOLDS:
        names = by_threshold.get(vt, [])
        row = [vt, len(names), share(len(names), len(logic)),
               "%.2f" % sum(masters[logic[name]["master"]]["area"] for name in names)]
        for source, values_of in sources:
            leakage = sum(values_of[name]["leakage"] for name in names)
            row += [milliwatts(leakage), share(leakage, totals[source])]
        rows.append(row)
    columns = ["threshold", "cells", "of cells", "area um2"]
    for source, _ in sources:
        columns += ["%s leakage mW" % source, "share"]
    report.append(table("8. Leakage by threshold (%s)" % ("tool estimate at TT" if power is None else
                                                          "sign-off table at TT, and tool estimate"),
                        columns, rows, "Standard cells only; SRAM macros, fill and tap cells are left out."))

    # per-cell table
    try:
        with open(options.cells, "w") as stream:
            stream.write("cell\tmaster\tarea_um2\tchain\tchain_length\tclass\tunit\tslack_ps\tstartpoint\tendpoint\t"
                         "chain_delay_ps\tdeficit_ps\tcause\tclock_arrivals_ps\tlaunch_threshold_ps\tshort_path_ps\n")
            for name in sorted(cells, key=lambda name: (len(name), name)):
                cell = cells[name]
                cause = causes.get(cell["chain"])
                parts = ["%.3f" % value for value in [cause["chain_delay"], cause["deficit"]]] if cause else ["", ""]
                parts += [cell["cause"] or ""]
                parts += ["%.3f" % value for value in cause["parts"]] if cause else ["", "", ""]
                stream.write("\t".join([name, cell["master"], "%.5f" % cell["area"], str(cell["chain"]),
                                        str(data["chains"][cell["chain"]]["length"]), cell["class"] or "",
                                        cell["unit"] or "", "" if cell["slack"] is None else "%.3f" % cell["slack"],
                                        cell.get("start", ""), cell.get("end", "")] + parts) + "\n")
        verdict = "census: %d hold cells (limit %s)" % (total, "none" if options.limit is None else options.limit)
        if options.limit is not None and total > options.limit:
            failures.append("%d hold cells, more than the limit of %d" % (total, options.limit))
        report.append(verdict + (": pass" if not failures else ": failed") + "\n")
        with open(options.report, "w") as stream:
            stream.write("\n".join(report))
    except OSError as error:
        stop("cannot write the census: %s" % error)

    print("census: %d hold cells, %.2f um2, %d chains; report %s" % (total, total_area, len(data["chains"]),
                                                                     options.report))
    if failures:
        for failure in failures[:10]:
            print("FAIL  " + failure)
        if len(failures) > 10:
            print("FAIL  and %d more" % (len(failures) - 10))
        print(verdict + ": failed")
        sys.exit(1)
    print(verdict + ": pass")


def ratio(values):
    return "%.2f" % (values[1] / values[0]) if values[0] else "-"


main()
