#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def input_files(paths):
    for path in sorted(paths):
        if os.path.isdir(path):
            for folder, subfolders, names in os.walk(path):
                subfolders.sort()
                for name in sorted(names):
                    yield os.path.join(folder, name)
        elif os.path.exists(path):
            yield path
        else:
            sys.exit(f"stage: input {path} is missing")


# A stage is skipped when this key matches the one stored beside its outputs
# and all of them exist. Dates are never looked at, and neither is the thread
# count, wherever it stands in the command. Placement and routing can differ
# between thread counts, so a build that must repeat keeps NUM_THREADS fixed.
def stage_key(command, paths):
    text = re.sub(r"-threads\s+\d+\s*", "", "\0".join(command).replace("-threads\0", "-threads "))
    digest = hashlib.sha256()
    digest.update(text.encode())
    for path in input_files(paths):
        digest.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="the stage's output folder")
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    key = stage_key(command, args.inputs)
    key_file = os.path.join(args.dir, "stage.key")
    outputs = [os.path.join(args.dir, output) for output in args.outputs]
    if os.path.exists(key_file) and all(map(os.path.exists, outputs)):
        with open(key_file) as stream:
            if stream.read().strip() == key:
                print(f"{args.name}: inputs unchanged, kept")
                return 0

    os.makedirs(args.dir, exist_ok=True)
    if os.path.exists(key_file):
        os.remove(key_file)
    log_path = os.path.join(args.dir, "stage.log")
    print(f"{args.name}: running, log in {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("FLOORPLAN", "MACRO", "PARTITION", "SCAN", "PDN", "PLACE", "CTS", "ROUTE", "ECO", "FINAL",
                               "ABSTRACT", "[ERROR", "Error")):
                sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start
    if status != 0:
        print(f"{args.name}: failed after {seconds:.0f} s (exit {status}), see {log_path}")
        return 1
    missing = [output for output in outputs if not os.path.exists(output)]
    if missing:
        print(f"{args.name}: finished without {', '.join(missing)}")
        return 1
    with open(key_file, "w") as stream:
        stream.write(key + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
