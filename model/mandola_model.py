import sys

MASKS = (
    0x9E3779B97F4A7C15,
    0xBF58476D1CE4E5B9,
    0x94D049BB133111EB,
    0xD6E8FEB86659FD93,
    0xA0761D6478BD642F,
    0xE7037ED1A0B428DB,
    0x8EBC6AF09C88C6E3,
    0x589965CC75374CC3,
    0x1D8E4E27C47D124F,
    0xC2B2AE3D27D4EB4F,
)

ENTRIES = 1024
BUCKETS = 1024
COUNT_MASK = (1 << 24) - 1

BUILD_START = 1
BUILD_ROW = 2
PROBE_ROW = 3
PROBE_END = 4

SURVIVOR = 1
MATCH = 2
NULL_PADDED = 3
TRAILER = 15

# BUILD_START [1:0]; 3 is also a left outer join
ANTI_JOIN = 0
LEFT_OUTER = 1
NOT_EXISTS = 2


def bucket(key):
    value = 0
    for bit, mask in enumerate(MASKS):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def opcode(beat):
    return (beat >> 124) & 0xF


def row_fields(beat):
    key = beat & ((1 << 64) - 1)
    row = (beat >> 64) & ((1 << 40) - 1)
    null = (beat >> 104) & 1
    return key, row, null


def survivor(key, row, null):
    return (SURVIVOR << 124) | (null << 104) | (key << 40) | row


def match(probe_row, build_row):
    return (MATCH << 124) | (build_row << 40) | probe_row


def null_padded(probe_row):
    return (NULL_PADDED << 124) | probe_row


def trailer(probes, results, overflow, held_null, empty, mode, abort=0):
    return ((TRAILER << 124) | (int(mode == NOT_EXISTS) << 53) | (abort << 52)
            | (int(mode == LEFT_OUTER) << 51) | (empty << 50)
            | (held_null << 49) | (overflow << 48)
            | ((results & COUNT_MASK) << 24) | (probes & COUNT_MASK))


class Engine:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.mode = ANTI_JOIN
        self.clear_table()
        self.probes = 0
        self.results = 0

    def clear_table(self):
        self.empty = 1
        self.held_null = 0
        self.overflow = 0
        self.keys = []
        self.rows = []
        self.next = []
        self.head = [None] * BUCKETS

    def chain(self, key):
        entry = self.head[bucket(key)]
        while entry is not None:
            yield entry
            entry = self.next[entry]

    def build_row(self, key, row, null):
        self.empty = 0
        if null:
            self.held_null = 1
            return
        if len(self.keys) == ENTRIES:
            self.overflow = 1
            return
        slot = bucket(key)
        self.keys.append(key)
        self.rows.append(row)
        self.next.append(self.head[slot])
        self.head[slot] = len(self.keys) - 1

    def probe(self, key, row, null):
        """Result rows of one probe and the number of entries its walk reads.

        A left outer walk reads the whole chain. An anti-join walk may stop
        at its first match, so it is counted up to and including that entry.
        """
        read = 0
        matches = []
        if not null:
            for entry in self.chain(key):
                read += 1
                if self.keys[entry] == key:
                    matches.append(self.rows[entry])
                    if self.mode != LEFT_OUTER:
                        break
        if self.mode == LEFT_OUTER:
            if matches:
                return [match(row, build) for build in matches], read
            return [null_padded(row)], read
        if self.mode == NOT_EXISTS:
            if matches:
                return [], read
            return [survivor(key, row, null)], read
        if self.empty:
            return [survivor(key, row, null)], read
        if self.held_null or null or matches:
            return [], read
        return [survivor(key, row, null)], read

    def step(self, beat):
        """Execute one ingress beat: returns its output beats and entries read."""
        code = opcode(beat)
        if code == BUILD_START:
            field = beat & 3
            self.mode = LEFT_OUTER if field & 1 else field
            self.clear_table()
            return [], 0
        if code == BUILD_ROW:
            self.build_row(*row_fields(beat))
            return [], 0
        if code == PROBE_ROW:
            self.probes += 1
            out, read = self.probe(*row_fields(beat))
            self.results += len(out)
            return out, read
        if code == PROBE_END:
            out = [trailer(self.probes, self.results, self.overflow,
                           self.held_null, self.empty, self.mode)]
            self.probes = 0
            self.results = 0
            return out, 0
        return [], 0

    def run(self, beats):
        out = []
        reads = []
        for beat in beats:
            rows, read = self.step(beat)
            out.extend(rows)
            reads.append(read)
        return out, reads


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: mandola_model.py BEATS_HEX\n")
        return 2
    beats = []
    with open(argv[1]) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                beats.append(int(text, 16) & ((1 << 128) - 1))
    out, _ = Engine().run(beats)
    for beat in out:
        print("%032x" % beat)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
