#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

BENCH = "tb/full_scale_tb.sv"
BENCH_TOP = "full_scale_tb"
FRAMES = 400
REVISIONS = {"base": "", "final": "-final"}
LEVELS = ["canceller_slice", "reference_unit", "fragaria_sic"]

# set switches every this many frames, each a run of the set-switch descriptions
SWITCH_RATES = [1, 2, 4, 8]


def full_scale_design(design):
    bench = design["bench"]
    bench["top"] = BENCH_TOP
    # the locked bench and model, or the variant's patched copies, give way
    # to the full-scale bench; the SRAM models stay
    bench["files"] = [name for name in bench["files"] if Path(name).name not in ("fragaria_tb.sv", "fragaria_model.sv")] + [BENCH]
    bench["inc"] = ["tb"]
    bench["plusargs"] = [f"+frames={FRAMES}"]
    return design


# the same bench with a run for each switch rate, which the set-switch
# configurations name as their power workload
def switch_design(design, source):
    design = full_scale_design(design)
    design["generated"] = f"by checks/full_scale.py from {source}"
    design["bench"]["plusargs"] = [f"+frames={FRAMES} +switch_frames={rate}" for rate in SWITCH_RATES]
    return design


def designs(arguments):
    stale = []
    count = 0
    for level in arguments.levels:
        for suffix in REVISIONS.values():
            source = Path(f"designs/{level}{suffix}.json")
            for kind, make in [("full-scale", full_scale_design), ("set-switch", lambda design: switch_design(design, source))]:
                target = Path(f"designs/{level}-{kind}{suffix}.json")
                text = json.dumps(make(json.loads(source.read_text())), indent=2) + "\n"
                count += 1
                if not arguments.check:
                    target.write_text(text)
                    print(f"wrote {target}")
                elif not target.exists():
                    stale.append(f"{target} is missing")
                elif target.read_text() != text:
                    stale.append(f"{target} differs from what {source} gives")

    for line in stale:
        print(f"FAIL full_scale/designs: {line}")
    if arguments.check and not stale:
        print(f"PASS full_scale/designs: {count} descriptions follow their levels")
    return 1 if stale else 0


