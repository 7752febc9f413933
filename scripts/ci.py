#!/usr/bin/env python3
import os
import subprocess
import sys
import time

LEVELS = ["chunker", "hash_lane", "dedup_top"]

# The flow runs through placement of hash_lane only. The other levels are held
# to their constraints on the synthesized netlist.
STEPS = (
    [(f"lock, design, bench, coverage and mutants of {level}", [f"bench-{level}"]) for level in LEVELS]
    + [("assertions on the RTL bench", ["check-assertions"]),
       ("assertions on broken copies of the RTL", ["check-assertions-fault"]),
       ("flow of hash_lane through placement", ["place-hash_lane"]),
       ("equivalence of hash_lane", ["equiv-hash_lane"])]
    + [(f"early sign-off of {level}", [f"early-{level}"]) for level in LEVELS]
    + [("floorplan and scan check of hash_lane", ["check-floorplan", "CHECK_LEVELS=hash_lane"])]
)


def main():
    log_folder = os.environ.get("CI_LOG_DIR", os.path.join("build", "ci"))
    os.makedirs(log_folder, exist_ok=True)
    passed = 0
    failed = 0
    for number, (name, targets) in enumerate(STEPS, 1):
        log_path = os.path.join(log_folder, f"step{number:02d}.log")
        start = time.time()
        with open(log_path, "w") as log:
            status = subprocess.call(["make", "--no-print-directory", *targets],
                                     stdout=log, stderr=subprocess.STDOUT)
        verdict = "PASS" if status == 0 else "FAIL"
        print(f"{verdict} {name} ({time.time() - start:.0f} s, {log_path})", flush=True)
        if status == 0:
            passed += 1
        else:
            failed += 1
            with open(log_path) as log:
                for line in log.readlines()[-25:]:
                    print(f"    {line.rstrip()}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
