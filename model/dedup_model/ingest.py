import hashlib
from dataclasses import dataclass, field

from .chunking import scan

BEAT_BYTES = 8
PAGE_BEATS = 512
PAGE_BYTES = BEAT_BYTES * PAGE_BEATS

# DESCRIPTOR FIELDS
LENGTH_LSB = 256
OFFSET_LSB = 271
CONTEXT_LSB = 311
CLOSE_BIT = 317


@dataclass(frozen=True)
class Beat:
    data: bytes
    tid: int
    tlast: bool = False
    tuser: bool = False


@dataclass(frozen=True)
class Descriptor:
    context: int
    offset: int
    length: int
    fingerprint: bytes
    close: bool = False

    def pack(self):
        """The 320-bit desc_data value, with H0 in bits 255:224."""
        word = int.from_bytes(self.fingerprint, "big")
        word |= self.length << LENGTH_LSB
        word |= self.offset << OFFSET_LSB
        word |= self.context << CONTEXT_LSB
        word |= int(self.close) << CLOSE_BIT
        return word


def page(context, data, close=False, tlast_beat=-1, tids=None):
    """Beats of one page as the source sends them.

    tlast_beat indexes the beat that carries tlast, as a Python index, or is
    None for a page without tlast. tids gives each beat's tid and defaults to
    context on every beat.
    """
    if len(data) % BEAT_BYTES:
        raise ValueError("page data must be whole beats")
    count = len(data) // BEAT_BYTES
    if tlast_beat is not None:
        tlast_beat %= count
    beats = []
    for index in range(count):
        last = index == tlast_beat
        beats.append(Beat(
            data=bytes(data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]),
            tid=context if tids is None else tids[index],
            tlast=last,
            tuser=close and last,
        ))
    return beats


@dataclass
class Write:
    hash_value: int = 0
    chunk: bytearray = field(default_factory=bytearray)
    chunk_start: int = 0


class DedupModel:
    """Untimed model of the descriptors that dedup_top gives for an ingest sequence."""

    def __init__(self):
        self.reset()

    # EVENTS
    def reset(self):
        self.descriptors = []
        self.good_pages = 0
        self.malformed_pages = 0
        self.chunk_lost = False
        self._writes = {}
        self._page = []
        self._bist_waiting = False

    def bist(self):
        """BIST starts at the next page boundary, so a page in progress completes first."""
        if self._page:
            self._bist_waiting = True
        else:
            self._end_bist()

    def send(self, beats):
        for beat in beats:
            self.beat(beat)

    def beat(self, beat):
        self._page.append(beat)
        if beat.tlast or len(self._page) == PAGE_BEATS:
            self._end_page()

    # RESULTS
    def descriptors_of(self, context):
        return [item for item in self.descriptors if item.context == context]

    def open_length(self, context):
        write = self._writes.get(context)
        return len(write.chunk) if write else 0

    # PAGES
    def _end_page(self):
        beats = self._page
        self._page = []
        context = beats[0].tid
        good = (
            len(beats) == PAGE_BEATS
            and beats[-1].tlast
            and all(beat.tid == context for beat in beats)
        )
        if good:
            self.good_pages += 1
            self._hash_page(context, b"".join(beat.data for beat in beats), beats[-1].tuser)
        else:
            self.malformed_pages += 1
        if self._bist_waiting:
            self._bist_waiting = False
            self._end_bist()

    def _end_bist(self):
        if any(write.chunk for write in self._writes.values()):
            self.chunk_lost = True
        self._writes.clear()

    def _hash_page(self, context, data, close):
        write = self._writes.setdefault(context, Write())
        write.hash_value, _, ends = scan(write.hash_value, len(write.chunk), data)
        start = 0
        for end in ends:
            write.chunk += data[start:end + 1]
            self._emit(context, write, close and end == len(data) - 1)
            start = end + 1
        write.chunk += data[start:]

        if close:
            if write.chunk:
                self._emit(context, write, True)
            del self._writes[context]

    def _emit(self, context, write, close):
        self.descriptors.append(Descriptor(
            context=context,
            offset=write.chunk_start,
            length=len(write.chunk),
            fingerprint=hashlib.sha256(write.chunk).digest(),
            close=close,
        ))
        write.chunk_start += len(write.chunk)
        write.chunk = bytearray()