def power_goal(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(bounds) != 1:
        raise SystemExit(f"FAIL full_scale: signoff/{level}.limits.toml has {len(bounds)} power goals, expected 1")
    return bounds[0]


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL full_scale: {path}: {error}")


# the power figure of a run whose power check passed
def run_power(path):
    report = read_report(path)
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        raise SystemExit(f"FAIL full_scale: {path}: power check {'missing' if power is None else power.get('status')}")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise SystemExit(f"FAIL full_scale: {path}: no power_mw figure")
    return report["name"], value


# a --only run ends PARTIAL or FAIL, so the power check and the goals on its
# figures are judged and the verdict is not. A goal on a figure that only a
# check left out measures is listed as not judged
def judge(arguments):
    report = read_report(arguments.report)
    label = f"full_scale/{arguments.level}/{arguments.revision}"
    checks = report.get("checks", {})
    failures = []
    notes = []

    power = checks.get("power")
    if power is None:
        failures.append("power did not run")
    else:
        if power.get("status") != "pass":
            failures.append(f"power {power.get('status')}")
        for item in power.get("items", []):
            if item.get("status") != "pass":
                failures.append(f"power:{item.get('name')} {item.get('status')}: {item.get('text')}")

    measured = set(report.get("figures", {})) | set((power or {}).get("figures", {}))
    goals = checks.get("goals")
    power_goals = 0
    if goals is None:
        failures.append("goals did not run")
    else:
        for item in goals.get("items", []):
            figure = item.get("name", "").split("/")[0]
            power_goals += figure == "power_mw"
            if figure not in measured and figure != "power_mw" and "measured no figure" in item.get("text", ""):
                notes.append(f"goals:{item.get('name')} not judged, since no check of this run measures {figure}")
            elif item.get("status") != "pass":
                failures.append(f"goals:{item.get('name')} {item.get('status')}: {item.get('text')}")

    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        failures.append("no power_mw figure")
    if power_goals == 0:
        failures.append("no power goal judged")
    if arguments.partitions and isinstance(value, (int, float)):
        slice_power = run_power(arguments.partitions[0])[1]
        reference_power = run_power(arguments.partitions[1])[1]
        if value <= 4 * slice_power + reference_power:
            failures.append(f"{value:.2f} mW does not exceed four slices at {slice_power:.2f} mW and the reference unit at {reference_power:.2f} mW")

    summary = f"{value:.2f} mW" if isinstance(value, (int, float)) else "no power figure"
    summary += f" against at most {power_goal(arguments.level)} mW (run {report.get('name')})"
    for line in notes:
        print(f"note {label}: {line}")
    for line in failures:
        print(f"FAIL {label}: {line}")
    print(f"{'FAIL' if failures else 'PASS'} {label}: {summary}")
    return 1 if failures else 0


# sign-off counts a partition at its own run's power only when that run is a
# whole one, so the top's run names the full-scale figures as power.macro_mw
def top_config(arguments):
    slice_name, slice_power = run_power(arguments.slice_report)
    reference_name, reference_power = run_power(arguments.reference_report)
    Path(arguments.out).write_text(f"""# generated by checks/full_scale.py from the sign-off runs {slice_name} and {reference_name}
include = ["{arguments.include}"]

[power]
macro_mw.canceller_slice = {slice_power:.4f}
macro_mw.reference_unit = {reference_power:.4f}
""")
    return 0


def figure(arguments):
    print(f"{run_power(arguments.report)[1]:.4f}")
    return 0


def variant_suffix(variant):
    return "" if variant == "30" else f"_{variant}"


def table(arguments):
    runs = Path(arguments.runs)
    variant = variant_suffix(arguments.variant)
    goals = {level: power_goal(level + variant) for level in LEVELS}
    names = []
    rows = []
    for revision, suffix in REVISIONS.items():
        figures = {}
        for level in goals:
            for kind, folder in [("locked", f"{level}{variant}{suffix}"), ("full", f"{level}{variant}-full-scale{suffix}")]:
                name, value = run_power(runs / folder / "report.json")
                names.append(name)
                figures[level, kind] = value
        own = {kind: figures["fragaria_sic", kind] - 4 * figures["canceller_slice", kind] - figures["reference_unit", kind]
               for kind in ["locked", "full"]}
        for level in ["canceller_slice", "reference_unit"]:
            rows.append([f"``{level}``", revision, figures[level, "locked"], figures[level, "full"], f"{goals[level]}"])
        rows.append(["top's own logic", revision, own["locked"], own["full"], "none"])
        rows.append(["``fragaria_sic`` (block)", revision, figures["fragaria_sic", "locked"], figures["fragaria_sic", "full"],
                     f"{goals['fragaria_sic']}"])

    # the tables themselves do not make the checkout dirty, since make signoff
    # writes one variant's table before the other's
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                              ":(exclude,glob)runs/full_scale_table*.rst"],
                             capture_output=True, text=True, check=True).stdout.strip()
    if changed:
        commit += "-dirty"
    lines = [f".. generated by make full-scale-table (checks/full_scale.mk) at commit {commit}",
             f".. from the sign-off runs {', '.join(names)}",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             ""]
    header = ["level", "revision", "bench's workload, mW", "full scale, mW", "goal, mW"]
    for row in [header] + rows:
        cells = [f"{cell:.2f}" if isinstance(cell, float) else cell for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}")
    return 0


