# ----------------------------------------------------------------------------
# agu_model.py  Reference model of the Platte-AGU streams
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass

LINES = 2048
BANKS = 8
LANES = 8
FILTER_ROWS = 256
BLOCK_ROWS = 64
CREDITS = 16
ID_VALUE = 0x50410101

# Built depth of the reuse window (Platte-AGU specification, section 1). The
# cases must be written again if the default of the design changes. Counts
# that follow from the windows are written for every legal depth.
WINDOW_DEPTH = 3
WINDOW_DEPTHS = (1, 2, 3)

# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

# Field name, least significant bit, width
DESCRIPTOR_FIELDS = [
    ("act_base", 0, 11),
    ("flt_base", 16, 8),
    ("flt_keep", 24, 1),
    ("groups", 32, 6),
    ("in_height", 48, 11),
    ("in_width", 64, 11),
    ("row_pitch", 80, 11),
    ("out_height", 96, 11),
    ("out_width", 112, 11),
    ("kernel_h", 128, 4),
    ("kernel_w", 132, 4),
    ("stride_y", 136, 4),
    ("stride_x", 140, 4),
    ("dilation_y", 144, 4),
    ("dilation_x", 148, 4),
    ("pad_top", 152, 4),
    ("pad_left", 156, 4),
]


