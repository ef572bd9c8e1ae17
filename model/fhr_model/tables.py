# Stream and sequence tables

TABLE_ENTRIES = 256
ERROR_COUNT_MAX = 0xFFFF


def stream_entry(lane, carrier, tag, valid=True, spare=0):
    return (int(valid) << 31) | (spare & 0x7FFF0000) | (tag & 0xFF) << 8 | (lane & 0x7) << 4 | (carrier & 0xF)


def sequence_entry(expected, errors=0, seen=True):
    return (int(seen) << 31) | (errors & 0xFFFF) << 8 | (expected & 0xFF)


def split_eaxc(eaxc_id):
    return eaxc_id & 0xFF, (eaxc_id >> 8) & 0xFF


class StreamTable:
    def __init__(self):
        self.entries = [0] * TABLE_ENTRIES

    def clear(self):
        self.entries = [0] * TABLE_ENTRIES

    def lookup(self, eaxc_id):
        index, tag = split_eaxc(eaxc_id)
        entry = self.entries[index]
        if not entry >> 31 or (entry >> 8) & 0xFF != tag:
            return None
        return (entry >> 4) & 0x7, entry & 0xF


class SequenceTable:
    def __init__(self):
        self.entries = [0] * TABLE_ENTRIES

    def clear(self):
        self.entries = [0] * TABLE_ENTRIES

    def check(self, eaxc_id, sequence):
        index, _ = split_eaxc(eaxc_id)
        entry = self.entries[index]
        seen = entry >> 31
        errors = (entry >> 8) & 0xFFFF
        expected = entry & 0xFF

        error = bool(seen) and sequence != expected
        if error:
            errors = min(errors + 1, ERROR_COUNT_MAX)

        # Write-back zeroes every bit outside the three fields
        self.entries[index] = sequence_entry((sequence + 1) & 0xFF, errors)
        return error
