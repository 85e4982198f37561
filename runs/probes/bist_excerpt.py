#!/usr/bin/env python3
# =====================================================================
# bist_excerpt.py
# Memory BIST lines of a sign-off run's gate-level check
# =====================================================================
#
# Reads the routed-netlist runs of mbist, mbist_fault and mbist_traffic
# from RUN/gatesim/final and prints each one's BIST line, period and
# verdict. It fails when a run is missing, has no BIST line or no
# passing verdict, when a clean run reports a failing SRAM, or when the
# fault run reports none.
#
#   bist_excerpt.py RUN
import glob
import os
import re
import sys

TESTS = ("mbist", "mbist_fault", "mbist_traffic")
STARTS = ("seed1", "seed2", "seed3", "ones")


def main():
    if len(sys.argv) != 2:
        print("usage: bist_excerpt.py RUN")
        return 2
    final = os.path.join(sys.argv[1], "gatesim", "final")
    failures = 0
    for test in TESTS:
        for start in STARTS:
            paths = [path for path in glob.glob(os.path.join(final, f"run.test={test}*.{start}.log"))
                     if re.search(rf"run\.test={test}(,[^.]*)?\.{start}\.log$", path)]
            if len(paths) != 1:
                print(f"bist: FAIL, {test} {start}: {len(paths)} logs in {final}")
                failures += 1
                continue
            log = paths[0]
            name = os.path.basename(log)[len("run.test="):-len(".log")]
            text = open(log).read()
            command = open(log + ".cmd").read() if os.path.exists(log + ".cmd") else ""
            period = re.search(r"\+period_ns=([0-9.]+)", command)
            done = re.search(r"BIST done after (\d+) cycles, mbist_fail ([01]+)", text)
            verdict = "BENCH PASS" if re.search(r"^BENCH PASS", text, re.M) else "no pass"
            if not done or verdict != "BENCH PASS" or not period:
                print(f"bist: FAIL, {name}: BIST line, verdict or period missing")
                failures += 1
                continue
            fail_bits = done.group(2)
            faulted = test == "mbist_fault"
            if faulted == (set(fail_bits) == {"0"}):
                print(f"bist: FAIL, {name}: mbist_fail {fail_bits}")
                failures += 1
            print(f"{name}: BIST done after {done.group(1)} cycles, mbist_fail {fail_bits}, "
                  f"period {period.group(1)} ns | {verdict}")
    print("bist: PASS" if failures == 0 else f"bist: FAIL, {failures} runs")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
