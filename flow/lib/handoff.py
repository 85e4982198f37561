#!/usr/bin/env python3
# =====================================================================
# handoff.py
# Hand-off package and manifest of one level
# =====================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------
# Checkout
# ---------------------------------------------------------------------
# The index is only read, never refreshed, so that the package can be
# made beside other work in the same checkout.
def checkout_state():
    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", *words],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    return commit, bool(changed)


# ---------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------
def read_run(run_dir, problems):
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_path):
        problems.append(f"no sign-off report at {report_path}: run the whole sign-off "
                        "(make signoff) before the hand-off")
        return None
    with open(report_path) as source:
        report = json.load(source)
    if report.get("not_run"):
        problems.append(f"{report_path} is not a whole run ({len(report['not_run'])} checks did not run, "
                        f"verdict {report.get('verdict')}): the hand-off takes a whole sign-off run")
    return report


def check_run_inputs(report, report_path, pairs, problems):
    inputs = report.get("inputs", {})
    for key, path in pairs:
        if key not in inputs:
            problems.append(f"{report_path} does not list {key} among its inputs")
        elif not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif sha256(path) != inputs[key]:
            run_dir = os.path.dirname(report_path)
            if os.path.normpath(key) == os.path.normpath(path):
                problems.append(f"{path} has changed since the sign-off run in {run_dir} read it: "
                                "run the whole sign-off again")
            else:
                problems.append(f"{path} is not the {key} that the sign-off run in {run_dir} read: "
                                "run the whole sign-off again")


# ---------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------
def write_manifest(out_dir, level, rows, commit, changed, run_dir, report):
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    state = "with uncommitted changes" if changed else "clean"
    lines = [
        f"Hand-off of {level}, written {stamp} by flow/lib/handoff.py (make handoff)",
        "",
        f"Checkout       {commit} ({state})",
        f"Sign-off run   {run_dir}, verdict {report.get('verdict', 'none')}, "
        f"sign-off version {report.get('version', 'unknown')}",
        "",
        f"{'file':<24}  {'bytes':>10}  {'sha256':<64}  source",
    ]
    for row in rows:
        lines.append(f"{row['name']:<24}  {row['bytes']:>10}  {row['sha256']:<64}  {row['source']}")
    path = os.path.join(out_dir, "MANIFEST.txt")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Hand-off package and manifest of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="PATH",
                        help="file of the checkout or of the layout build, copied as it is")
    parser.add_argument("--view", action="append", default=[], metavar="PATH",
                        help="view that must be newer than every --database")
    parser.add_argument("--database", action="append", default=[], metavar="PATH",
                        help="database or view that the views were written from")
    parser.add_argument("--run", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER",
                        help="corner whose parasitics the sign-off run exported")
    parser.add_argument("--run-input", action="append", default=[], metavar="KEY=PATH",
                        help="file that the sign-off run must have read under KEY")
    args = parser.parse_args()

    problems = []
    copies = []

    # Layout and checkout files
    for path in args.file:
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        copies.append((path, os.path.basename(path), "checkout"))
    for path in args.view:
        if not os.path.isfile(path):
            problems.append(f"missing {path}: write the level's views first (make views-tile, views-top)")
        copies.append((path, os.path.basename(path), "checkout"))

    # Views against what they were written from
    for database in args.database:
        if not os.path.isfile(database):
            problems.append(f"missing {database}")
            continue
        for view in args.view:
            if os.path.isfile(view) and os.path.getmtime(view) < os.path.getmtime(database):
                problems.append(f"{view} is older than {database}: write the views again")

    # Sign-off exports
    report = read_run(args.run, problems)
    report_path = os.path.join(args.run, "report.json")
    for corner in args.spef:
        path = os.path.join(args.run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(path):
            problems.append(f"no {corner} parasitics at {path}: the hand-off takes each corner's "
                            "SPEF from a whole sign-off run (make signoff)")
        copies.append((path, f"{args.level}_{corner}.spef", "run"))
    if report is not None:
        pairs = [entry.split("=", 1) for entry in args.run_input]
        check_run_inputs(report, report_path, pairs, problems)

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"handoff: {args.level} not written, {len(problems)} problem(s)")
        return 1

    # Package
    commit, changed = checkout_state()
    os.makedirs(args.out, exist_ok=True)
    rows = []
    for source, name, origin in copies:
        target = os.path.join(args.out, name)
        if os.path.abspath(source) != os.path.abspath(target):
            shutil.copyfile(source, target)
        if origin == "run":
            made = f"{source}, sign-off run {args.run} ({report['verdict']})"
        else:
            made = f"{source}, checkout {commit[:12]}"
        rows.append({"name": name, "bytes": os.path.getsize(target),
                     "sha256": sha256(target), "source": made})
    manifest = write_manifest(args.out, args.level, rows, commit, changed, args.run, report)
    print(f"handoff: {len(rows)} files of {args.level} in {args.out}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
