#!/usr/bin/env python3
"""Compare the outline, pin shapes and pin order of a DEF with those of a reference DEF."""
import re
import sys


def read(path):
    with open(path) as stream:
        text = stream.read()
    outline = {}
    for keyword in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        match = re.search(r"^" + keyword + r" (.*);$", text, re.M)
        if not match:
            sys.exit(f"check_pins: {path} has no {keyword} line")
        outline[keyword] = " ".join(match.group(1).split())
    section = re.search(r"^PINS (\d+) ;$(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        sys.exit(f"check_pins: {path} has no PINS section")
    pins = {}
    order = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            sys.exit(f"check_pins: {path}: unparsed pin record '{' '.join(words[:6])}'")
        pins[words[1]] = " ".join(words[2:])
        order.append(words[1])
    if len(order) != int(section.group(1)):
        sys.exit(f"check_pins: {path}: {len(order)} pin records under PINS {section.group(1)}")
    return outline, pins, order


def main():
    reference, layout = sys.argv[1:3]
    ref_outline, ref_pins, ref_order = read(reference)
    outline, pins, order = read(layout)

    faults = []
    for keyword, value in ref_outline.items():
        if outline[keyword] != value:
            faults.append(f"{keyword} is {outline[keyword]}, reference {value}")
    for name in ref_order:
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif pins[name] != ref_pins[name]:
            faults.append(f"pin {name} differs: {pins[name]} against {ref_pins[name]}")
    for name in order:
        if name not in ref_pins:
            faults.append(f"pin {name} is not in the reference")
    if not faults and order != ref_order:
        faults.append("the pins are in another order")

    for fault in faults[:20]:
        print(f"check_pins: {fault}")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} differences from {reference}")
        sys.exit(1)
    print(f"check_pins: {len(order)} pins, outline, shapes and order equal to {reference}")


if __name__ == "__main__":
    main()
