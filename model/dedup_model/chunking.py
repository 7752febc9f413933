WORD_MASK = 0xFFFFFFFF

MIN_CHUNK = 1024
NORMAL_CHUNK = 4096
MAX_CHUNK = 16384

# Twelve hash bits must be zero below NORMAL_CHUNK and eleven from it on.
MASK_BELOW_NORMAL = 0xFFF00000
MASK_FROM_NORMAL = 0xFFE00000


def fmix32(value):
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & WORD_MASK
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & WORD_MASK
    value ^= value >> 16
    return value


GEAR = tuple(fmix32(((index + 1) * 0x9E3779B1) & WORD_MASK) for index in range(256))


def is_chunk_end(hash_value, length):
    if length == MAX_CHUNK:
        return True
    if length < MIN_CHUNK:
        return False
    mask = MASK_BELOW_NORMAL if length < NORMAL_CHUNK else MASK_FROM_NORMAL
    return hash_value & mask == 0


def scan(hash_value, length, data):
    """Run the gear hash over data from the state (hash_value, length).

    Returns the new state and the index in data of the last byte of every
    chunk that ends there. length counts the bytes of the open chunk.
    """
    ends = []
    for index, byte in enumerate(data):
        hash_value = ((hash_value << 1) + GEAR[byte]) & WORD_MASK
        length += 1
        if is_chunk_end(hash_value, length):
            ends.append(index)
            length = 0
    return hash_value, length, ends
