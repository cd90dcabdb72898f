#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of the levels together against the whole budget."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

DROP = re.compile(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\)")


def level_spec(text):
    match = re.fullmatch(r"(\w+):([\w,]+)=(\S+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected LEVEL:NET,NET=REPORT, got {text}")
    return match.group(1), match.group(2).split(","), pathlib.Path(match.group(3))


def share(level, limits_dir):
    path = limits_dir / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise LookupError(f"no ir_drop_pct in {path} ({error})")


def drops(level, report_path):
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise LookupError(f"cannot read {report_path} ({error})")
    if report.get("top") != level:
        raise LookupError(f"{report_path} is a run of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"{report_path} has no ir check")
    figures = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise LookupError(f"unparsed ir item in {report_path}: {item.get('name')}: {item.get('text')}")
        figures[item["name"][len("drop/"):]] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=float, required=True, help="budget of all levels together, %% of the supply")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff"),
                        help="folder of the LEVEL.limits.toml files")
    parser.add_argument("levels", nargs="+", type=level_spec,
                        help="LEVEL:NET,NET=REPORT, the top first, then the partitions below it")
    arguments = parser.parse_args()

    failures = 0
    figures = {}

    # Each level against its own share
    for level, nets, report_path in arguments.levels:
        try:
            limit = share(level, arguments.limits)
            found = drops(level, report_path)
        except LookupError as error:
            print(f"IR FAIL {level}: {error}")
            failures += 1
            continue
        for net in nets:
            if net not in found:
                print(f"IR FAIL {level} {net}: no drop figure in {report_path}")
                failures += 1
                continue
            verdict = "ok" if found[net] <= limit else "FAIL"
            failures += verdict != "ok"
            print(f"IR {verdict:4} {level} {net}: {found[net]:.3f} % (share {limit:g} %) from {report_path}")
            figures[level, net] = found[net]

    # A partition's drop adds to the top's drop at its supply pins, so the worst partition counts in the sum
    top_level, top_nets, _ = arguments.levels[0]
    for net in top_nets:
        below = [(figures.get((level, net)), level) for level, nets, _ in arguments.levels[1:] if net in nets]
        parts = [figures.get((top_level, net))] + [value for value, _ in below]
        if None in parts:
            print(f"IR FAIL sum {net}: a level's figure is missing")
            failures += 1
            continue
        worst = max(below, default=(0.0, "no partition"))
        total = figures[top_level, net] + worst[0]
        verdict = "ok" if total <= arguments.total else "FAIL"
        failures += verdict != "ok"
        print(f"IR {verdict:4} sum {net}: {total:.3f} % ({top_level} {figures[top_level, net]:.3f} + "
              f"{worst[1]} {worst[0]:.3f}, budget {arguments.total:g} %)")

    print("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
