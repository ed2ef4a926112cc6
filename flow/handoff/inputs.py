#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def recorded(signature):
    """{file name: sha256} of the files that a stage's signature lists."""
    files = {}
    for line in Path(signature).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and len(parts[0]) == 64:
            files[Path(parts[1]).name] = parts[0]
    return files


def main():
    parser = argparse.ArgumentParser(description="the databases and runs that a level's hand-off starts from")
    parser.add_argument("level")
    parser.add_argument("build", help="the level's build folder")
    parser.add_argument("run", help="the level's whole sign-off run")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=FOLDER",
                        help="a partition of the level and its build folder")
    parser.add_argument("--command", default="make signoff")
    parser.add_argument("--routed-stamp", default="finish.sig",
                        help="the stamp of the stage that wrote a top's final.odb, which lists the partitions' views")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    run = Path(arguments.run)
    faults = []

    # files that only the layout stages, the views stage and sign-off write
    needed = [build / name for name in ("final.odb", "final.def", "final.gds", f"{arguments.level}.lef",
                                        "stamps/views.sig")]
    needed += [run / "report.json"] + [run / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    partitions = dict(item.split("=", 1) for item in arguments.partition)
    for name, folder in partitions.items():
        needed += [Path(folder) / f"{name}.lef"] + [Path(folder) / f"{name}_{corner}.lib" for corner in CORNERS]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL handoff_inputs {arguments.level}: {path} is missing; {arguments.command} builds it, "
                  f"and the hand-off builds nothing")
        return 1

    # the abstract and the GDS are of this database
    views = recorded(build / "stamps/views.sig")
    if views.get("final.odb") != digest(build / "final.odb"):
        faults.append(f"{build}/{arguments.level}.lef was written from another final.odb; "
                      f"{arguments.command} writes the views again")
    if (build / "final.gds").stat().st_mtime < (build / "final.odb").stat().st_mtime:
        faults.append(f"{build}/final.gds is older than final.odb; {arguments.command} streams it again")

    # the sign-off run, whose parasitics the views take, read this layout
    report = json.loads((run / "report.json").read_text())
    own = [name for name in report.get("inputs", {}) if name.endswith("final.def") and Path(name).parent.name == build.name]
    if not own:
        faults.append(f"{run}/report.json names no final.def of {build.name}")
    elif report["inputs"][own[0]] != digest(build / "final.def"):
        faults.append(f"the sign-off run in {run} read another {build.name}/final.def; {arguments.command} runs it again")

    # a top was routed against the partitions' present views
    if partitions:
        routed = recorded(build / "stamps" / arguments.routed_stamp)
        for name, folder in partitions.items():
            for view in [f"{name}.lef"] + [f"{name}_{corner}.lib" for corner in CORNERS]:
                if routed.get(view) != digest(Path(folder) / view):
                    faults.append(f"{build.name} was routed against another {view} than {folder}/{view}; "
                                  f"{arguments.command} routes it again")

    for fault in faults:
        print(f"FAIL handoff_inputs {arguments.level}: {fault}")
    if faults:
        return 1
    print(f"PASS handoff_inputs {arguments.level}: {build} and {run} are one layout, sign-off {report.get('verdict')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
