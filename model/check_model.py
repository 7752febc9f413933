#!/usr/bin/env python3
import hashlib
import random
import sys

from dedup_model import (
    GEAR, MAX_CHUNK, MIN_CHUNK, PAGE_BEATS, PAGE_BYTES, DedupModel, is_chunk_end, page, scan,
)

passes = []
failures = []


def check(condition, name):
    print(f"{'ok  ' if condition else 'FAIL'} {name}")
    (passes if condition else failures).append(name)


# DATA WITH CHOSEN CHUNK ENDS
def craft(ends, total, rng):
    """Bytes of a new write of length total whose chunks end exactly after the
    bytes at the offsets in ends. Every end must be legal for the length rule."""
    data = bytearray()
    for end in list(ends) + [None]:
        stop = total if end is None else end + 1
        start = len(data)
        while True:
            segment = bytearray(rng.randbytes(stop - start))
            if end is not None and not _solve_last_two(data, segment):
                continue
            _, _, found = scan(0, 0, data + segment)
            if [offset for offset in found if offset >= start] == ([] if end is None else [end]):
                break
        data += segment
    return bytes(data)


def _solve_last_two(prefix, segment):
    # The hash at a byte depends only on the last 32 bytes, so only the window is rescanned.
    window = (prefix + segment)[-34:-2]
    hash_value, _, _ = scan(0, 0, window)
    length = len(prefix) + len(segment) - _open_start(prefix)
    for first in range(256):
        before = ((hash_value << 1) + GEAR[first]) & 0xFFFFFFFF
        if is_chunk_end(before, length - 1):
            continue
        for second in range(256):
            if is_chunk_end(((before << 1) + GEAR[second]) & 0xFFFFFFFF, length):
                segment[-2:] = bytes((first, second))
                return True
    return False


def _open_start(prefix):
    _, length, _ = scan(0, 0, prefix)
    return len(prefix) - length


def pages_of(context, data, close_last=True):
    beats = []
    for start in range(0, len(data), PAGE_BYTES):
        last = start + PAGE_BYTES >= len(data)
        beats += page(context, data[start:start + PAGE_BYTES], close=close_last and last)
    return beats


def lengths(model, context):
    return [(item.length, item.close) for item in model.descriptors_of(context)]


def covers(descriptors, data):
    offset = 0
    for item in descriptors:
        if item.offset != offset:
            return False
        if item.fingerprint != hashlib.sha256(data[offset:offset + item.length]).digest():
            return False
        offset += item.length
    return offset == len(data)


