#!/usr/bin/env python3
"""Change of slack per endpoint between each stage's parasitics and sign-off's."""

import argparse
import csv
import math
import sys

CHECKS = {"hold": "FF", "setup": "SS"}
VIEWS = ("placement", "groute", "own", "signoff")
STAGES = {"placement": "4_cts", "groute": "5_groute", "own": "6_final"}
PERCENTILES = (50, 90, 99, 99.9)


def percentile(values, share):
    position = share / 100 * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def statistics(changes, thresholds):
    values = sorted(changes)
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / (count - 1)) if count > 1 else 0.0
    row = [count, mean, deviation, values[0]]
    row += [percentile(values, share) for share in PERCENTILES]
    row.append(values[-1])
    row += [sum(1 for value in values if value > threshold) for threshold in thresholds]
    return row


def aligned(table, left):
    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    return ["  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in table]


def read_views(directory):
    views = {}
    missing = {}
    for view in VIEWS:
        path = f"{directory}/{view}.view"
        try:
            stream = open(path, newline="")
        except OSError as error:
            sys.exit(f"drift: no view {view}: {error}")
        with stream:
            for fields in csv.reader(stream, delimiter="\t"):
                if len(fields) != 6 or fields[0] != view:
                    sys.exit(f"drift: unreadable line in {path}: {fields}")
                check, corner, count, worst, source = fields[1:]
                if count == "-":
                    missing[view] = source
                    continue
                views.setdefault(view, {})[check] = (corner, int(count), float(worst), source)
        if view not in missing and sorted(views.get(view, {})) != sorted(CHECKS):
            sys.exit(f"drift: {path} lacks a check")
    if "signoff" in missing:
        sys.exit(f"drift: no sign-off view: {missing['signoff']}")
    return views, missing


def read_slacks(directory, views):
    slacks = {check: {} for check in CHECKS}
    for view in views:
        path = f"{directory}/{view}.tsv"
        counts = {check: 0 for check in CHECKS}
        with open(path, newline="") as stream:
            for fields in csv.reader(stream, delimiter="\t"):
                if len(fields) != 3 or fields[0] not in CHECKS:
                    sys.exit(f"drift: unreadable line in {path}: {fields}")
                check, endpoint, slack = fields
                slacks[check].setdefault(endpoint, {})[view] = float(slack)
                counts[check] += 1
        for check, count in counts.items():
            if count != views[view][check][1]:
                sys.exit(f"drift: {path} has {count} {check} endpoints, its view list {views[view][check][1]}")
    rows = {}
    for check, endpoints in slacks.items():
        absent = {view: sum(1 for values in endpoints.values() if view not in values) for view in views}
        if any(absent.values()):
            listing = ", ".join(f"{count} in the view {view}" for view, count in absent.items() if count)
            sys.exit(f"drift: {check} endpoints are missing from some views: {listing}")
        rows[check] = sorted(endpoints.items())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="folder with the slacks and the view list of each view")
    parser.add_argument("--limit", type=float, default=50.0, help="sign-off slack in ps below which repair acts")
    parser.add_argument("--thresholds", type=float, nargs="+", default=[2.0, 5.0, 8.0], help="changes in ps to count")
    parser.add_argument("--bands", type=float, nargs="+", default=[10.0, 15.0, 20.0, 30.0],
                        help="edges in ps of the bands of the view's own slack, below the limit")
    parser.add_argument("--hold-floor", type=float, default=7.0, help="sign-off hold floor at FF in ps")
    parser.add_argument("--setup-floor", type=float, default=15.0, help="sign-off setup floor at SS in ps")
    arguments = parser.parse_args()

    views, missing = read_views(arguments.directory)
    rows = read_slacks(arguments.directory, views)
    columns = [view for view in VIEWS if view in views]
    stages = [view for view in columns if view != "signoff"]
    floors = {"hold": arguments.hold_floor, "setup": arguments.setup_floor}

    # the worst endpoint of each view must be the timer's own worst slack
    for check, endpoints in rows.items():
        for view in columns:
            worst = min(slacks[view] for endpoint, slacks in endpoints if view in slacks)
            reported = views[view][check][2]
            if abs(worst - reported) > 0.01:
                sys.exit(f"drift: {check} in the view {view}: worst endpoint {worst:.3f} ps, timer's worst {reported:.3f} ps")

    with open(f"{arguments.directory}/drift.tsv", "w") as stream:
        stream.write("\t".join(["check", "endpoint", "signoff_ps"] + [f"{view}_change_ps" for view in stages]) + "\n")
        for check, endpoints in rows.items():
            for endpoint, slacks in endpoints:
                changes = [f"{slacks[view] - slacks['signoff']:.3f}" for view in stages]
                stream.write("\t".join([check, endpoint, f"{slacks['signoff']:.3f}"] + changes) + "\n")

    heading = ["view", "stage", "endpoints", "mean", "sd", "min"]
    heading += [f"p{share:g}" for share in PERCENTILES]
    heading += ["max"] + [f">{threshold:g}" for threshold in arguments.thresholds]
    lines = []
    for view in VIEWS:
        if view in missing:
            lines.append(f"view {view}: left out, {missing[view]}")
        else:
            lines.append(f"view {view}: {views[view]['hold'][3]}")
    lines.append("")
    lines.append("change = slack in the view - slack in sign-off's parasitics, per endpoint, in ps")
    for check, process in CHECKS.items():
        endpoints = rows[check]
        for title, chosen in (
            (f"sign-off slack below {arguments.limit:g} ps", [e for e in endpoints if e[1]["signoff"] < arguments.limit]),
            ("all endpoints", endpoints),
        ):
            lines.append("")
            lines.append(f"{check} at {process}, {title}")
            if not chosen:
                sys.exit(f"drift: no {check} endpoint with {title}")
            table = [heading]
            for view in stages:
                numbers = statistics([slacks[view] - slacks["signoff"] for endpoint, slacks in chosen], arguments.thresholds)
                cells = [view, STAGES.get(view, "-"), str(numbers[0])]
                cells += [f"{value:.2f}" for value in numbers[1:9]]
                cells += [str(value) for value in numbers[9:]]
                table.append(cells)
            lines += aligned(table, 2)

    lines.append("")
    lines.append("change by the slack that the view itself gives, which is where its repair leaves an endpoint")
    edges = [-math.inf] + arguments.bands + [arguments.limit]
    for check, process in CHECKS.items():
        lines.append("")
        lines.append(f"{check} at {process}")
        table = [["view", "view slack", "endpoints", "mean", "p99", "p99.9", "max"]]
        for view in stages:
            for low, high in zip(edges, edges[1:]):
                changes = [slacks[view] - slacks["signoff"] for endpoint, slacks in rows[check] if low <= slacks[view] < high]
                band = f"below {high:g}" if low == -math.inf else f"{low:g} to {high:g}"
                if not changes:
                    table.append([view, band, "0", "-", "-", "-", "-"])
                    continue
                numbers = statistics(changes, [])
                table.append([view, band, str(numbers[0])] + [f"{value:.2f}" for value in (numbers[1], numbers[6], numbers[7], numbers[8])])
        lines += aligned(table, 2)

    lines.append("")
    lines.append("worst slack by view, and the offset sign-off worst - view worst, in ps")
    table = [["check", "view", "stage", "worst", "offset", "floor+p99.9", "floor+max"]]
    for check, process in CHECKS.items():
        signoff_worst = views["signoff"][check][2]
        chosen = [slacks for endpoint, slacks in rows[check] if slacks["signoff"] < arguments.limit]
        for view in columns:
            worst = views[view][check][2]
            cells = [f"{check} {process}", view, STAGES.get(view, "signoff"), f"{worst:.2f}", f"{signoff_worst - worst:.2f}"]
            if view == "signoff":
                cells += ["-", "-"]
            else:
                changes = sorted(slacks[view] - slacks["signoff"] for slacks in chosen)
                cells += [f"{floors[check] + percentile(changes, 99.9):.2f}", f"{floors[check] + changes[-1]:.2f}"]
            table.append(cells)
    lines += aligned(table, 3)
    lines.append(f"The floor columns add the sign-off floor ({arguments.hold_floor:g} ps hold, {arguments.setup_floor:g} ps setup) "
                 f"to the change of the endpoints below {arguments.limit:g} ps in sign-off.")

    text = "\n".join(lines) + "\n"
    with open(f"{arguments.directory}/drift.txt", "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