# the figure of every level, revision and switch rate with the goals check's
# verdict on it, and the highest rate (fewest frames between switches) up to
# which each goal holds among the rates that were run. A missing run, a power
# check that did not pass or a power goal left unjudged fails
def switch_table(arguments):
    runs = Path(arguments.runs)
    rates = sorted(arguments.rates)
    variant = variant_suffix(arguments.variant)
    rows = []
    holds = []
    failures = []
    for level in LEVELS:
        goal = power_goal(level + variant)
        for revision, suffix in REVISIONS.items():
            figures = {}
            for rate in rates:
                path = runs / f"{level}{variant}-set-switch-{rate}{suffix}" / "report.json"
                if not path.exists():
                    failures.append(f"{level} ({revision}) every {rate} frames: {path} is missing")
                    continue
                name, value = run_power(path)
                verdicts = [item.get("status") for item in read_report(path).get("checks", {}).get("goals", {}).get("items", [])
                            if item.get("name", "").split("/")[0] == "power_mw"]
                if verdicts not in (["pass"], ["fail"]):
                    failures.append(f"{level} ({revision}) every {rate} frames: the goals check judged power_mw as {verdicts}")
                    continue
                figures[rate] = verdicts == ["pass"]
                rows.append([f"``{level}``", revision, f"{rate}", f"{value:.2f}", f"{goal}", "yes" if figures[rate] else "no", name])
            if level == "fragaria_sic":
                for rate in figures:
                    value = run_power(runs / f"{level}{variant}-set-switch-{rate}{suffix}" / "report.json")[1]
                    parts = [runs / f"{name}{variant}-set-switch-{rate}{suffix}" / "report.json" for name in ["canceller_slice", "reference_unit"]]
                    if all(part.exists() for part in parts):
                        least = 4 * run_power(parts[0])[1] + run_power(parts[1])[1]
                        if value <= least:
                            failures.append(f"{level} ({revision}) every {rate} frames: {value:.2f} mW does not exceed its partitions' {least:.2f} mW")
            met = [rate for rate in figures if figures[rate]]
            missed = [rate for rate in figures if not figures[rate]]
            held = [rate for rate in met if all(other < rate for other in missed)]
            if not figures:
                verdict = "judged in no run"
            elif held:
                verdict = f"holds up to a switch every {held[0]} frames"
            else:
                verdict = "misses at every rate run"
            holds.append(f"{level} ({revision}): goal {goal} mW {verdict}")

    header = ["level", "revision", "frames between switches", "power, mW", "goal, mW", "goal holds", "sign-off run"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines))
    print()
    for line in holds:
        print(line)
    for line in failures:
        print(f"FAIL set_switch: {line}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="full-scale power runs: design descriptions, judgement and table")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("designs", help="write each level's descriptions with the full-scale testbench")
    command.add_argument("levels", nargs="+")
    command.add_argument("--check", action="store_true", help="compare the committed descriptions instead")
    command.set_defaults(run=designs)

    command = commands.add_parser("judge", help="the power and goals checks of one run")
    command.add_argument("level")
    command.add_argument("revision", choices=REVISIONS)
    command.add_argument("report")
    command.add_argument("--partitions", nargs=2, metavar=("SLICE_REPORT", "REFERENCE_REPORT"), help="the top's partitions' runs")
    command.set_defaults(run=judge)

    command = commands.add_parser("top-config", help="the top's configuration with each partition at its full-scale power")
    command.add_argument("slice_report")
    command.add_argument("reference_report")
    command.add_argument("out")
    command.add_argument("--include", default="signoff/fragaria_sic-full-scale.toml", help="the configuration that it extends")
    command.set_defaults(run=top_config)

    command = commands.add_parser("figure", help="the power of a run whose power check passed")
    command.add_argument("report")
    command.set_defaults(run=figure)

    command = commands.add_parser("table", help="both revisions' figures against the bench's workload")
    command.add_argument("runs", help="folder of the sign-off runs")
    command.add_argument("out")
    command.add_argument("--variant", choices=["30", "46"], default="30")
    command.set_defaults(run=table)

    command = commands.add_parser("switch-table", help="every level's power with set switches, against its goal")
    command.add_argument("runs", help="folder of the sign-off runs")
    command.add_argument("rates", nargs="+", type=int, choices=SWITCH_RATES, help="frames between switches")
    command.add_argument("--variant", choices=["30", "46"], default="30")
    command.set_defaults(run=switch_table)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
