#!/usr/bin/env python3
"""Compare a build of a release with its hand-off manifests and a reference build.

Every netlist, abstract and timing view that the hand-off manifests
list (GDS and SPEF aside, which hold the time they were written) must
have the manifest's SHA-256 in the build, and every netlist, DEF, LEF
and Liberty file of the levels named by --levels (release 1.0's two
levels unless told) must equal the reference build's file of the same
path (the own checks' results in final_checks/ aside, which the build
does not make). A missing file or any difference fails (exit 1), and so
does a level with no file to compare. With --walk build the files are
those that the build under test holds, each of which the reference
must hold the same (for a reference build that also holds analyses
that the target under test does not make); the reference's other files
are counted and named.
"""
import argparse
import hashlib
import os
import re
import sys

SUFFIXES = (".v", ".def", ".lef", ".lib")


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the build folder under test")
    parser.add_argument("--reference", required=True, help="the reference build folder")
    parser.add_argument("--manifests", required=True, help="the committed hand-off manifests")
    parser.add_argument("--levels", nargs="+", default=["tfo_tile", "tfo_top"],
                        help="the levels' folders in both builds (default: tfo_tile tfo_top)")
    parser.add_argument("--walk", choices=("reference", "build"), default="reference",
                        help="which build's files are compared (default: reference)")
    arguments = parser.parse_args(argv)
    failures = 0

    listed = re.findall(r"^\S+\s+\d+\s+([0-9a-f]{64})\s+build/(\S+),", open(arguments.manifests).read(), re.M)
    checked = [(value, path) for value, path in listed if not path.endswith((".gds", ".spef"))]
    if not checked:
        print("FAIL: no file of the manifests to compare")
        return 1
    for value, path in checked:
        built = os.path.join(arguments.build, path)
        if not os.path.exists(built):
            print(f"FAIL: manifest file {path} is missing")
            failures += 1
        elif digest(built) != value:
            print(f"FAIL: manifest file {path} differs")
            failures += 1
    print(f"release compare: {len(checked)} manifest files, {len(checked) - failures} equal")

    counts = {suffix: 0 for suffix in SUFFIXES}
    walked, other = ((arguments.reference, arguments.build) if arguments.walk == "reference"
                     else (arguments.build, arguments.reference))
    only_reference = []
    for level in arguments.levels:
        base = os.path.join(walked, level)
        before = sum(counts.values()) + failures
        for root, folders, files in os.walk(base):
            folders[:] = [name for name in folders if name not in ("logs", "stamps", "final_checks")]
            for name in files:
                if not name.endswith(SUFFIXES):
                    continue
                first = os.path.join(root, name)
                relative = os.path.relpath(first, walked)
                second = os.path.join(other, relative)
                if not os.path.exists(second):
                    print(f"FAIL: {relative} is missing in the "
                          + ("build" if arguments.walk == "reference" else "reference"))
                    failures += 1
                elif digest(first) != digest(second):
                    print(f"FAIL: {relative} differs")
                    failures += 1
                else:
                    counts[os.path.splitext(name)[1]] += 1
        if sum(counts.values()) + failures == before:
            print(f"FAIL: level {level} has no netlist, DEF, LEF or Liberty file in the {arguments.walk} build")
            failures += 1
        if arguments.walk == "build":
            for root, folders, files in os.walk(os.path.join(arguments.reference, level)):
                folders[:] = [name for name in folders if name not in ("logs", "stamps", "final_checks")]
                for name in files:
                    relative = os.path.relpath(os.path.join(root, name), arguments.reference)
                    if name.endswith(SUFFIXES) and not os.path.exists(os.path.join(arguments.build, relative)):
                        only_reference.append(relative)
    print("release compare: equal to the reference build: "
          + ", ".join(f"{counts[suffix]} {suffix}" for suffix in SUFFIXES))
    if only_reference:
        print(f"release compare: {len(only_reference)} files of the reference that the build does not hold, not compared:")
        for relative in sorted(only_reference):
            print(f"  {relative}")
    if failures:
        print(f"release compare: FAIL, {failures} files missing or different")
        return 1
    print("release compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
