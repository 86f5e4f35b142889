#!/usr/bin/env python3
"""Copy the RTL and bench of one source folder, apply patches, and point the copy's file
lists and design description at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    copy = pathlib.Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(source / folder, copy / folder, symlinks=True)

    for patch in args.patch:
        print(f"{copy}: {patch}")
        with open(patch) as stream:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=stream).returncode:
                sys.exit(f"{patch} does not apply to {copy}")

    old = f"{source}/"
    new = f"{copy}/"
    for listing in (copy / "rtl" / "files.f", copy / "tb" / "files.f"):
        lines = listing.read_text().splitlines(keepends=True)
        listing.write_text("".join(new + line[len(old):] if line.startswith(old) else line
                                   for line in lines))

    design = json.loads((source / "design.json").read_text())
    design["files"] = [name.replace(old, new, 1) for name in design["files"]]
    design["bench"]["files"] = [name.replace(old, new, 1) for name in design["bench"]["files"]]
    design["bench"]["plusargs"] += ["+test=" + run for run in args.run]
    with open(copy / "design.json", "w") as stream:
        json.dump(design, stream, indent=1)


if __name__ == "__main__":
    main()