@dataclass
class Descriptor:
    act_base: int = 0
    flt_base: int = 0
    flt_keep: int = 0
    groups: int = 8
    in_height: int = 1
    in_width: int = 1
    row_pitch: int = 1
    out_height: int = 1
    out_width: int = 1
    kernel_h: int = 1
    kernel_w: int = 1
    stride_y: int = 1
    stride_x: int = 1
    dilation_y: int = 1
    dilation_x: int = 1
    pad_top: int = 0
    pad_left: int = 0

    def encode(self, filler=0):
        # Bits that no field names carry the filler pattern, which the
        # engine must ignore.
        value = filler & ((1 << 256) - 1)
        for name, lsb, width in DESCRIPTOR_FIELDS:
            field = getattr(self, name)
            if not 0 <= field < (1 << width):
                raise ValueError(f"{name}={field} does not fit {width} bits")
            mask = ((1 << width) - 1) << lsb
            value = (value & ~mask) | (field << lsb)
        return value

    @classmethod
    def decode(cls, value):
        args = {}
        for name, lsb, width in DESCRIPTOR_FIELDS:
            args[name] = (value >> lsb) & ((1 << width) - 1)
        return cls(**args)

    def check_range(self):
        assert self.groups in (1, 2, 4) or 8 <= self.groups <= 63
        for name in ("in_height", "in_width", "row_pitch", "out_height", "out_width"):
            assert 1 <= getattr(self, name) <= 2047, name
        assert 1 <= self.kernel_h <= 15 and 1 <= self.kernel_w <= 15
        assert self.row_pitch >= self.in_width

    @property
    def taps(self):
        return self.kernel_h * self.kernel_w

    @property
    def blocks(self):
        if self.groups >= 8:
            return self.taps * ((self.groups + 7) // 8)
        packed = 8 // self.groups
        return (self.taps + packed - 1) // packed

    @property
    def pixels(self):
        return self.out_height * self.out_width

    @property
    def act_count(self):
        return self.blocks * self.pixels

    @property
    def flt_count(self):
        return self.blocks * BLOCK_ROWS

    def lane_map(self, block):
        """Tap and channel group of every lane of a block, None if unused."""
        lanes = []
        for lane in range(LANES):
            if self.groups >= 8:
                per_tap = (self.groups + 7) // 8
                tap = block // per_tap
                group = 8 * (block % per_tap) + lane
            else:
                packed = 8 // self.groups
                tap = block * packed + lane // self.groups
                group = lane % self.groups
            if group >= self.groups or tap >= self.taps:
                lanes.append(None)
            else:
                lanes.append((tap, group))
        return lanes

    def line(self, iy, ix, group):
        offset = (iy * self.row_pitch + ix) * self.groups + group
        return (self.act_base + offset) % LINES

    def step_lines(self, lane_map, oy, ox):
        """Logical line of every lane of one step, None for zeros."""
        lines = []
        for entry in lane_map:
            if entry is None:
                lines.append(None)
                continue
            tap, group = entry
            ky, kx = divmod(tap, self.kernel_w)
            iy = oy * self.stride_y + ky * self.dilation_y - self.pad_top
            ix = ox * self.stride_x + kx * self.dilation_x - self.pad_left
            if 0 <= iy < self.in_height and 0 <= ix < self.in_width:
                lines.append(self.line(iy, ix, group))
            else:
                lines.append(None)
        return lines

    def steps(self):
        """Every step in stream order: (block, lines, act_last, desc_done)."""
        for block in range(self.blocks):
            lane_map = self.lane_map(block)
            for oy in range(self.out_height):
                for ox in range(self.out_width):
                    last = oy == self.out_height - 1 and ox == self.out_width - 1
                    done = last and block == self.blocks - 1
                    yield block, self.step_lines(lane_map, oy, ox), last, done

    def filter_rows(self):
        """Filter row of every filter vector, block by block."""
        rows = []
        for block in range(self.blocks):
            for row in range(BLOCK_ROWS):
                rows.append((self.flt_base + BLOCK_ROWS * block + row) % FILTER_ROWS)
        return rows

    def lines_read(self):
        read = set()
        for _, lines, _, _ in self.steps():
            read.update(line for line in lines if line is not None)
        return read


# ----------------------------------------------------------------------------
# Streams with data
# ----------------------------------------------------------------------------

def activation_vectors(desc, tile):
    """Activation vectors of a descriptor over a tile of 2,048 line values."""
    vectors = []
    for _, lines, last, done in desc.steps():
        data = 0
        for lane, line in enumerate(lines):
            if line is not None:
                data |= tile[line] << (128 * lane)
        vectors.append((data, last, done))
    return vectors


def filter_vectors(desc, rows):
    """Filter vectors of a descriptor over resident rows of 512 bits."""
    vectors = []
    for index, row in enumerate(desc.filter_rows()):
        vectors.append((rows[row], index % BLOCK_ROWS == BLOCK_ROWS - 1))
    return vectors


# ----------------------------------------------------------------------------
# Step sources, conflicts and merges
# ----------------------------------------------------------------------------

def step_sources(lines):
    """Distinct lines of a step per bank, each with its lanes in lane order."""
    banks = {}
    for lane, line in enumerate(lines):
        if line is None:
            continue
        bank = banks.setdefault(line % BANKS, {})
        bank.setdefault(line, []).append(lane)
    return banks


def step_cycles(lines):
    """Cycles a step takes: one source per bank and cycle."""
    banks = step_sources(lines)
    if not banks:
        return 1
    return max(len(sources) for sources in banks.values())


def step_merged(lines):
    merged = 0
    for sources in step_sources(lines).values():
        for lanes in sources.values():
            merged += len(lanes) - 1
    return merged


# ----------------------------------------------------------------------------
# Reuse window
# ----------------------------------------------------------------------------

class Window:
    """Reuse windows of all banks, as the Platte-AGU specification builds them.

    Each bank keeps the last `depth` lines read from it in ways that a
    pointer replaces in FIFO order. Only a read moves the pointer, so a way
    emptied by a fill is refilled when the pointer comes round to it. A tag
    is entered at the grant of its read, and in every cycle the lowest
    pending lane of a bank chooses the one source of that bank.

    While WINDOW_CONTROL.window_disable is 1 every way is empty and a read
    enters no tag, but it still moves the pointer. Every lane is then a read,
    so no lane counts in WINDOW_HITS.
    """

    def __init__(self, depth=WINDOW_DEPTH):
        self.depth = depth
        self.disabled = False
        self.flush()

    def flush(self):
        self.ways = [[None] * self.depth for _ in range(BANKS)]
        self.pointer = [0] * BANKS

    def set_disabled(self, disabled):
        if disabled:
            self.ways = [[None] * self.depth for _ in range(BANKS)]
        self.disabled = disabled

    def holds(self, line):
        return line in self.ways[line % BANKS]

    def insert(self, line):
        bank = line % BANKS
        if not self.disabled:
            self.ways[bank][self.pointer[bank]] = line
        self.pointer[bank] = (self.pointer[bank] + 1) % self.depth

    def clear_line(self, line):
        bank = line % BANKS
        self.ways[bank] = [None if way == line else way for way in self.ways[bank]]

    def step(self, lines):
        """Serve one step and return the lanes served from the window."""
        pending = step_sources(lines)
        lane_hits = 0
        while any(pending.values()):
            for sources in pending.values():
                if not sources:
                    continue
                chosen = min(sources, key=lambda line: sources[line][0])
                if self.holds(chosen):
                    lane_hits += len(sources[chosen])
                else:
                    self.insert(chosen)
                del sources[chosen]
        return lane_hits


# ----------------------------------------------------------------------------
# Filter ring
# ----------------------------------------------------------------------------

class FilterRing:
    """Beats written to each filter row and the read position of each row.

    The k-th read of a row with flt_keep 0 returns the k-th beat written to
    it, because a beat to a full row waits for the read.
    """

    def __init__(self):
        self.writes = [[] for _ in range(FILTER_ROWS)]
        self.position = [0] * FILTER_ROWS
        self.reads = []

    def write(self, row, beat):
        self.writes[row].append(beat)

    def read(self, row, keep):
        # Resolved later, since ring refills may be queued after the read
        self.reads.append((row, self.position[row]))
        if not keep:
            self.position[row] += 1
        return len(self.reads) - 1

    def clear(self):
        """Every full flag cleared: a resident beat is dropped."""
        for row in range(FILTER_ROWS):
            if len(self.writes[row]) > self.position[row]:
                self.position[row] += 1

    def drop_all(self):
        """Reset or memory test: nothing resident, nothing pending."""
        for row in range(FILTER_ROWS):
            self.position[row] = len(self.writes[row])

    def full_rows(self):
        return sum(1 for row in range(FILTER_ROWS)
                   if len(self.writes[row]) > self.position[row])

    def resolve(self, handle):
        row, position = self.reads[handle]
        if position >= len(self.writes[row]):
            raise ValueError(f"filter row {row} read {position} has no beat")
        return self.writes[row][position]


# ----------------------------------------------------------------------------
# Streams of one descriptor of a run
# ----------------------------------------------------------------------------

def main(folder, index):
    """Print the vectors of descriptor INDEX of the run in FOLDER.

    Every fill beat of the run is applied in file order, so lines written more
    than once show their last data.
    """
    with open(f"{folder}/desc.hex") as text:
        words = [int(line.split()[0], 16) for line in text if line.strip()]
    desc = Descriptor.decode(words[index] & ((1 << 256) - 1))
    tile = [0] * LINES
    rows = [0] * FILTER_ROWS
    with open(f"{folder}/fill.hex") as text:
        for line in text:
            word = int(line.split()[0], 16)
            address, data = word >> 512, word & ((1 << 512) - 1)
            for part in range(4):
                value = (data >> (128 * part)) & ((1 << 128) - 1)
                if address & 0x200:
                    rows[address & 0xFF] = data
                else:
                    tile[4 * (address & 0x1FF) + part] = value
    print(desc)
    for number, (data, last, done) in enumerate(activation_vectors(desc, tile)):
        lanes = " ".join(f"{(data >> (128 * lane + 96)) & 0xFFFFFFFF:08x}" for lane in range(LANES))
        print(f"act {number:5d}  {lanes}  last {int(last)} done {int(done)}")
    for number, (data, last) in enumerate(filter_vectors(desc, rows)):
        print(f"flt {number:5d}  {data >> 480:08x}  last {int(last)}")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]))
