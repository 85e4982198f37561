#!/usr/bin/env python3
"""Compare the sign-off reports of a clean build with those of a reference build.

For each configuration named, report.json of build/signoff/NAME is read
in both builds. The clean run's verdict must be PASS, every check must
have the same status in both, and every figure of the clean run must
equal the reference's exactly, figures of run time (names ending in _s)
aside. The key items of the clean run are printed (worst setup and
hold, drop, goals, frozen changes, DRC windows, mutants, power, levels).
A missing report, a check or figure in one run alone, or any
difference fails (exit 1).
"""
import argparse
import json
import os
import sys

KEY_CHECKS = ("ir", "goals", "frozen", "mutants", "power", "levels")


def load(folder, name):
    path = os.path.join(folder, "signoff", name, "report.json")
    if not os.path.exists(path):
        return None, path
    with open(path) as handle:
        return json.load(handle), path


def key_items(report):
    lines = []
    checks = report["checks"]
    slack = checks.get("slack")
    if slack is None:
        lines.append("  slack: no such check in the report")
    else:
        for item in slack["items"]:
            if item["name"] in ("setup/func/SS", "hold/func/FF"):
                lines.append(f"  slack: {item['name']} {item['text']}")
    for name in KEY_CHECKS:
        check = checks.get(name)
        if check is None:
            continue
        for item in check["items"]:
            if name == "power" and item["name"] != "total":
                continue
            lines.append(f"  {name}: {item['name']} {item['text']}")
        if name in ("mutants", "power"):
            for note in check.get("notes", []):
                if note.startswith(("survivor", "each ")):
                    lines.append(f"  {name} note: {note}")
    drc = checks.get("drc")
    if drc is not None:
        for note in drc.get("notes", []):
            if "windows" in note:
                lines.append(f"  drc note: {note}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clean", required=True, help="the clean build folder")
    parser.add_argument("--reference", required=True, help="the reference build folder")
    parser.add_argument("names", nargs="+", help="the configurations' names")
    arguments = parser.parse_args(argv)
    failures = 0
    for name in arguments.names:
        clean, clean_path = load(arguments.clean, name)
        reference, reference_path = load(arguments.reference, name)
        if clean is None or reference is None:
            print(f"FAIL: {name}: no report at {clean_path if clean is None else reference_path}")
            failures += 1
            continue
        problems = []
        if clean["verdict"] != "PASS":
            problems.append(f"clean verdict {clean['verdict']}")
        if clean["verdict"] != reference["verdict"]:
            problems.append(f"verdict {clean['verdict']} against {reference['verdict']}")
        clean_status = {check: value["status"] for check, value in clean["checks"].items()}
        reference_status = {check: value["status"] for check, value in reference["checks"].items()}
        for check in sorted(set(clean_status) | set(reference_status)):
            if clean_status.get(check) != reference_status.get(check):
                problems.append(f"check {check}: {clean_status.get(check)} against {reference_status.get(check)}")
        compared = 0
        for figure in sorted(set(clean["figures"]) | set(reference["figures"])):
            if figure.endswith("_s"):
                continue
            if figure not in clean["figures"] or figure not in reference["figures"]:
                problems.append(f"figure {figure} in one run alone")
                continue
            compared += 1
            if clean["figures"][figure] != reference["figures"][figure]:
                problems.append(f"figure {figure}: {clean['figures'][figure]} against {reference['figures'][figure]}")
        print(f"-- {name}: verdict {clean['verdict']}, {len(clean_status)} checks, "
              f"{compared} figures compared")
        for line in key_items(clean):
            print(line)
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL: {name}: {problem}")
        else:
            print(f"  same as the reference: verdict, every check's status and all {compared} figures")
    if failures:
        print(f"report compare: FAIL, {failures} of {len(arguments.names)} configurations")
        return 1
    print(f"report compare: PASS, {len(arguments.names)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
