#!/usr/bin/env python3
"""Write MANIFEST.txt of a hand-off folder, once every view in it is present and not empty."""
import argparse
import os
import re
import sys

SOURCE_FROM_OWN_FOLDER = re.compile(
    r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$"
)
MODES = {
    "func": "constraints, functional mode",
    "shift": "constraints, scan shift mode",
    "flow": "constraints of the flow's repair: functional, scan_en released",
}


def describe(path):
    name = os.path.basename(path)
    if name == "fdu_top.gds":
        return "layout, fdu_tile merged; the SRAMs are empty cells, as the kit has no layout for them"
    if name == "sdc.tcl":
        return "clock arrival procedures that the SDC sources"
    if name.endswith(".sdc"):
        return MODES.get(name[: -len(".sdc")], "constraints")
    if name.endswith(".log"):
        return "read-back log"
    corner = re.search(r"_(ss|tt|ff)\.lib$", name)
    if corner:
        return f"timing model, {corner.group(1).upper()}"
    kinds = {
        ".gds": "layout",
        ".lef": "abstract",
        ".v": "netlist with scan",
        # The flow has one set of extraction rules, so one SPEF serves SS and FF.
        ".spef": "parasitics, the flow's one RC corner (OpenRCX, rcx_patterns.rules)",
    }
    return kinds.get(os.path.splitext(name)[1], "")


def run_name(build):
    path = os.path.join(build, "reports", "run_name")
    if not os.path.exists(path):
        return "-"
    with open(path) as handle:
        words = handle.read().split()
    return words[0] if words else "-"


def sourced_files(sdc):
    with open(sdc) as handle:
        for line in handle:
            match = SOURCE_FROM_OWN_FOLDER.match(line)
            if match:
                yield os.path.join(os.path.dirname(sdc), match.group(1))
            elif re.match(r"^\s*source\s", line):
                yield None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--commit", required=True, help="commit of the working tree")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "BUILD"),
                        help="level and its build folder; a view belongs to the level of its subfolder")
    parser.add_argument("views", nargs="+", help="every view of the hand-off")
    args = parser.parse_args()

    levels = dict(args.level)
    folder = os.path.normpath(args.dir)
    expected = {os.path.relpath(os.path.normpath(view), folder) for view in args.views}
    errors = []
    for view in sorted(expected):
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            errors.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            errors.append(f"{path} is empty")
        elif view.split(os.sep)[0] not in levels:
            errors.append(f"{path} is in no level's folder")
        elif view.endswith(".sdc"):
            for sourced in sourced_files(path):
                if sourced is None:
                    errors.append(f"{path} sources a file from outside its folder")
                elif not os.path.isfile(sourced):
                    errors.append(f"{path} sources {sourced}, which is missing")

    # A file left from an older hand-off would ship unlisted.
    listed = []
    for root, _, files in os.walk(folder):
        for name in files:
            view = os.path.relpath(os.path.join(root, name), folder)
            if view == "MANIFEST.txt":
                continue
            if view in expected or re.fullmatch(r"readback/[\w.]+\.log", view):
                listed.append(view)
            else:
                errors.append(f"{os.path.join(folder, view)} is no view of the hand-off; remove it")
    if errors:
        for error in errors:
            print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)

    header = ["# file", "bytes", "level", "commit", "run", "view"]
    rows = [header]
    for view in sorted(listed):
        level = view.split(os.sep)[0]
        build = levels.get(level)
        rows.append([view, str(os.path.getsize(os.path.join(folder, view))), level if build else "-",
                     args.commit, run_name(build) if build else "-", describe(view)])
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = [f"# Hand-off of commit {args.commit}"]
    lines += [f"# {level}: {build}, run {run_name(build)}" for level, build in levels.items()]
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].rjust(widths[1])]
        cells += [row[column].ljust(widths[column]) for column in range(2, 5)] + [row[5]]
        lines.append("  ".join(cells).rstrip())
    manifest = os.path.join(folder, "MANIFEST.txt")
    with open(manifest + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".partial", manifest)
    print(f"handoff: {manifest}, {len(rows) - 1} files")


if __name__ == "__main__":
    main()
