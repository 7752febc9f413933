from .chunking import GEAR, MAX_CHUNK, MIN_CHUNK, NORMAL_CHUNK, is_chunk_end, scan
from .ingest import BEAT_BYTES, PAGE_BEATS, PAGE_BYTES, Beat, DedupModel, Descriptor, page

__all__ = [
    "BEAT_BYTES",
    "GEAR",
    "MAX_CHUNK",
    "MIN_CHUNK",
    "NORMAL_CHUNK",
    "PAGE_BEATS",
    "PAGE_BYTES",
    "Beat",
    "DedupModel",
    "Descriptor",
    "is_chunk_end",
    "page",
    "scan",
]
