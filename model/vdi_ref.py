#!/usr/bin/env python3
import sys

TAG_MASK = 0xFFFF
HALF_RANGE = 32768
WINDOW = 512
MARKER_XY = 0xFFFF
COUNT_MASK = 0xFFFFFFFF
COUNTER_MAX = 0xFFFFFFFF

# REGISTER MAP
CONTROL = 0x000
START = 0x001
X_ORIGIN = 0x002
Y_ORIGIN = 0x003
BIN_SHIFT = 0x004
STATUS = 0x005
LATE = 0x006
FRAME = 0x007
MARKER_ERR = 0x008
REGION_BASE = 0x100
MAP_BASE = 0x800

FIELD_MASKS = {
    CONTROL: 0x1,
    X_ORIGIN: 0xFFFF,
    Y_ORIGIN: 0xFFFF,
    BIN_SHIFT: 0xF,
}


class UndefinedMap(Exception):
    pass


def marker_word(tag):
    return ((tag & TAG_MASK) << 32) | (MARKER_XY << 16) | MARKER_XY


def event_word(tag, x, y):
    return ((tag & TAG_MASK) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def split_word(word):
    return (word >> 32) & TAG_MASK, (word >> 16) & 0xFFFF, word & 0xFFFF


def map_place(bx, by):
    """Map word and nibble of a binned pixel."""
    word = ((by & 1) << 9) | ((bx & 1) << 8) | (((by >> 1) & 63) << 2) | ((bx >> 5) & 3)
    return word, (bx >> 1) & 15


def map_bank(bx, by):
    return ((by & 1) << 1) | (bx & 1)


def region_labels(value):
    labels = []
    if value & 0x08:
        labels.append(value & 0x7)
    if value & 0x80 and (value >> 4) & 0x7 not in labels:
        labels.append((value >> 4) & 0x7)
    return labels


def ahead(a, b):
    """True when tag a is at or after tag b by the half-range compare."""
    return ((a - b) & TAG_MASK) < HALF_RANGE


class Integrator:
    """Untimed model of what is seen at the ports: lane words and register
    accesses in, drained positions and register read data out."""

    def __init__(self):
        self.map_low = [None] * 1024
        self.map_high = [None] * 1024
        self.staging = None
        self.results = []
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.control = 0
        self.start = 0
        self.fields = {X_ORIGIN: 0, Y_ORIGIN: 0, BIN_SHIFT: 0}
        self.region = [0] * 16
        self.late = 0
        self.frame = 0
        self.marker_err = 0
        self.base = 0
        self.pointer = [TAG_MASK] * 4
        self.counts = {}
        self.pending = [[] for _ in range(4)]

    def reg_reset(self):
        """A register-port reset alone changes nothing in the core."""

    # REGISTER PORT

    def idle(self):
        """Every pointer at B - 1 and no accepted event at or after B. Drains
        and result beats take no time here, so neither can be outstanding."""
        closing = (self.base - 1) & TAG_MASK
        held = any(ahead(tag, self.base) for tag in self.counts)
        return all(pointer == closing for pointer in self.pointer) and not held

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in FIELD_MASKS:
            if address == CONTROL:
                self.control = data & 1
            else:
                self.fields[address] = data & FIELD_MASKS[address]
        elif address == START:
            if self.idle():
                self.start = data & TAG_MASK
                self.base = self.start
                self.pointer = [(self.start - 1) & TAG_MASK] * 4
        elif address == LATE:
            self.late = 0
        elif address == FRAME:
            self.frame = 0
        elif address == MARKER_ERR:
            self.marker_err = 0
        elif REGION_BASE <= address < REGION_BASE + 16:
            self.region[address - REGION_BASE] = data & 0xFF
        elif address >= MAP_BASE:
            window = address - MAP_BASE
            word = window >> 1
            if window & 1:
                self.map_low[word] = self.staging
                self.map_high[word] = data
            else:
                self.staging = data
        self.run()

    def read(self, address):
        """Read data, or None where the specification leaves it undefined."""
        if address == CONTROL:
            return self.control
        if address == START:
            return self.start
        if address in self.fields:
            return self.fields[address]
        if address == STATUS:
            return (self.base << 16) | (1 if self.idle() else 0)
        if address == LATE:
            return self.late
        if address == FRAME:
            return self.frame
        if address == MARKER_ERR:
            return self.marker_err
        if REGION_BASE <= address < REGION_BASE + 16:
            return self.region[address - REGION_BASE]
        if address >= MAP_BASE:
            window = address - MAP_BASE
            halves = self.map_high if window & 1 else self.map_low
            return halves[window >> 1]
        return 0

    # LANES

    def offer(self, lane, word):
        self.pending[lane].append(word)
        self.run()

    def offer_all(self, streams):
        for lane, words in enumerate(streams):
            self.pending[lane].extend(words)
        self.run()

    def stalled(self):
        return [len(words) for words in self.pending]

    def run(self):
        progress = True
        while progress:
            progress = False
            if not self.control:
                break
            for lane in range(4):
                while self.pending[lane] and self.judge(lane, self.pending[lane][0]):
                    self.pending[lane].pop(0)
                    progress = True
                    self.drain()

    def judge(self, lane, word):
        """Apply one lane word; False when the lane stalls on it."""
        tag, y, x = split_word(word)
        distance = (tag - self.base) & TAG_MASK
        if x == MARKER_XY and y == MARKER_XY:
            advance = (tag - self.pointer[lane]) & TAG_MASK
            if advance == 0 or advance >= HALF_RANGE:
                self.marker_err = min(self.marker_err + 1, COUNTER_MAX)
                return True
            if distance >= HALF_RANGE:
                return False
            self.pointer[lane] = tag
            return True

        if WINDOW <= distance < HALF_RANGE:
            return False
        # A pointer may stand up to B + 32767, so the lane's own 512 positions can lie
        # 32768 or more past B and are still newer than the window.
        advance = (tag - self.pointer[lane]) & TAG_MASK
        if distance >= HALF_RANGE and 1 <= advance <= WINDOW:
            return False
        if distance >= HALF_RANGE or ahead(self.pointer[lane], tag):
            self.late = min(self.late + 1, COUNTER_MAX)
            return True

        pixel = self.bin(x, y)
        if pixel is None:
            self.frame = min(self.frame + 1, COUNTER_MAX)
            return True
        code = self.lookup(*pixel)
        counts = self.counts.setdefault(tag, [0] * 8)
        for label in region_labels(self.region[code]):
            counts[label] = (counts[label] + 1) & COUNT_MASK
        return True

    def bin(self, x, y):
        dx = x - self.fields[X_ORIGIN]
        dy = y - self.fields[Y_ORIGIN]
        if dx < 0 or dy < 0:
            return None
        bx = dx >> self.fields[BIN_SHIFT]
        by = dy >> self.fields[BIN_SHIFT]
        if bx > 127 or by > 127:
            return None
        return bx, by

    def lookup(self, bx, by):
        word, nibble = map_place(bx, by)
        half = self.map_high[word] if nibble >= 8 else self.map_low[word]
        if half is None:
            raise UndefinedMap(f"map word {word} half {nibble >= 8:d} was never written")
        return (half >> (4 * (nibble & 7))) & 0xF

    # DRAIN

    def drain(self):
        while all(ahead(pointer, self.base) for pointer in self.pointer):
            counts = self.counts.pop(self.base, [0] * 8)
            self.results.append((self.base, tuple(counts)))
            self.base = (self.base + 1) & TAG_MASK

    def beats(self):
        """Result beats as (tuser, tlast, tdata)."""
        stream = []
        for tag, counts in self.results:
            for beat in range(2):
                data = 0
                for k in range(4):
                    data |= counts[4 * beat + k] << (32 * k)
                stream.append((tag, beat, data))
        return stream


# CASE FILES

def run_case(lines, model=None):
    """Run a case in the line format of tests/cases and return the model.

    Lines are 'write ADDR DATA', 'read ADDR EXPECTED', 'event LANE TAG X Y',
    'marker LANE TAG', 'core_reset', 'drained TAG C0 .. C7' (that position
    has drained with these counts), 'base TAG' and 'stalled LANE WORDS' (words
    waiting in that lane). Numbers may be decimal or 0x hexadecimal, and '#'
    starts a comment."""
    model = model or Integrator()
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        command, values = fields[0], [int(value, 0) for value in fields[1:]]
        if command == "write":
            model.write(*values)
        elif command == "read":
            seen = model.read(values[0])
            if seen != values[1]:
                raise AssertionError(f"line {number}: read {values[0]:#x} gave {seen}, expected {values[1]}")
        elif command == "event":
            lane, tag, x, y = values
            model.offer(lane, event_word(tag, x, y))
        elif command == "marker":
            lane, tag = values
            model.offer(lane, marker_word(tag))
        elif command == "core_reset":
            model.core_reset()
        elif command == "drained":
            found = [counts for tag, counts in model.results if tag == values[0]]
            if found != [tuple(values[1:])]:
                raise AssertionError(f"line {number}: position {values[0]} drained as {found}")
        elif command == "base":
            if model.base != values[0]:
                raise AssertionError(f"line {number}: base is {model.base}, expected {values[0]}")
        elif command == "stalled":
            waiting = len(model.pending[values[0]])
            if waiting != values[1]:
                raise AssertionError(f"line {number}: lane {values[0]} holds {waiting} words, expected {values[1]}")
        else:
            raise ValueError(f"line {number}: unknown command {command}")
    return model


def main(argv):
    if len(argv) != 2:
        print("usage: vdi_ref.py CASE", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        model = run_case(handle.readlines())
    for tag, counts in model.results:
        print(f"drain {tag} " + " ".join(str(count) for count in counts))
    print(f"late {model.late} frame {model.frame} marker_err {model.marker_err}")
    print(f"base {model.base} stalled {model.stalled()}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
