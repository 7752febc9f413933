#!/usr/bin/env python3
import os
import subprocess
import sys
import threading
import time

# The top's mutants take most of the time, so they run beside the rest. Each
# stream runs its steps in order, and both use NUM_THREADS. The top's early
# run empties the top's sign-off folder, so it waits for both streams.
# The flow runs through placement of hash_lane only. The other levels are held
# to their constraints on the synthesized netlist.
TOP_STREAM = [("lock, design, bench, coverage and mutants of dedup_top", ["bench-dedup_top"])]
MAIN_STREAM = (
    [(f"lock, design, bench, coverage and mutants of {level}", [f"bench-{level}"])
     for level in ["chunker", "hash_lane"]]
    + [("assertions on the RTL bench", ["check-assertions"]),
       ("assertions on broken copies of the RTL", ["check-assertions-fault"]),
       ("flow of hash_lane through placement", ["place-hash_lane"]),
       ("equivalence of hash_lane", ["equiv-hash_lane"])]
    + [(f"early sign-off of {level}", [f"early-{level}"]) for level in ["chunker", "hash_lane"]]
    + [("floorplan and scan check of hash_lane", ["check-floorplan", "CHECK_LEVELS=hash_lane"])]
)
LAST_STREAM = [("early sign-off of dedup_top", ["early-dedup_top"])]


class Results:
    def __init__(self, log_folder):
        self.log_folder = log_folder
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0

    def run(self, stream, first_number):
        for number, (name, targets) in enumerate(stream, first_number):
            log_path = os.path.join(self.log_folder, f"step{number:02d}.log")
            start = time.time()
            with open(log_path, "w") as log:
                status = subprocess.call(["make", "--no-print-directory", *targets],
                                         stdout=log, stderr=subprocess.STDOUT)
            with self.lock:
                verdict = "PASS" if status == 0 else "FAIL"
                print(f"{verdict} {name} ({time.time() - start:.0f} s, {log_path})", flush=True)
                if status == 0:
                    self.passed += 1
                    continue
                self.failed += 1
                with open(log_path) as log:
                    for line in log.readlines()[-25:]:
                        print(f"    {line.rstrip()}")


def main():
    log_folder = os.environ.get("CI_LOG_DIR", os.path.join("build", "ci"))
    os.makedirs(log_folder, exist_ok=True)
    results = Results(log_folder)
    start = time.time()

    top = threading.Thread(target=results.run, args=(TOP_STREAM, 1))
    top.start()
    results.run(MAIN_STREAM, 1 + len(TOP_STREAM))
    top.join()
    results.run(LAST_STREAM, 1 + len(TOP_STREAM) + len(MAIN_STREAM))

    print(f"{results.passed} passed, {results.failed} failed in {time.time() - start:.0f} s")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
