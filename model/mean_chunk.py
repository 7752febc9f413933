#!/usr/bin/env python3
import argparse
import random
import sys

from dedup_model import NORMAL_CHUNK, scan

TOLERANCE = 0.05


def main():
    parser = argparse.ArgumentParser(description="Mean chunk size of the gear chunker on random data.")
    parser.add_argument("--mib", type=int, default=32, help="random data to chunk, in MiB")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    data = random.Random(args.seed).randbytes(args.mib << 20)
    _, open_length, ends = scan(0, 0, data)
    chunks = len(ends)
    mean = (len(data) - open_length) / chunks
    print(f"{chunks} chunks in {args.mib} MiB (seed {args.seed}), mean {mean:.1f} bytes")

    if abs(mean - NORMAL_CHUNK) > TOLERANCE * NORMAL_CHUNK:
        print(f"mean is more than {TOLERANCE:.0%} from {NORMAL_CHUNK}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