def main():
    rng = random.Random(7)

    # GEAR TABLE
    check(len(set(GEAR)) == 256, "gear table has 256 distinct entries")
    check((GEAR[0], GEAR[1], GEAR[255]) == (0x11FD02EB, 0xBB2AAFDE, 0x11ED5D9B), "gear table pinned values")

    window = rng.randbytes(40)
    check(scan(0, 0, window)[0] == scan(0xDEADBEEF, 0, window)[0], "hash depends only on the last 32 bytes")

    # CONSTANT DATA
    model = DedupModel()
    model.send(pages_of(1, bytes([0xF1]) * 3 * PAGE_BYTES))
    check(lengths(model, 1) == [(1024, False)] * 11 + [(1024, True)], "constant 0xF1 gives 1 KiB chunks")

    model = DedupModel()
    model.send(pages_of(2, bytes(5 * PAGE_BYTES)))
    expected = [(MAX_CHUNK, False)] + [(5 * PAGE_BYTES - MAX_CHUNK, True)]
    check(lengths(model, 2) == expected, "constant zero gives forced 16 KiB ends")

    # CLOSE PAGES
    page_one = PAGE_BYTES
    ends = [3671] + [page_one + 599 + 1024 * index for index in range(4)]
    data = craft(ends, 2 * PAGE_BYTES, rng)
    model = DedupModel()
    model.send(pages_of(3, data))
    second_page = [item for item in model.descriptors_of(3) if item.offset + item.length > page_one]
    check(len(second_page) == 5 and [item.close for item in second_page] == [False] * 4 + [True],
          "close page with four content ends gives five descriptors")
    check(covers(model.descriptors_of(3), data), "close write is covered once, with the right fingerprints")

    data = craft([2047, 4091], PAGE_BYTES, rng)
    model = DedupModel()
    model.send(pages_of(4, data))
    check(lengths(model, 4) == [(2048, False), (2044, False), (4, True)], "content end in the last beat, then close")

    data = craft([2047, 4095], PAGE_BYTES, rng)
    model = DedupModel()
    model.send(pages_of(5, data))
    check(lengths(model, 5) == [(2048, False), (2048, True)], "content end on the last byte of a close page")

    # MALFORMED PAGES
    data = rng.randbytes(3 * PAGE_BYTES)
    clean = DedupModel()
    clean.send(pages_of(6, data))

    noise = rng.randbytes(PAGE_BYTES + 8)
    model = DedupModel()
    model.send(pages_of(6, data[:PAGE_BYTES], close_last=False))
    model.send(page(6, noise[:300 * 8], close=True))
    model.send(page(6, noise[:8]))
    model.send(page(9, noise[:8]))
    model.send(page(6, noise, tlast_beat=None)[:PAGE_BEATS + 1])
    model.send(page(6, noise[:16]))
    model.send(page(6, noise[:PAGE_BYTES], tids=[6] * 200 + [7] + [6] * 311))
    model.send(pages_of(6, data[PAGE_BYTES:]))
    check(model.descriptors == clean.descriptors, "malformed pages change nothing")
    check(model.malformed_pages == 6 and model.good_pages == 3, "malformed pages counted, stream realigned")

    # RESET AND BIST
    first, second = rng.randbytes(PAGE_BYTES), rng.randbytes(2 * PAGE_BYTES)
    fresh = DedupModel()
    fresh.send(pages_of(7, second))

    model = DedupModel()
    model.send(pages_of(7, first, close_last=False))
    model.send(page(7, second[:64]))
    model.reset()
    model.send(pages_of(7, second))
    check(model.descriptors == fresh.descriptors and model.good_pages == 2, "reset restarts every write at offset 0")

    model = DedupModel()
    model.send(pages_of(7, first, close_last=False))
    beats = pages_of(7, second)
    model.send(beats[:100])
    model.bist()
    check(not model.chunk_lost, "BIST waits for the page boundary")
    model.send(beats[100:PAGE_BEATS])
    check(model.chunk_lost and model.open_length(7) == 0, "BIST drops the open chunk and sets chunk lost")
    model.send(pages_of(7, second))
    check(model.descriptors_of(7)[-len(fresh.descriptors):] == fresh.descriptors, "write after BIST starts at offset 0")

    # RANDOM TRAFFIC
    model = DedupModel()
    writes = {context: bytearray() for context in range(4)}
    done = {context: 0 for context in range(4)}
    for _ in range(40):
        context = rng.randrange(4)
        close = rng.random() < 0.2
        chunk = rng.randbytes(PAGE_BYTES)
        writes[context] += chunk
        model.send(page(context, chunk, close=close))
        if close:
            descriptors = model.descriptors_of(context)
            check(covers(descriptors[done[context]:], bytes(writes[context])),
                  f"closed write of context {context} covered")
            done[context] = len(descriptors)
            writes[context] = bytearray()
    sizes = [item.length for item in model.descriptors if not item.close]
    check(all(MIN_CHUNK <= size <= MAX_CHUNK for size in sizes), "chunks that are not last are 1 KiB to 16 KiB")

    # DESCRIPTOR LAYOUT
    item = model.descriptors[0]
    word = item.pack()
    check(word >> 318 == 0 and (word >> 256) & 0x7FFF == item.length and (word >> 311) & 0x3F == item.context,
          "descriptor fields at their bit positions")

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
