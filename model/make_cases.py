#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Writes the testbench runs under tests/cases
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

from agu_model import (BLOCK_ROWS, FILTER_ROWS, ID_VALUE, LINES, WINDOW_DEPTH,
                       WINDOW_DEPTHS, Descriptor, FilterRing, Window, step_cycles,
                       step_merged)

# ----------------------------------------------------------------------------
# Bench program
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_FILL = 0x01
OP_DESC = 0x02
OP_WAIT_FILL = 0x03
OP_WAIT_DESC = 0x04
OP_WAIT_VECTORS = 0x05
OP_WAIT_IDLE = 0x06
OP_WAIT_CYCLES = 0x07
OP_REG_WRITE = 0x08
OP_REG_READ = 0x09
OP_RESET_ASSERT = 0x0A
OP_RESET_RELEASE = 0x0B
OP_REG_RESET = 0x0C
OP_ARRAY = 0x0D
OP_DRIVER = 0x0E
OP_MEASURE = 0x0F
OP_WAIT_BIST = 0x10
OP_STATUS = 0x11
OP_FILL_BLOCKED = 0x12
OP_REG_SYNC = 0x13
OP_BUSY_CHECK = 0x14
OP_NOTE = 0x15
OP_REG_CLOCK = 0x16
OP_RESET_ACCESS = 0x17
OP_FILL_AHEAD = 0x18

# Register flags
REG_NOWAIT = 0x1
REG_FIGURE = 0x2
REG_SAME = 0x4
REG_DEPTH = 0x10
REG_ACROSS = 0x20
REG_GREATER = 0x40
REG_UNLESS_DISABLED = 0x80

# Array model
ARRAY_FREE = 0
ARRAY_GATED = 1
ARRAY_HOLD = 2

# Registers
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
BIST_CONTROL = 0x03
BIST_STATUS = 0x04
FILTER_ROWS_REG = 0x05
DESC_COUNT = 0x08
ACT_VECTORS = 0x09
FLT_VECTORS = 0x0A
BUSY_CYCLES = 0x0B
CONFLICT_CYCLES = 0x0C
WINDOW_HITS = 0x0D
MERGED_LANES = 0x0E
FILL_BEATS = 0x0F
WINDOW_CONTROL = 0x11
COUNTERS = [DESC_COUNT, ACT_VECTORS, FLT_VECTORS, CONFLICT_CYCLES,
            WINDOW_HITS, MERGED_LANES, FILL_BEATS]
COUNTER_NAMES = {DESC_COUNT: "DESC_COUNT", ACT_VECTORS: "ACT_VECTORS",
                 FLT_VECTORS: "FLT_VECTORS", BUSY_CYCLES: "BUSY_CYCLES",
                 CONFLICT_CYCLES: "CONFLICT_CYCLES", WINDOW_HITS: "WINDOW_HITS",
                 MERGED_LANES: "MERGED_LANES", FILL_BEATS: "FILL_BEATS"}

BIST_PASSED = 0x00010000

# Bench array sizes
MAX_PROGRAM = 1024
MAX_DESC = 512
MAX_FILL = 8192
MAX_ACT = 16384
MAX_FLT = 16384
MAX_NAMES = 64
MAX_DEPTH = 64

# Filter token of a vector that a reset cuts off before it can be sent
NO_BEAT = 0xFFFF

# Steps of a descriptor that a WINDOW_CONTROL write lands among. The write
# reaches the core within about 20 cycles of the wait that raises it.
LANDING_STEPS = 128


class Case:
    """One bench run: its program, data and expected streams."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.program = []
        self.beats = []
        self.descs = []
        self.act = []
        self.flt = []
        self.names = []
        self.depth_reads = []
        self.readable = [False] * LINES
        self.pending_lines = []
        self.ring = FilterRing()
        self.flt_resolved = {}
        self.windows = {depth: Window(depth) for depth in WINDOW_DEPTHS}
        self.windows_known = True
        self.window_bit_known = True
        self.window_write_pending = None
        self.landing_lines = set()
        self.conflicts_known = True
        self.busy = False
        self.count_enable = True
        self.counters = {}
        self.clear_counters()
        self.generation = 0
        self.ring_cursor = 0
        self.cycles = 0
        self.notes = []
        self.latency_checks = 0
        self.kept = None
        self.waiting = []
        self.untested = None

    # ------------------------------------------------------------------------
    # Program words
    # ------------------------------------------------------------------------

    def op(self, code, a=0, b=0, c=0, d=0, comment=""):
        word = (code << 120) | ((d & 0xFFFFFF) << 96) | ((c & 0xFFFFFFFF) << 64)
        word |= ((b & 0xFFFFFFFF) << 32) | (a & 0xFFFFFFFF)
        self.program.append((word, comment))

    def name_index(self, text):
        if text not in self.names:
            assert len(text) <= 32
            self.names.append(text)
        return self.names.index(text)

    def note(self, text):
        self.op(OP_NOTE, self.name_index(text), comment=text)

    # ------------------------------------------------------------------------
    # Fills
    # ------------------------------------------------------------------------

    def line_value(self, line):
        return (line << 112) | ((self.generation & 0xFFFF) << 96) | self.random.getrandbits(96)

    def fill_beats(self, beats, comment, ahead=False):
        """Activation beats by beat number (0-511). Beats ahead go behind the
        beat on offer, in front of those still queued."""
        self.generation += 1
        first = len(self.beats)
        for beat in beats:
            data = 0
            for index in range(4):
                line = 4 * beat + index
                data |= self.line_value(line) << (128 * index)
                self.pending_lines.append((line, self.readable[line]))
                self.readable[line] = True
                for window in self.windows.values():
                    window.clear_line(line)
            self.beats.append((beat, data))
            if self.kept is not None:
                self.hold_beat(beat)
        if self.busy:
            # The order against steps in flight is open, so conflicts and hits
            # are no longer predicted.
            self.windows_known = False
            self.conflicts_known = False
        self.count("fill", len(beats))
        self.op(OP_FILL_AHEAD if ahead else OP_FILL, first, len(beats), comment=comment)
        self.cycles += len(beats)

    def fill_lines(self, lines, comment="activation fill"):
        beats = sorted({line // 4 for line in lines})
        self.fill_beats(beats, comment)

    def fill_range(self, first, count, comment="activation fill"):
        self.fill_lines(range(first, first + count), comment)

    def fill_for(self, descs, comment="tile fill"):
        lines = set()
        for desc in descs:
            lines |= desc.lines_read()
        self.fill_lines(lines, comment)

    def fill_rows(self, rows, comment="filter fill", values=None, after_test=False):
        """Rows after_test belong to a descriptor taken after the test and
        wait at the DMA until it ends."""
        first = len(self.beats)
        for position, row in enumerate(rows):
            beat = len(self.beats)
            if values is not None:
                data = values[position]
            else:
                data = 0
                for bank in range(4):
                    line = (beat << 112) | (bank << 104) | self.random.getrandbits(104)
                    data |= line << (128 * bank)
            # Bit 8 of a filter beat address is ignored
            address = 0x200 | (self.random.getrandbits(1) << 8) | row
            self.beats.append((address, data))
            self.ring.write(row, beat)
            if self.kept is not None and not after_test:
                self.hold_row()
        self.count("fill", len(rows))
        self.op(OP_FILL, first, len(rows), comment=comment)
        self.cycles += len(rows)

    def fill_blocks(self, base, blocks, comment="filter blocks"):
        rows = [(base + row) % FILTER_ROWS for row in range(BLOCK_ROWS * blocks)]
        self.fill_rows(rows, comment)

    # ------------------------------------------------------------------------
    # Descriptors
    # ------------------------------------------------------------------------

    def issue(self, descs, comment="descriptors"):
        first = len(self.descs)
        for desc in descs:
            self.issue_one(desc)
        self.op(OP_DESC, first, len(descs), comment=comment)
        self.busy = True
        return first

    def issue_one(self, desc):
        desc.check_range()
        value = desc.encode(filler=self.random.getrandbits(256))
        assert Descriptor.decode(value) == desc
        self.descs.append((value, desc.act_count, desc.flt_count))
        conflicts = 0
        merged = 0
        hits = dict.fromkeys(WINDOW_DEPTHS, 0)
        if not self.window_bit_known:
            self.windows_known = False
        for _, lines, last, done in desc.steps():
            for line in lines:
                if line is not None and not self.readable[line]:
                    raise ValueError(f"{self.name}: line {line} read before it is filled")
                if line in self.landing_lines:
                    raise ValueError(f"{self.name}: line {line} may still be in a window after a clear")
            self.act.append((lines, last, done))
            cycles = step_cycles(lines)
            conflicts += cycles - 1
            merged += step_merged(lines)
            self.cycles += cycles
            for depth, window in self.windows.items():
                hits[depth] += window.step(lines)
        for index, row in enumerate(desc.filter_rows()):
            handle = self.ring.read(row, desc.flt_keep)
            self.flt.append((handle, index % BLOCK_ROWS == BLOCK_ROWS - 1))
        self.count("desc", 1)
        self.count("act", desc.act_count)
        self.count("flt", desc.flt_count)
        self.count("conflict", conflicts if self.conflicts_known else None)
        self.count("merged", merged)
        for depth in WINDOW_DEPTHS:
            self.count(f"hits{depth}", hits[depth] if self.windows_known else None)

    def stream(self, desc):
        """Place a flt_keep 0 descriptor next on the streaming ring."""
        desc.flt_base = self.ring_cursor
        desc.flt_keep = 0
        self.ring_cursor = (self.ring_cursor + BLOCK_ROWS * desc.blocks) % FILTER_ROWS
        return desc

    def stream_rows(self, descs):
        rows = []
        for desc in descs:
            rows += desc.filter_rows()
        return rows

    # ------------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------------

    def clear_counters(self):
        self.counters = {"desc": 0, "act": 0, "flt": 0, "conflict": 0,
                         "merged": 0, "fill": 0}
        for depth in WINDOW_DEPTHS:
            self.counters[f"hits{depth}"] = 0

    def count(self, name, amount):
        if not self.count_enable:
            return
        if amount is None or self.counters[name] is None:
            self.counters[name] = None
        else:
            self.counters[name] += amount

    def expected_counter(self, address, depth=WINDOW_DEPTH):
        key = {DESC_COUNT: "desc", ACT_VECTORS: "act", FLT_VECTORS: "flt",
               CONFLICT_CYCLES: "conflict", MERGED_LANES: "merged",
               FILL_BEATS: "fill", WINDOW_HITS: f"hits{depth}"}[address]
        return self.counters[key]

    def read_counters(self, addresses=COUNTERS, label=""):
        """Every counter against the model; a label prints CONFLICT_CYCLES."""
        assert not self.busy, "counters are read only when the engine is idle"
        for address in addresses:
            expect = self.expected_counter(address)
            name = COUNTER_NAMES[address]
            figure = f"{label}_conflict_cycles" if label and address == CONFLICT_CYCLES else None
            if expect is None:
                self.notes.append(f"{self.name}: {label} {name} printed, not checked")
                self.reg_read(address, 0, 0, figure=figure)
            elif address == WINDOW_HITS:
                by_depth = [self.expected_counter(address, depth) & 0xFFFFFFFF
                            for depth in WINDOW_DEPTHS]
                self.reg_read(address, expect & 0xFFFFFFFF, by_depth=by_depth)
            else:
                self.reg_read(address, expect & 0xFFFFFFFF, figure=figure)

    def count_clear(self):
        assert not self.busy
        self.reg_write(CONTROL, 0x4 | int(self.count_enable))
        self.clear_counters()
        self.conflicts_known = True
        self.op(OP_BUSY_CHECK, 1, comment="busy window starts")

    def filter_clear(self):
        self.reg_write(CONTROL, 0x2 | int(self.count_enable))
        self.ring.clear()

    def set_count_enable(self, enable):
        assert not self.busy
        self.count_enable = enable
        self.reg_write(CONTROL, int(enable))

    def window_control(self, data, nowait=False):
        """WINDOW_CONTROL write. Setting window_disable empties every window.

        Against traffic, or without waiting for the write, the cycle in which
        it takes effect is open, so WINDOW_HITS is no longer predicted, and
        after a clear neither are the windows.
        """
        disable = bool(data & 1)
        self.reg_write(WINDOW_CONTROL, data, nowait)
        if self.busy or nowait:
            for depth in WINDOW_DEPTHS:
                self.count(f"hits{depth}", None)
            if not disable:
                self.windows_known = False
        if nowait:
            self.window_write_pending = int(disable)
        self.set_window_bit(disable)

    def set_window_bit(self, disable):
        if disable:
            self.windows_known = True
            self.landing_lines = set()
        self.window_bit_known = True
        for window in self.windows.values():
            window.set_disabled(disable)

    def issue_landing(self, desc, data, comment="descriptor under a window control write"):
        """A descriptor whose steps a WINDOW_CONTROL write lands among.

        The write is raised once every earlier vector has arrived, so every
        earlier grant is made, and it reaches the core within about 20
        cycles, long before the last of LANDING_STEPS steps. The descriptor
        reads each of its lines once, and none is in a window when it starts,
        so none of its lanes hits in either state of the bit. WINDOW_HITS is
        then the same wherever the write lands, and the model applies it
        after the descriptor. A clear may leave any of its lines in a window,
        so no later descriptor may read them until the windows are emptied.
        """
        seen = set()
        for _, lines, _, _ in desc.steps():
            distinct = {line for line in lines if line is not None}
            if distinct & seen:
                raise ValueError(f"{self.name}: a landing descriptor reads a line twice")
            seen |= distinct
        for window in self.windows.values():
            if any(window.holds(line) for line in seen):
                raise ValueError(f"{self.name}: a landing descriptor reads a line held by a window")
        if desc.act_count < LANDING_STEPS:
            raise ValueError(f"{self.name}: a landing descriptor needs {LANDING_STEPS} steps")

        before = {depth: self.counters[f"hits{depth}"] for depth in WINDOW_DEPTHS}
        first = len(self.act)
        self.issue([desc], comment)
        assert all(self.counters[f"hits{depth}"] == before[depth] for depth in WINDOW_DEPTHS)
        self.wait_vectors(first)
        disable = bool(data & 1)
        self.reg_write(WINDOW_CONTROL, data, nowait=True)
        self.window_write_pending = int(disable)
        self.set_window_bit(disable)
        if not disable:
            self.landing_lines = seen

    # ------------------------------------------------------------------------
    # Waits, registers, array
    # ------------------------------------------------------------------------

    def timeout(self):
        return 4 * self.cycles + 4000

    def wait_fill(self, settle=True):
        """Wait until every beat is taken, and by default until it is written."""
        self.op(OP_WAIT_FILL, self.timeout(), comment="wait for fills")
        self.pending_lines = []
        if settle:
            self.wait_cycles(12)

    def wait_desc(self):
        self.op(OP_WAIT_DESC, self.timeout(), comment="wait for descriptors")

    def wait_idle(self):
        self.op(OP_WAIT_IDLE, self.timeout(), comment="wait for idle")
        self.cycles = 0
        self.busy = False
        self.pending_lines = []

    def wait_vectors(self, act_index, flt_index=0):
        self.op(OP_WAIT_VECTORS, act_index, flt_index, self.timeout(),
                comment=f"wait for vector {act_index}")

    def wait_cycles(self, cycles):
        self.op(OP_WAIT_CYCLES, cycles, comment=f"wait {cycles} cycles")

    def reg_write(self, address, data, nowait=False):
        if not nowait:
            self.window_write_pending = None
        self.op(OP_REG_WRITE, address, data, 0, REG_NOWAIT if nowait else 0,
                comment=f"write 0x{address:02x} = 0x{data:08x}")

    def reg_read(self, address, expect, mask=0xFFFFFFFF, nowait=False, figure=None, same=False,
                 by_depth=None, across=False, greater=False, unless_disabled=False):
        """by_depth lists the expected value at window depths 1, 2 and 3.

        With across, the value is checked only when the last write was
        acknowledged after the core left a reset. With greater, the value
        must exceed the previous read of the address, and mask is 0. With
        unless_disabled, the value must be 0 instead when the last read of
        WINDOW_CONTROL returned 1.
        """
        flags = REG_NOWAIT if nowait else 0
        if not nowait:
            self.window_write_pending = None
        if same:
            flags |= REG_SAME
        if across:
            flags |= REG_ACROSS
        if greater:
            assert mask == 0
            flags |= REG_GREATER
        if unless_disabled:
            flags |= REG_UNLESS_DISABLED
        if figure is not None:
            flags |= REG_FIGURE | (self.name_index(figure) << 8)
        if by_depth is not None:
            # The index shares the name field, so a read is never both
            assert figure is None
            flags |= REG_DEPTH | (len(self.depth_reads) << 8)
            self.depth_reads.append(by_depth)
        self.op(OP_REG_READ, address, expect, mask, flags,
                comment=f"read 0x{address:02x} expect 0x{expect:08x} mask 0x{mask:08x}")

    def reg_reset(self, address, data, write, delay, low=3):
        """Register port reset while an access is on the port."""
        self.op(OP_REG_RESET, address, data, delay, int(write) | (low << 8),
                comment=f"register port reset {delay} cycles into an access")

    def reg_sync(self):
        self.window_write_pending = None
        self.op(OP_REG_SYNC, comment="wait for register accesses")

    def status(self, expect, mask):
        """STATUS with the credit and descriptor fields taken from the bench."""
        self.window_write_pending = None
        self.op(OP_STATUS, mask, expect, comment=f"status 0x{expect:08x} mask 0x{mask:08x}")

    def array(self, mode, low=1, high=3):
        self.op(OP_ARRAY, mode, low, high, comment=f"array mode {mode} delay {low}-{high}")

    def driver(self, desc_gap=0, fill_gap=0):
        self.op(OP_DRIVER, desc_gap, fill_gap, comment=f"gaps {desc_gap} {fill_gap}")

    def measure(self, first, last, name, max_span=0):
        self.op(OP_MEASURE, first, last, self.name_index(name), max_span,
                comment=f"measure {name} over vectors {first}-{last}")

    def fill_blocked(self, cycles):
        self.op(OP_FILL_BLOCKED, cycles, comment=f"fill_ready low for {cycles} cycles")

    # ------------------------------------------------------------------------
    # Resets and memory test
    # ------------------------------------------------------------------------

    def reset_assert(self, phase, test_waits=False):
        """rst_n falls at phase/1000 of a cycle after a rising edge. With
        test_waits, a memory test was requested and has not begun."""
        self.resolve_reads()
        self.op(OP_RESET_ASSERT, phase, len(self.act), len(self.flt),
                comment="core reset asserted")
        self.reset_state(test_waits)

    def resolve_reads(self):
        for handle, (row, position) in enumerate(self.ring.reads):
            if handle not in self.flt_resolved:
                writes = self.ring.writes[row]
                self.flt_resolved[handle] = writes[position] if position < len(writes) else NO_BEAT

    def reset_state(self, test_waits=False):
        for line, before in self.pending_lines:
            self.readable[line] = self.readable[line] and before
        self.pending_lines = []
        self.ring.drop_all()

        # The reset drops the kept beats. Before the test the banks still
        # hold the data from before the request and the pushed beats.
        if self.kept is not None:
            for beat in self.kept + self.waiting:
                self.set_beat_readable(beat, False)
            if test_waits:
                self.readable = list(self.untested)
            self.kept = None
            self.waiting = []
            self.untested = None
        for window in self.windows.values():
            window.flush()
            window.set_disabled(False)
        self.windows_known = True
        self.landing_lines = set()

        # A write of 1 still in flight may be carried out after the reset
        self.window_bit_known = not self.window_write_pending
        self.conflicts_known = True
        self.busy = False
        self.count_enable = True
        self.clear_counters()
        self.cycles = 0

    def reset_release(self, phase):
        self.op(OP_RESET_RELEASE, phase, comment="core reset released")

    def reset_access(self, address, data, write, delay, phase, low=3):
        """Register access with a core reset `delay` cycles after reg_req rises.

        A read returns `data`, its value before the reset, or 0. The ID read
        that follows is raised as soon as reg_ack falls. A write may be
        carried out before the reset, after it or both.
        """
        assert not self.busy
        self.resolve_reads()
        self.op(OP_RESET_ACCESS, address | (int(write) << 8) | (ID << 16), data, ID_VALUE,
                delay | (low << 8) | (phase << 12),
                comment=f"{'write' if write else 'read'} 0x{address:02x} with a core reset "
                        f"{delay} cycles after the request")
        if write:
            self.window_write_pending = int(address == WINDOW_CONTROL and data & 1)
        self.reset_state()

    def reg_clock(self, period_ps):
        assert period_ps % 10 == 0
        self.op(OP_REG_CLOCK, period_ps // 2, comment=f"reg_clk period {period_ps} ps")

    def core_reset(self, phase_assert=200, low_cycles=4, phase_release=300, test_waits=False):
        self.reset_assert(phase_assert, test_waits)
        self.wait_cycles(low_cycles)
        self.reset_release(phase_release)

    def bist(self, during_traffic=False, owed_rows=None, ahead_beats=None, rows_behind=False,
             after_ack=None, reset_first=False):
        """What the DMA sends once the request has been acknowledged, in order:

        ahead_beats  activation beats put behind the beat on offer
        rows_behind  owed rows already queued follow them
        owed_rows    filter rows that taken descriptors still read
        after_ack    activation beat numbers and lists of owed rows, in turn
        reset_first  a core reset comes before the test, so rows may stay owed

        The fill port keeps activation beats for the test's end and writes
        them after it, so their lines stay readable unless a later beat
        pushes them out (hold_row).
        """
        idle_fill = owed_rows is None and ahead_beats is None and after_ack is None
        if idle_fill:
            self.check_bist_reads()
        self.reg_write(BIST_CONTROL, 1)
        self.untested = list(self.readable)
        for line in range(LINES):
            self.readable[line] = False
        self.kept = []
        self.waiting = []
        if ahead_beats is not None:
            self.fill_beats(ahead_beats, "activation beat held for the test", ahead=True)
        if rows_behind:
            self.hold_row()
        if owed_rows is not None:
            self.fill_rows(owed_rows, "filter rows owed to the test")
        for item in after_ack or []:
            if isinstance(item, int):
                self.fill_beats([item], "activation beat held for the test")
            else:
                self.fill_rows(item, "filter rows owed to the test")
        if not idle_fill and not reset_first:
            self.check_bist_reads()
        self.ring.drop_all()
        for window in self.windows.values():
            window.flush()
        self.windows_known = True
        self.landing_lines = set()

    def hold_beat(self, beat):
        """Activation beat under the request. A third waits at the DMA."""
        if len(self.kept) < 2:
            self.kept.append(beat)
        else:
            self.waiting.append(beat)

    def hold_row(self):
        """Owed filter row under the request. The port opens for it with two
        beats kept, so the beats waiting ahead of it are taken first. Each
        beat taken while two are kept pushes the older out, to be written
        before the test, which overwrites it."""
        for beat in self.waiting + [None]:
            if len(self.kept) == 2:
                self.push_beat()
                for other in self.kept + self.waiting:
                    self.set_beat_readable(other, True)
            if beat is not None:
                self.kept.append(beat)
        self.waiting = []

    def push_beat(self):
        """The older kept beat is written at once, and the test overwrites it."""
        beat = self.kept.pop(0)
        self.set_beat_readable(beat, False)
        for index in range(4):
            self.untested[4 * beat + index] = True

    def row_missing(self):
        """A taken descriptor finds its next filter row unwritten while two
        beats are kept. The port opens and pushes the older beat out, though
        the DMA sends nothing."""
        assert len(self.kept) == 2 and not self.waiting
        self.push_beat()

    def set_beat_readable(self, beat, readable):
        for index in range(4):
            self.readable[4 * beat + index] = readable

    def check_bist_reads(self):
        for handle, (row, position) in enumerate(self.ring.reads):
            if handle not in self.flt_resolved:
                if position >= len(self.ring.writes[row]):
                    raise ValueError(f"{self.name}: a read before the memory test has no beat")

    def wait_bist(self, low=2400, high=3400):
        self.op(OP_WAIT_BIST, 20000 + 4 * self.cycles, low, high, comment="wait for memory test")
        self.cycles = 0
        self.busy = False
        self.kept = None
        self.waiting = []
        self.untested = None

    # ------------------------------------------------------------------------
    # Output files
    # ------------------------------------------------------------------------

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        self.op(OP_END, self.latency_checks, comment="end")
        assert len(self.program) <= MAX_PROGRAM
        assert len(self.descs) <= MAX_DESC
        assert len(self.beats) <= MAX_FILL
        assert len(self.act) <= MAX_ACT
        assert len(self.flt) <= MAX_FLT
        assert len(self.names) <= MAX_NAMES
        assert len(self.depth_reads) <= MAX_DEPTH

        with open(os.path.join(folder, "program.hex"), "w") as out:
            for word, comment in self.program:
                out.write(f"{word:032x} // {comment}\n")

        with open(os.path.join(folder, "desc.hex"), "w") as out:
            for value, act_count, flt_count in self.descs or [(0, 0, 0)]:
                out.write(f"{(flt_count << 272) | (act_count << 256) | value:072x}\n")

        with open(os.path.join(folder, "fill.hex"), "w") as out:
            for address, data in self.beats or [(0, 0)]:
                out.write(f"{(address << 512) | data:0132x}\n")

        with open(os.path.join(folder, "act.hex"), "w") as out:
            for lines, last, done in self.act or [([None] * 8, 0, 0)]:
                word = (int(done) << 97) | (int(last) << 96)
                for lane, line in enumerate(lines):
                    if line is not None:
                        word |= (0x800 | line) << (12 * lane)
                out.write(f"{word:025x}\n")

        with open(os.path.join(folder, "flt.hex"), "w") as out:
            for handle, last in self.flt:
                if handle in self.flt_resolved:
                    beat = self.flt_resolved[handle]
                else:
                    beat = self.ring.resolve(handle)
                out.write(f"{(int(last) << 16) | beat:05x}\n")
            if not self.flt:
                out.write(f"{0:05x}\n")

        with open(os.path.join(folder, "names.hex"), "w") as out:
            for text in self.names or ["none"]:
                raw = text.encode("ascii").ljust(32, b"\0")
                out.write(raw.hex() + "\n")

        # Depth 1 in the low word
        with open(os.path.join(folder, "depth.hex"), "w") as out:
            for values in self.depth_reads or [[0] * len(WINDOW_DEPTHS)]:
                word = 0
                for position, value in enumerate(values):
                    word |= value << (32 * position)
                out.write(f"{word:024x}\n")


# ----------------------------------------------------------------------------
# Layer shapes
# ----------------------------------------------------------------------------

def conv(channels, height, width, kernel=3, stride=1, pad=None, pitch=None,
         dilation=1, out=None, base=0):
    """A convolution on a stored tile. pad defaults to same-size padding."""
    if pad is None:
        pad = (dilation * (kernel - 1)) // 2
    if out is None:
        if stride == 0:
            out = (height, width)
        else:
            span = dilation * (kernel - 1) + 1
            out = ((height + 2 * pad - span) // stride + 1,
                   (width + 2 * pad - span) // stride + 1)
    return Descriptor(act_base=base, groups=channels // 8,
                      in_height=height, in_width=width,
                      row_pitch=pitch if pitch is not None else width,
                      out_height=out[0], out_width=out[1],
                      kernel_h=kernel, kernel_w=kernel,
                      stride_y=stride, stride_x=stride,
                      dilation_y=dilation, dilation_x=dilation,
                      pad_top=pad, pad_left=pad)


def hits_from_empty(descs):
    """WINDOW_HITS of descriptors from empty windows, at each depth."""
    counts = []
    for depth in WINDOW_DEPTHS:
        window = Window(depth)
        counts.append(sum(window.step(lines) for desc in descs for _, lines, _, _ in desc.steps()))
    return counts


def copy(desc, **changes):
    values = dict(desc.__dict__)
    values.update(changes)
    return Descriptor(**values)


def throughput_span(vectors, per_64=58):
    """Longest span in cycles that still gives per_64 vectors per 64 cycles."""
    return (vectors * 64) // per_64


def free_span(descs):
    """Span bound with free credits: the steps' cycles plus the allowed waits."""
    cycles = 0
    short_blocks = 0
    for desc in descs:
        cycles += sum(step_cycles(lines) for _, lines, _, _ in desc.steps())
        if desc.pixels < 4:
            short_blocks += desc.blocks
    return cycles + 8 * (len(descs) - 1) + short_blocks


def pad_only(flt_base=0, keep=1):
    """A descriptor whose every position is padding: zeros without a read."""
    return Descriptor(act_base=0, flt_base=flt_base, flt_keep=keep, groups=8,
                      in_height=1, in_width=1, row_pitch=1, out_height=2,
                      out_width=3, kernel_h=2, kernel_w=1, pad_top=15, pad_left=0)


def measure_throughput(case, descs, name, bound=True):
    """Sustained figure from the second block of the first descriptor on."""
    first = len(case.act) + descs[0].pixels
    last = len(case.act) + sum(desc.act_count for desc in descs) - 1
    case.measure(first, last, name, throughput_span(last - first + 1) if bound else 0)


def measure_free(case, descs, name):
    first = len(case.act)
    last = first + sum(desc.act_count for desc in descs) - 1
    case.measure(first, last, name, free_span(descs))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_conv3x3():
    case = Case("conv3x3", 101)
    case.array(ARRAY_GATED, 4, 4)
    case.driver(0, 0)

    # 64 channels, three output-channel blocks on a resident tile
    case.note("conv3x3 64 channels")
    layer = conv(64, 12, 12)
    descs = [case.stream(copy(layer)) for _ in range(3)]
    case.fill_for(descs)
    rows = case.stream_rows(descs)
    case.fill_rows(rows[:FILTER_ROWS], "filter ring preload")
    case.wait_fill()
    case.count_clear()
    measure_throughput(case, descs, "conv3x3_vectors_per_64")
    case.issue(descs)
    case.fill_rows(rows[FILTER_ROWS:], "filter ring refill")
    case.wait_idle()
    case.read_counters()

    # The same layer with each credit returned 12 cycles after its vector,
    # for the record: 16 credits then cover less than the credit loop.
    case.note("conv3x3 late credits")
    case.array(ARRAY_GATED, 12, 12)
    descs = [case.stream(copy(layer))]
    rows = case.stream_rows(descs)
    case.fill_rows(rows[:FILTER_ROWS], "filter ring preload")
    case.wait_fill()
    measure_throughput(case, descs, "conv3x3_credit12_vectors_per_64", bound=False)
    case.issue(descs)
    case.fill_rows(rows[FILTER_ROWS:], "filter ring refill")
    case.wait_idle()
    case.array(ARRAY_GATED, 4, 4)

    # Packed channel counts, row pitch 3 modulo 8
    for channels in (8, 16, 32):
        case.note(f"conv3x3 {channels} channels")
        layer = conv(channels, 12, 12, pitch=19)
        descs = [case.stream(copy(layer)) for _ in range(2)]
        case.fill_for(descs)
        rows = case.stream_rows(descs)
        case.fill_rows(rows[:FILTER_ROWS], "filter ring preload")
        case.wait_fill()
        case.count_clear()
        measure_throughput(case, descs, f"conv3x3_c{channels}_vectors_per_64")
        case.issue(descs)
        if len(rows) > FILTER_ROWS:
            case.fill_rows(rows[FILTER_ROWS:], "filter ring refill")
        case.wait_idle()
        case.read_counters()
    return case


def run_power_virus():
    case = Case("power_virus", 102)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # Three random images, a 2x2 kernel whose four blocks fill the ring
    layer = conv(64, 9, 9, kernel=2, pad=0)
    size = 9 * 9 * 8
    descs = []
    for index in range(12):
        desc = copy(layer, act_base=size * (index % 3), flt_base=0, flt_keep=1)
        descs.append(desc)
    case.fill_for(descs)
    case.fill_blocks(0, 4)
    case.wait_fill()
    case.count_clear()

    first = len(case.act)
    last = first + sum(desc.act_count for desc in descs) - 1
    window = case.name_index("power_virus") + 1
    case.op(OP_MEASURE, first, last, case.name_index("power_virus_vectors_per_64") | (window << 16),
            free_span(descs), comment="measure the virus window")
    case.issue(descs)
    case.wait_idle()
    case.read_counters()
    return case


def run_wide_layers():
    case = Case("wide_layers", 103)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)
    layers = [
        ("c96_w14", conv(96, 4, 16, pad=0), 1, False),
        ("c96_w16", conv(96, 2, 16, kernel=2, pad=1, out=(2, 16)), 1, False),
        ("c64_w14", conv(64, 3, 15, kernel=2, pad=0, pitch=16), 2, True),
        ("c32_w14", conv(32, 4, 16, pad=0), 1, False),
        ("c32_w16", conv(32, 2, 16, pad=1), 1, False),
    ]
    for label, layer, count, keep in layers:
        case.note(f"wide layer {label}")
        if keep:
            descs = [copy(layer, flt_base=0, flt_keep=1) for _ in range(count)]
        else:
            descs = [case.stream(copy(layer)) for _ in range(count)]
        case.fill_for(descs)
        rows = [] if keep else case.stream_rows(descs)
        if keep:
            case.fill_blocks(0, 4, "filter ring for reuse")
        else:
            case.fill_rows(rows[:FILTER_ROWS], "filter ring preload")
        case.wait_fill()
        case.count_clear()
        measure_free(case, descs, f"wide_{label}_vectors_per_64")
        case.issue(descs)
        if len(rows) > FILTER_ROWS:
            case.fill_rows(rows[FILTER_ROWS:], "filter ring refill")
        case.wait_idle()
        case.read_counters(label=f"wide_{label}")
        if keep:
            # Rows kept full are emptied before the ring streams again
            case.filter_clear()
            case.ring_cursor = 0
    return case


def packed_batch(case, label, descs, measure=True):
    case.note(label)
    case.fill_for(descs)
    case.wait_fill()
    case.count_clear()
    if measure:
        measure_free(case, descs, f"{label}_vectors_per_64")
    case.issue(descs)
    case.wait_idle()
    case.read_counters()


def run_packed_layers():
    case = Case("packed_layers", 104)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    keep = dict(flt_base=0, flt_keep=1)
    packed_batch(case, "packed_c8_s1", [copy(conv(8, 8, 8), **keep),
                                        copy(conv(8, 9, 8, stride=2, pad=0), **keep)])
    packed_batch(case, "packed_c16", [copy(conv(16, 8, 8, stride=2), **keep),
                                      copy(conv(16, 6, 6), **keep)])
    packed_batch(case, "packed_c32", [copy(conv(32, 8, 8), **keep),
                                      copy(conv(32, 7, 7, stride=2, pad=0), **keep)])
    packed_batch(case, "packed_c8_k5", [copy(conv(8, 8, 8, kernel=5), **keep)])
    packed_batch(case, "packed_mixed", [copy(conv(8, 6, 8, pitch=8), **keep),
                                        copy(conv(32, 6, 6, kernel=2, pad=0), **keep),
                                        copy(conv(16, 5, 5, kernel=3, stride=2, pad=1), **keep)])
    return case


def run_broadcast():
    case = Case("broadcast", 105)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(3, 3)
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    keep = dict(flt_base=0, flt_keep=1)
    cases = [
        ("dilation0_c8", conv(8, 8, 8, dilation=0)),
        ("dilation0_c16", conv(16, 8, 8, kernel=2, dilation=0)),
        ("stride0_c64", conv(64, 4, 4, kernel=2, stride=0, pad=0)),
        ("stride0_c8", conv(8, 8, 8, stride=0, pad=0, pitch=11, out=(4, 4))),
        ("stride0_x", copy(conv(64, 4, 4, kernel=1, pad=0), stride_x=0)),
        ("dilation0_y", copy(conv(8, 6, 6, pad=0), dilation_y=0, out_height=6)),
        ("both0_c8", conv(8, 8, 8, stride=0, dilation=0, pad=0, out=(4, 4))),
        ("both0_c64", conv(64, 4, 4, kernel=2, stride=0, dilation=0, pad=0, out=(3, 3))),
    ]
    for label, layer in cases:
        packed_batch(case, label, [copy(layer, **keep)])

    # Stride 0 at every act_base modulo 8 gives every lane a window hit in
    # every bank, each as the lane that selects the bank's source. These
    # one-block descriptors are paced by their filter blocks, so no
    # throughput is measured.
    rotations = [copy(conv(64, 2, 2, kernel=1, stride=0, pad=0), act_base=base, **keep)
                 for base in range(8)]
    packed_batch(case, "stride0_rotations", rotations, measure=False)
    return case


def run_back_to_back():
    case = Case("back_to_back", 106)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # A 64-channel image, read by many short descriptors
    image = conv(64, 8, 8, kernel=1, pad=0)
    case.fill_for([image])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()

    shapes = [
        copy(conv(64, 2, 2, kernel=1, pad=0)),
        copy(conv(8, 3, 3), groups=1, row_pitch=3),
        copy(conv(16, 2, 2, kernel=2, pad=0)),
        copy(conv(96, 2, 2, kernel=1, pad=0), row_pitch=4),
        copy(conv(64, 1, 1, kernel=1, pad=0)),
        copy(conv(32, 3, 3, kernel=2, pad=0)),
    ]
    descs = []
    for index in range(24):
        shape = shapes[index % len(shapes)]
        base = (index * 37) % 200
        descs.append(copy(shape, act_base=base, flt_base=64 * (index % 4), flt_keep=1))

    # Latency of a descriptor into an idle engine
    for desc in descs[:4]:
        case.issue([desc], "descriptor into an idle engine")
        case.wait_idle()

    # desc_valid held high over the rest
    case.count_clear()
    case.issue(descs[4:], "back-to-back descriptors")
    case.wait_idle()
    case.read_counters([DESC_COUNT, ACT_VECTORS, FLT_VECTORS])
    case.latency_checks = 4
    return case


def run_bist():
    case = Case("bist", 107)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)
    layer = copy(conv(64, 6, 6, kernel=2, pad=0), flt_base=0, flt_keep=1)
    other = copy(layer, act_base=512)
    case.fill_for([layer, other])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    case.issue([layer, other])
    case.wait_idle()

    # Memory test of an idle engine, with a second start that is ignored
    case.note("memory test on an idle engine")
    case.bist()
    case.reg_read(STATUS, 0x8, 0x9)
    case.reg_read(BIST_STATUS, 0x20000, 0x30000)
    case.wait_cycles(1500)
    case.reg_write(BIST_CONTROL, 1)
    case.wait_bist()
    case.reg_read(FILTER_ROWS_REG, 0)
    case.status(0x1, 0x01000009)

    # Memory test requested while descriptors wait for credits. The packed
    # layer's filter stream ends long before its steps, whose bank conflicts
    # keep the last of them in flight after the walker has issued them.
    case.note("memory test during traffic")
    packed = copy(conv(8, 8, 8), act_base=1024, flt_base=0, flt_keep=1)
    case.fill_for([layer, packed])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    case.array(ARRAY_HOLD)
    case.issue([layer, packed])
    case.wait_desc()
    drain = case.cycles
    case.bist()
    case.reg_read(STATUS, 0x8, 0x9)

    # Traffic offered while the ports are closed
    case.fill_for([layer])
    case.issue([pad_only()], "padding-only descriptor")
    case.wait_cycles(300)
    case.array(ARRAY_FREE, 1, 3)
    case.wait_bist(high=3400 + 300 + 4 * drain + 400)
    case.fill_blocks(0, 4, "filter ring after the test")
    case.wait_fill()
    case.wait_idle()

    # A new layer after the test
    case.note("layer after the memory test")
    case.fill_for([other])
    case.wait_fill()
    case.issue([layer, other])
    case.wait_idle()
    case.reg_read(BIST_STATUS, BIST_PASSED)

    # Memory test behind a lone held step. The held credits stop the walker
    # one step before the end, and the gated array loads the whole filter
    # block before it frees them, so the last step enters an empty datapath.
    # Its lane 0 hits the window and lanes 1 to 7 then read seven lines of
    # bank 0 one after another, all of which the test must wait for.
    case.note("memory test behind a held step")
    column = Descriptor(groups=1, in_height=113, in_width=1, row_pitch=8, out_height=17,
                        out_width=1, kernel_h=8, kernel_w=1, stride_y=7, pad_top=7,
                        flt_base=0, flt_keep=1)
    case.fill_for([column])
    case.wait_fill()
    case.array(ARRAY_HOLD)
    case.issue([column])
    case.wait_desc()
    drain = case.cycles
    case.bist()
    case.reg_read(STATUS, 0x8, 0x9)
    case.wait_cycles(100)
    case.array(ARRAY_GATED, 4, 4)
    case.wait_bist(high=3400 + 100 + 4 * drain + 400)
    case.array(ARRAY_FREE, 1, 3)
    case.wait_idle()
    case.reg_read(BIST_STATUS, BIST_PASSED)
    return case


def run_core_reset():
    case = Case("core_reset", 108)
    case.array(ARRAY_FREE, 1, 4)
    case.driver(0, 0)
    region_a = copy(conv(64, 8, 8, kernel=2, pad=0), flt_base=0, flt_keep=1)
    region_b = copy(region_a, act_base=1024)
    case.fill_for([region_a, region_b])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    case.issue([region_a])
    case.wait_idle()

    # Reset during an activation refill, with CONTROL changed before it
    case.note("reset during a tile fill")
    case.set_count_enable(False)
    case.fill_for([region_b], "refill of region b")
    case.wait_cycles(40)
    case.core_reset(phase_assert=150, low_cycles=4, phase_release=350)
    case.reg_read(CONTROL, 0x1)
    case.status(0x1, 0x01000009)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, 0)
    case.read_counters()
    case.reg_read(BUSY_CYCLES, 0)
    case.fill_blocks(0, 4, "filter ring after reset")
    case.wait_fill()
    case.issue([region_b, region_a])
    case.wait_idle()

    # Reset while vectors flow and descriptors are offered
    case.note("reset during vectors")
    start = len(case.act)
    case.issue([region_a, region_b, region_a, region_b])
    case.wait_vectors(start + 150)
    case.reset_assert(320)
    case.issue([region_b], "descriptor offered in reset")
    case.wait_cycles(3)
    case.reset_release(80)
    case.fill_blocks(0, 4, "filter ring after reset")
    case.wait_idle()

    # Reset while a filter beat waits for its row
    case.note("reset with a waiting beat")
    case.fill_rows([10], "beat to a full row")
    case.wait_fill()
    case.fill_blocked(30)
    case.reg_read(STATUS, 1 << 24, 1 << 24)
    case.reset_assert(430)
    case.fill_blocks(0, 4, "beats offered in reset")
    case.wait_cycles(5)
    case.reset_release(50)
    case.wait_fill()
    case.reg_read(FILTER_ROWS_REG, 256)

    # Reset with every credit held by the array
    case.note("reset with credits exhausted")
    case.array(ARRAY_HOLD)
    case.issue([region_a, region_b])
    case.wait_cycles(150)
    case.status(0x0, 0x01000009)
    case.core_reset(phase_assert=250, low_cycles=2, phase_release=250)
    case.array(ARRAY_FREE, 1, 4)
    case.status(0x1, 0x01000009)

    # Reset during the memory test
    case.note("reset during the memory test")
    case.bist()
    case.wait_cycles(600)
    case.core_reset(phase_assert=100, low_cycles=3, phase_release=400)
    case.reg_read(BIST_STATUS, 0)
    case.status(0x1, 0x01000009)
    case.fill_for([region_a])
    case.fill_blocks(0, 4, "filter ring after reset")
    case.wait_fill()
    case.issue([region_a])
    case.wait_idle()

    # Reset among short back-to-back descriptors
    case.note("reset among short descriptors")
    short = copy(conv(64, 1, 2, kernel=1, pad=0), flt_base=0, flt_keep=1)
    start = len(case.act)
    case.issue([copy(short, act_base=8 * index) for index in range(12)])
    case.wait_vectors(start + 5)
    case.reset_assert(60)
    case.wait_cycles(2)
    case.reset_release(450)
    case.fill_blocks(0, 4, "filter ring after reset")
    case.wait_fill()
    case.issue([copy(short, act_base=8 * index) for index in range(4)] + [region_a])
    case.wait_idle()
    return case


def run_register_reset():
    case = Case("register_reset", 109)
    case.array(ARRAY_FREE, 1, 4)
    case.driver(2, 2)
    layer = copy(conv(64, 8, 8, kernel=2, pad=0), flt_base=0, flt_keep=1)
    case.fill_for([layer])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()

    # Register port resets while the core runs
    case.note("port reset during traffic")
    case.count_clear()
    case.issue([copy(layer) for _ in range(6)])
    case.wait_cycles(100)
    case.reg_reset(ID, 0, False, 2)
    case.reg_read(ID, ID_VALUE)
    case.wait_cycles(50)
    case.reg_reset(CONTROL, 1, True, 1, low=2)
    case.reg_read(CONTROL, 0x1)
    case.wait_cycles(30)
    case.reg_reset(STATUS, 0, False, 7, low=5)
    case.reg_write(CONTROL, 0x1)
    case.reg_read(ID, ID_VALUE)
    case.wait_idle()
    case.read_counters()

    # Accesses across a core reset
    case.note("accesses across a core reset")
    case.reg_read(ID, ID_VALUE, nowait=True)
    case.reset_assert(200)
    case.reg_read(CONTROL, 0x1, nowait=True)
    case.reg_write(CONTROL, 0x0, nowait=True)
    case.reg_read(CONTROL, 0x0, nowait=True)
    case.wait_cycles(300)
    case.reset_release(300)
    case.reg_sync()
    case.count_enable = False
    case.reg_read(DESC_COUNT, 0)
    case.fill_blocks(0, 4, "filter ring after reset")
    case.wait_fill()
    case.issue([layer])
    case.wait_idle()
    case.read_counters()
    case.set_count_enable(True)

    # Core reset in each cycle of a write, from before its raise to after
    # its acknowledge
    case.note("core reset across a write")
    for offset in range(16):
        case.reg_write(CONTROL, 0x0, nowait=True)
        case.wait_cycles(offset)
        case.reset_assert(150 + 50 * (offset % 6))
        case.wait_cycles(30)
        case.reset_release(300)
        case.reg_sync()
        case.reg_read(CONTROL, 0x0, across=True)
        case.reg_write(CONTROL, 0x1)

    # Requests raised and withdrawn while the core is in reset
    case.note("requests withdrawn in core reset")
    case.reset_assert(200)
    case.reg_reset(CONTROL, 0x0, True, 2)
    case.reg_reset(BIST_CONTROL, 0x1, True, 4)
    case.wait_cycles(40)
    case.reset_release(300)
    case.wait_cycles(20)
    case.reg_read(CONTROL, 0x1)
    case.reg_read(BIST_STATUS, 0)
    case.status(0x1, 0x01000009)
    return case


def run_registers():
    case = Case("registers", 110)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(2, 3)

    # Reset values
    case.note("reset values")
    case.reg_read(ID, ID_VALUE)
    case.reg_read(CONTROL, 0x1)
    case.status(0x1, 0x01000009)
    case.reg_read(BIST_STATUS, 0)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.read_counters()
    case.reg_read(BUSY_CYCLES, 0)

    # Unmapped addresses and read-only registers
    case.note("unmapped and read-only")
    for address in (0x06, 0x07, 0x10, 0x1F, 0x40, 0x80, 0xFF):
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address, 0)
    for address in (ID, STATUS, FILTER_ROWS_REG, DESC_COUNT, ACT_VECTORS, FILL_BEATS):
        case.reg_write(address, 0x5A5A5A5A)
    case.reg_write(BIST_CONTROL, 0xFFFFFFFE)
    case.reg_read(ID, ID_VALUE)
    case.reg_read(CONTROL, 0x1)
    case.status(0x1, 0x01000009)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, 0)
    case.read_counters()

    # CONTROL bits
    case.note("control")
    case.reg_write(CONTROL, 0x0)
    case.reg_read(CONTROL, 0x0, 0x7)
    case.reg_write(CONTROL, 0xFFFFFFF9)
    case.reg_read(CONTROL, 0x1, 0x7)
    case.reg_write(CONTROL, 0x7)
    case.reg_read(CONTROL, 0x1, 0x7)

    # FILTER_ROWS while the ring fills
    case.note("filter rows")
    case.fill_rows(list(range(100)), "100 filter rows")
    case.wait_fill()
    case.reg_read(FILTER_ROWS_REG, 100)
    case.fill_rows(list(range(100, 256)), "rest of the ring")
    case.wait_fill()
    case.reg_read(FILTER_ROWS_REG, 256)

    # Every counter after known traffic
    case.note("counters")
    keep = dict(flt_base=0, flt_keep=1)
    descs = [copy(conv(8, 8, 8), **keep),
             copy(conv(8, 8, 8, dilation=0), **keep),
             copy(conv(64, 4, 4, kernel=1, stride=0, pad=0), **keep)]
    case.fill_for(descs)
    case.wait_fill()
    case.count_clear()
    case.issue(descs)
    case.wait_idle()
    case.read_counters()
    case.op(OP_BUSY_CHECK, 0, comment="BUSY_CYCLES against the observed window")

    # count_enable 0 stops every counter
    case.note("count enable")
    case.reg_read(BUSY_CYCLES, 0, 0)
    case.set_count_enable(False)
    case.fill_for([descs[0]])
    case.wait_fill()
    case.issue([descs[0], descs[2]])
    case.wait_idle()
    case.read_counters()
    case.reg_read(BUSY_CYCLES, 0, same=True)
    case.set_count_enable(True)

    # count_clear
    case.note("count clear")
    case.count_clear()
    case.read_counters()
    case.reg_read(CONTROL, 0x1, 0x7)

    # filter_clear releases a beat that waits for its row
    case.note("filter clear")
    case.fill_rows([5], "beat to a full row")
    case.wait_fill()
    case.fill_blocked(40)
    case.reg_read(STATUS, 1 << 24, 1 << 24)
    case.reg_read(FILTER_ROWS_REG, 256)
    case.filter_clear()
    case.wait_fill()
    case.wait_cycles(4)
    case.reg_read(FILTER_ROWS_REG, 1)
    case.reg_read(STATUS, 0, 1 << 24)
    case.reg_read(CONTROL, 0x1, 0x7)
    case.fill_rows([row for row in range(64) if row != 5], "rest of block 0")
    case.wait_fill()
    streamed = Descriptor(act_base=0, flt_base=0, flt_keep=0, groups=8, in_height=4,
                          in_width=4, row_pitch=4, out_height=4, out_width=4)
    case.fill_for([streamed])
    case.wait_fill()
    case.issue([streamed])
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 0)

    # STATUS while the array holds every credit
    case.note("status under back-pressure")
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()
    case.array(ARRAY_HOLD)
    case.issue([copy(conv(64, 4, 4, kernel=1, pad=0), **keep) for _ in range(5)])
    case.wait_cycles(200)
    case.status(0x0, 0x01000009)
    case.array(ARRAY_FREE, 1, 3)
    case.wait_idle()
    case.status(0x1, 0x01000009)
    return case


def run_fill_order():
    case = Case("fill_order", 111)
    case.array(ARRAY_FREE, 2, 6)
    case.driver(0, 2)
    half_a = copy(conv(64, 8, 8, kernel=2, pad=0), flt_base=0, flt_keep=1)
    half_b = copy(half_a, act_base=1024)
    case.fill_for([half_a])
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()

    # Half b filled while half a is read
    case.note("other half filled during reads")
    start = len(case.act)
    case.issue([copy(half_a) for _ in range(3)])
    end_a = len(case.act)
    case.fill_for([half_b], "fill of half b")
    case.wait_fill(settle=False)

    # Taken right after the last beat of its data, while half a is refilled
    descs = [copy(half_b) for _ in range(2)]
    first = len(case.act)
    case.measure(first, first + 2 * half_b.act_count - 1, "fill_order_refill_vectors_per_64")
    case.issue(descs)
    case.wait_vectors(end_a)
    case.fill_for([half_a], "refill of half a")
    case.wait_fill()
    case.issue([copy(half_a)])
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 256)

    # A filter beat waits for a row that a streaming descriptor reads
    case.note("filter beat waiting for a row")
    case.fill_rows([3], "beat to a full row")
    case.wait_fill()
    case.fill_blocked(40)
    case.reg_read(STATUS, 1 << 24, 1 << 24)
    streamed = copy(half_a, flt_keep=0)
    case.issue([streamed], "streaming descriptor")
    case.fill_rows([row for row in range(256) if row != 3], "ring refill")
    case.issue([copy(half_b)], "reuse of the refilled ring")
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 256)
    return case


def protocol_case(case, label, descs):
    """A directed case from empty windows: a core reset comes first."""
    case.note(label)
    case.core_reset()
    case.fill_lines([0, 8], "lines 0 and 8")
    case.fill_blocks(0, 1, "filter block 0")
    case.wait_fill()
    case.issue(descs)
    case.wait_idle()
    case.read_counters()


def run_protocol():
    case = Case("protocol", 112)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # Lanes 0 and 1 are the two taps of a 1x2 kernel at 8 channels, so the
    # other lanes are unused, and a dilation of 8 puts them on lines 0 and 8
    # of bank 0.
    pair = Descriptor(groups=1, in_height=1, in_width=9, row_pitch=9, out_height=1,
                      out_width=1, kernel_h=1, kernel_w=2, dilation_x=8, flt_keep=1)

    # Stale hit of a held lane at depth 1: two equal steps
    protocol_case(case, "stale_hit_depth1", [copy(pair, out_width=2, stride_x=0)])

    # Hit on a way replaced one cycle later. Steps B and C mask lane 0 by
    # padding, and a row pitch of 2040 wraps step C round to line 0.
    tail = Descriptor(act_base=8, groups=1, in_height=2, in_width=1, row_pitch=2040,
                      out_height=2, out_width=1, kernel_h=1, kernel_w=2, pad_left=1,
                      flt_keep=1)
    protocol_case(case, "replaced_way_hit", [pair, tail])

    # More packed layers
    case.fill_blocks(64, 3, "rest of the filter ring")
    case.wait_fill()
    keep = dict(flt_base=0, flt_keep=1)
    packed_batch(case, "extra_s1", [copy(conv(8, 7, 9, pitch=9), **keep),
                                     copy(conv(16, 5, 7, pitch=8), **keep),
                                     copy(conv(32, 5, 5, pitch=6), **keep)])
    packed_batch(case, "extra_s2", [copy(conv(8, 9, 9, stride=2), **keep),
                                     copy(conv(16, 7, 8, stride=2, pitch=8), **keep),
                                     copy(conv(32, 7, 7, stride=2), **keep)])
    packed_batch(case, "extra_k2", [copy(conv(8, 6, 6, kernel=2, pad=0, pitch=6), **keep),
                                     copy(conv(16, 6, 6, kernel=2, stride=2, pad=0), **keep)])

    # Largest taps: a 12x12 kernel has 144 taps in 18 packed blocks
    packed_batch(case, "extra_k12", [copy(conv(8, 13, 12, kernel=12, pad=0, pitch=13), **keep)])

    # Tap offsets of 128 and more. Fifteen taps at a dilation of 10 span 140
    # pixels, and a stride of 15 moves the padding from one side of a
    # 126-pixel row (or column) to the other. The whole rows are filled, so a
    # padding position that is read by mistake returns data.
    case.note("extra_wide_taps")
    across = Descriptor(groups=8, in_height=1, in_width=126, row_pitch=126, out_height=1,
                        out_width=2, kernel_h=1, kernel_w=15, stride_x=15, dilation_x=10,
                        pad_left=15, **keep)
    down = Descriptor(act_base=1024, groups=8, in_height=126, in_width=1, row_pitch=1,
                      out_height=2, out_width=1, kernel_h=15, kernel_w=1, stride_y=15,
                      dilation_y=10, pad_top=15, **keep)
    case.fill_range(0, 126 * 8)
    case.fill_range(1024, 126 * 8)
    case.wait_fill()
    case.count_clear()
    case.issue([across, down])
    case.wait_idle()
    case.read_counters()
    return case


def run_window_control():
    case = Case("window_control", 113)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # Reset value and read-back
    case.note("window control register")
    case.reg_read(WINDOW_CONTROL, 0)
    case.reg_read(ID, ID_VALUE)
    case.core_reset()
    case.reg_read(WINDOW_CONTROL, 0)
    for data, value in ((0x1, 1), (0x0, 0), (0xFFFFFFFF, 1), (0xFFFFFFFE, 0)):
        case.window_control(data)
        case.reg_read(WINDOW_CONTROL, value)
    for address in (0x10, 0x12, 0x13, 0x15, 0x19, 0x31, 0x51, 0x91):
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address, 0)
    case.reg_read(WINDOW_CONTROL, 0)

    # Set and cleared while a packed 3x3 layer hits its windows. ACT_VECTORS
    # read on both sides shows that steps ran while WINDOW_HITS stood still.
    case.note("window disable during traffic")
    keep = dict(flt_base=0, flt_keep=1)
    layer = copy(conv(8, 12, 12, pitch=19), **keep)
    case.fill_for([layer])
    case.fill_blocks(0, 2, "filter ring for reuse")
    case.wait_fill()
    case.count_clear()
    start = len(case.act)
    case.issue([copy(layer) for _ in range(6)])
    case.wait_vectors(start + 200)
    case.reg_read(ACT_VECTORS, 0, 0)
    case.window_control(1)
    case.reg_read(WINDOW_HITS, 0, 0)
    case.wait_cycles(100)
    case.reg_read(WINDOW_HITS, 0, same=True)
    case.reg_read(ACT_VECTORS, 0, 0, greater=True)
    case.window_control(0)
    case.wait_cycles(100)
    case.reg_read(WINDOW_HITS, 0, 0, greater=True)
    case.wait_idle()
    case.read_counters()

    # The same layer as conv3x3_c8_vectors_per_64 with the windows disabled,
    # then lanes merged on reads, and one pixel read again in every step.
    case.note("windows disabled")
    case.filter_clear()
    case.ring_cursor = 0
    case.window_control(1)
    case.array(ARRAY_GATED, 4, 4)
    streamed = [case.stream(conv(8, 12, 12, pitch=19)) for _ in range(2)]
    case.fill_rows(case.stream_rows(streamed), "filter ring preload")
    case.wait_fill()
    case.count_clear()
    measure_throughput(case, streamed, "conv3x3_c8_window_off_per_64", bound=False)
    case.issue(streamed)
    case.wait_idle()
    case.read_counters()
    case.array(ARRAY_FREE, 1, 3)
    merging = conv(8, 8, 8, dilation=0, base=1280)
    repeated = conv(64, 4, 4, kernel=1, stride=0, pad=0, base=1024)
    pixel = conv(64, 1, 1, kernel=1, pad=0, base=1024)
    descs = [case.stream(merging), case.stream(repeated), case.stream(copy(pixel))]
    case.fill_for(descs)
    case.fill_rows(case.stream_rows(descs))
    case.wait_fill()
    case.count_clear()
    case.issue(descs)
    case.wait_idle()
    case.read_counters()

    # Cleared: the pixel's first read after it must miss, since no read
    # entered a tag while the bit was set.
    case.note("windows enabled again")
    case.window_control(0)
    descs = [case.stream(copy(pixel)), case.stream(copy(pixel)), case.stream(copy(repeated))]
    case.fill_rows(case.stream_rows(descs))
    case.wait_fill()
    case.count_clear()
    case.issue(descs)
    case.wait_idle()
    case.read_counters()

    # Writes that land while hits are granted. Each pass takes the program to
    # an edge of the register clock, issues the layer one cycle later than the
    # pass before and raises the write at a fixed time after that edge, so the
    # write reaches the core about one cycle earlier in the layer each pass.
    case.note("window disable on hit grants")
    case.filter_clear()
    case.ring_cursor = 0
    case.fill_blocks(0, 2, "filter ring for reuse")
    sweep = copy(conv(8, 8, 8, base=512), **keep)
    case.fill_for([sweep])
    case.wait_fill()
    for offset in range(24):
        case.reg_read(WINDOW_CONTROL, 0)
        if offset > 0:
            case.wait_cycles(offset)
        case.issue([sweep])
        case.wait_cycles(40 - offset)
        case.window_control(1, nowait=True)
        case.wait_idle()
        case.window_control(0)
    case.count_clear()
    case.issue([copy(sweep), copy(sweep)])
    case.wait_idle()
    case.read_counters()

    # The write is acknowledged before the reset, so it cannot be replayed
    # after it.
    case.note("core reset with windows disabled")
    case.window_control(1)
    case.reg_read(WINDOW_CONTROL, 1)
    case.core_reset()
    case.reg_read(WINDOW_CONTROL, 0)
    case.fill_blocks(0, 2, "filter ring after reset")
    case.wait_fill()
    case.issue([copy(sweep), copy(layer)])
    case.wait_idle()
    case.read_counters()
    case.status(0x1, 0x01000009)
    return case


def run_window_reset():
    case = Case("window_reset", 114)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # Each step reads one pixel, so that the first step reads eight lines and
    # the three after it hit: 24 hits from empty windows, 32 with stale tags.
    keep = dict(flt_base=0, flt_keep=1)
    pixel = copy(conv(64, 2, 2, kernel=1, stride=0, pad=0, base=640), **keep)

    case.note("window control and core reset")
    case.core_reset()
    case.reg_read(WINDOW_CONTROL, 0)
    case.fill_for([pixel])
    case.fill_blocks(0, 1, "filter block 0")
    case.wait_fill()
    case.count_clear()
    case.issue([pixel])
    case.wait_idle()
    case.read_counters([WINDOW_HITS])

    # Write of 1 with valid tags, from before its raise to after its
    # acknowledge. Only a write acknowledged after the core left the reset is
    # known to be carried out after it, and the bit is then checked at 1.
    # Whatever the bit reads, the reset must have left no tag: the pixel then
    # hits 24 times with the bit clear and never with it set.
    case.note("core reset across a write of 1")
    empty = hits_from_empty([pixel])
    for offset in range(0, 40, 2):
        case.window_control(1, nowait=True)
        case.wait_cycles(offset)
        case.reset_assert(150 + 50 * (offset % 6))
        case.wait_cycles(30)
        case.reset_release(300)
        case.reg_sync()
        case.reg_read(WINDOW_CONTROL, 1, across=True)
        case.reg_read(WINDOW_HITS, 0)
        case.fill_blocks(0, 1, "filter block after reset")
        case.wait_fill()
        case.issue([copy(pixel)])
        case.wait_idle()
        case.reg_read(WINDOW_HITS, empty[-1], by_depth=empty, unless_disabled=True)
        case.window_control(0)
        case.reg_read(WINDOW_CONTROL, 0)

    # Write of 0, with the bit set before it or with the tags of the last
    # pixel still valid. The bit reads 0 after the reset whether the write
    # is carried out before it, after it or both.
    case.note("core reset across a write of 0")
    for offset in range(0, 40, 5):
        if offset % 2:
            case.window_control(1)
        case.window_control(0, nowait=True)
        case.wait_cycles(offset)
        case.reset_assert(100 + 50 * (offset % 7))
        case.wait_cycles(30)
        case.reset_release(250)
        case.reg_sync()
        case.reg_read(WINDOW_CONTROL, 0)
        case.reg_read(WINDOW_HITS, 0)
        case.fill_blocks(0, 1, "filter block after reset")
        case.wait_fill()
        case.issue([copy(pixel)])
        case.wait_idle()
        case.read_counters([WINDOW_HITS, ACT_VECTORS])

    # Write of 1 raised while the core is in reset, so it is carried out
    # after the reset and the windows stay empty
    case.note("write of 1 raised in reset")
    for delay in (0, 12):
        case.reset_assert(250)
        case.wait_cycles(delay)
        case.window_control(1, nowait=True)
        case.wait_cycles(30)
        case.reset_release(300)
        case.reg_sync()
        case.reg_read(WINDOW_CONTROL, 1)
        case.count_clear()
        case.fill_blocks(0, 1, "filter block after reset")
        case.wait_fill()
        case.issue([copy(pixel)])
        case.wait_idle()
        case.read_counters([WINDOW_HITS, ACT_VECTORS])
        case.window_control(0)
    case.status(0x1, 0x01000009)
    return case


def run_window_counts():
    case = Case("window_counts", 115)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # Packed 3x3 layers that hit their windows, on separate tile regions, and
    # two one-lane layers that read each of their lines once. The set lands
    # among the steps of the first one-lane layer and the clear among those
    # of the second, so that no lane served while the bit changes can hit.
    keep = dict(flt_base=0, flt_keep=1)
    before = copy(conv(8, 12, 12, pitch=19), **keep)
    disabled = copy(before, act_base=256)
    after = copy(before, act_base=512)
    once = Descriptor(act_base=768, groups=1, in_height=8, in_width=32, row_pitch=32,
                      out_height=8, out_width=32, **keep)
    once_more = copy(once, act_base=1024)

    case.note("hits across a set and a clear")
    case.core_reset()
    case.fill_for([before, disabled, after, once, once_more])
    case.fill_blocks(0, 2, "filter ring for reuse")
    case.wait_fill()
    case.count_clear()
    case.issue([before])
    case.issue_landing(once, 1)
    hits = [case.counters[f"hits{depth}"] for depth in WINDOW_DEPTHS]
    case.reg_read(WINDOW_HITS, hits[-1], nowait=True, by_depth=hits)
    case.issue([disabled])
    case.issue_landing(once_more, 0)
    case.reg_read(WINDOW_HITS, hits[-1], nowait=True, by_depth=hits)
    case.reg_read(WINDOW_CONTROL, 0, nowait=True)
    case.issue([after])
    case.wait_idle()
    case.read_counters()
    case.status(0x1, 0x01000009)
    return case


def run_kernel_widths():
    case = Case("kernel_widths", 116)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)
    case.core_reset()
    case.fill_blocks(0, 4, "filter ring for reuse")
    case.wait_fill()

    # Packed two-row kernels at the widths that no other run uses, so that
    # every slot of a block starts at its own row and column of the kernel.
    # Four pixels a block leave the filter stream to pace the layers, so its
    # vectors count in the time-outs.
    keep = dict(flt_base=0, flt_keep=1)
    for groups in (1, 2, 4):
        descs = []
        for width in (4, 6, 7, 8, 9, 10, 11, 13, 14, 15):
            descs.append(Descriptor(groups=groups, in_height=3, in_width=width + 1,
                                    row_pitch=width + 1, out_height=2, out_width=2,
                                    kernel_h=2, kernel_w=width, **keep))
        case.note(f"kernel widths at {8 * groups} channels")
        case.fill_for(descs)
        case.wait_fill()
        case.count_clear()
        case.issue(descs)
        case.cycles += sum(desc.flt_count for desc in descs)
        case.wait_idle()
        case.read_counters()
    return case


def run_bist_filter_rows():
    case = Case("bist_filter_rows", 117)
    case.array(ARRAY_FREE, 1, 1)
    case.driver(0, 0)

    # 64 channels, 3x3: nine blocks, so 576 filter rows pass through the ring
    layer = conv(64, 8, 8)

    # The DMA offers every row in ring order, and the request comes after
    # 100 activation vectors, with most rows still to be read
    case.note("memory test with rows owed")
    case.core_reset()
    case.fill_for([layer])
    case.wait_fill()
    streamed = case.stream(copy(layer))
    first = len(case.act)
    case.issue([streamed])
    case.fill_rows(streamed.filter_rows(), "filter rows in ring order")
    drain = case.cycles
    case.wait_vectors(first + 100)
    case.bist()
    case.reg_read(STATUS, 0x8, 0x9)
    case.wait_bist(high=3400 + 4 * drain)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.status(0x1, 0x01000009)

    # Request after desc_done, with 320 rows that the DMA sends only once the
    # request has been acknowledged
    case.note("memory test after desc_done")
    case.ring_cursor = 0
    case.fill_for([layer])
    case.wait_fill()
    streamed = case.stream(copy(layer))
    rows = streamed.filter_rows()
    first = len(case.act)
    case.issue([streamed])
    case.fill_rows(rows[:FILTER_ROWS], "one turn of the ring")
    drain = case.cycles + len(rows) - FILTER_ROWS
    case.wait_vectors(first + streamed.act_count)
    case.bist(owed_rows=rows[FILTER_ROWS:])
    case.wait_bist(high=3400 + 4 * drain)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, BIST_PASSED)
    case.status(0x1, 0x01000009)
    return case


def run_reset_handshake():
    case = Case("reset_handshake", 118)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)

    # The register clock runs slower than the core by a ratio that is no
    # simple fraction, so the request meets the core clock at many phases
    case.reg_clock(4960)
    case.core_reset()

    # Core reset 0 to 30 cycles after the request rises, densest where the
    # acknowledge is up in the core. A write of the bit leaves it open.
    near = [(delay, phase) for delay in range(10, 16) for phase in (150, 400)]
    wide = [(delay, 250) for delay in (0, 2, 4, 6, 8, 17, 19, 21, 23, 25, 28, 30)]
    case.note("core reset during a write")
    for delay, phase in near + wide:
        case.reset_access(WINDOW_CONTROL, 1, True, delay, phase)
        case.reg_read(WINDOW_CONTROL, 0, 0)
        case.window_control(0)
        case.reg_read(WINDOW_CONTROL, 0)

    # Rows filled before each read make its value differ from that after the
    # reset
    case.note("core reset during a read")
    for index, (delay, phase) in enumerate(near + wide):
        case.fill_rows(list(range(1 + index % 5)), "filter rows to count")
        case.wait_fill()
        case.reset_access(FILTER_ROWS_REG, case.ring.full_rows(), False, delay, phase)
        case.reg_read(FILTER_ROWS_REG, 0)

    case.reg_clock(5000)
    case.reg_read(ID, ID_VALUE)
    case.status(0x1, 0x01000009)
    return case


def run_deferred_clear():
    case = Case("deferred_clear", 119)
    case.array(ARRAY_GATED, 1, 4)
    case.driver(0, 0)

    # Layer A keeps the whole ring, 256 channels at 1x1 in four blocks of
    # four pixels. Its activation vectors all leave under the first credits,
    # long before the weight-stationary array has loaded its filter rows.
    resident = Descriptor(groups=32, in_height=2, in_width=2, row_pitch=2, out_height=2,
                          out_width=2, flt_base=0, flt_keep=1)
    case.note("filter clear at desc_done")
    case.core_reset()
    case.fill_for([resident])
    case.fill_blocks(0, 4, "weights of layer a")
    case.wait_fill()
    first = len(case.act)
    case.issue([resident])
    case.wait_vectors(first + resident.act_count)
    case.filter_clear()

    # Layer B's rows wait in the fill port until A has read its last row
    streamed = copy(resident, flt_keep=0)
    case.fill_rows(streamed.filter_rows(), "weights of layer b")
    case.issue([streamed])
    case.reg_read(FILTER_ROWS_REG, FILTER_ROWS)
    case.reg_read(STATUS, 1 << 24, 1 << 24)
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 0)

    # A streamed layer C taken before the clear still needs its second block,
    # whose rows are empty at the write. Rows 128 to 191 are full at the
    # write, and their beats for layer D wait until C has read its last row.
    # Beats to the empty rows are written at once and keep their flags
    # through the clear, so D's second block is sent ahead of them all.
    case.note("filter clear during streaming")
    case.core_reset()
    two_blocks = Descriptor(groups=16, in_height=4, in_width=4, row_pitch=4, out_height=4,
                            out_width=4, flt_base=0, flt_keep=0)
    later = copy(two_blocks, flt_base=128)
    case.fill_for([two_blocks])
    case.fill_blocks(0, 1, "first block of layer c")
    case.fill_blocks(128, 1, "weights to be cleared")
    case.wait_fill()
    first = len(case.act)
    case.issue([two_blocks])
    case.wait_vectors(first + two_blocks.act_count)
    case.reg_read(FILTER_ROWS_REG, 64)
    case.filter_clear()
    case.fill_blocks(192, 1, "second block of layer d")
    case.fill_blocks(64, 1, "second block of layer c")
    case.fill_blocks(128, 1, "first block of layer d")
    case.issue([later])
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 0)
    case.status(0x1, 0x01000009)

    # Layer E is held after 16 filter vectors, so the clear is written while
    # rows 208 to 255 and 0 to 63 are full and unread. E reads them after the
    # write, and layer F's beats to rows 0 to 63 are written as E empties
    # each row, nearly all before E ends. They must keep their flags through
    # the clear.
    case.note("rows refilled under a clear")
    case.core_reset()
    case.array(ARRAY_HOLD)
    held = Descriptor(groups=16, in_height=2, in_width=2, row_pitch=2, out_height=2,
                      out_width=2, flt_base=192, flt_keep=0)
    refilled = copy(held, groups=8, flt_base=0)
    case.fill_for([held])
    case.fill_rows(held.filter_rows(), "weights of layer e")
    case.wait_fill()
    first = len(case.act)
    case.issue([held])
    case.wait_vectors(first + held.act_count)
    case.filter_clear()
    case.fill_rows(refilled.filter_rows(), "weights of layer f")
    case.array(ARRAY_GATED, 1, 4)
    case.issue([refilled])
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 0)

    # Layer H starts on row 63, the last row that layer G reads, and is in
    # the filter path's next slot when G reads it. The DMA brings H's row 63
    # only after G has sent its last filter vector, so H must wait for it
    # and not read the row again.
    case.note("layer on the row read last")
    case.array(ARRAY_HOLD)
    ending = Descriptor(groups=8, in_height=2, in_width=2, row_pitch=2, out_height=2,
                        out_width=2, flt_base=0, flt_keep=0)
    starting = copy(ending, flt_base=BLOCK_ROWS - 1)
    case.fill_for([ending])
    case.fill_rows(ending.filter_rows(), "weights of layer g")
    case.fill_rows(starting.filter_rows()[1:], "weights of layer h after its first row")
    case.wait_fill()
    first = len(case.flt)
    case.issue([ending, starting])
    case.wait_desc()
    case.array(ARRAY_FREE, 1, 3)
    case.wait_vectors(len(case.act), first + BLOCK_ROWS)
    case.wait_cycles(20)
    case.fill_rows(starting.filter_rows()[:1], "first row of layer h")
    case.wait_idle()
    case.reg_read(FILTER_ROWS_REG, 0)
    case.status(0x1, 0x01000009)
    return case


def read_held_beat(case, beat):
    """One vector over the held beat's lines and the four after them, which
    are filled again after the test."""
    case.fill_beats([beat + 1], "beat beside the held one")
    case.wait_fill()
    probe = case.stream(Descriptor(act_base=4 * beat, groups=8))
    case.issue([probe])
    case.fill_rows(probe.filter_rows(), "weights of the vector")
    case.wait_idle()


def run_bist_owed_beat():
    case = Case("bist_owed_beat", 120)
    case.array(ARRAY_FREE, 1, 1)
    case.driver(0, 0)

    # Nine blocks of a 64-channel 3x3 layer on lines 0 to 511. The beat sent
    # under the request goes to the other half of the tile, which the layer
    # does not read, and a vector after the test reads it back.
    layer = conv(64, 8, 8)
    case.note("activation beat among owed rows")
    case.core_reset()
    case.fill_beats(range(LINES // 4), "whole tile")
    case.wait_fill()
    streamed = case.stream(copy(layer))
    first = len(case.act)
    case.issue([streamed])
    case.fill_rows(streamed.filter_rows(), "filter rows in ring order")
    drain = case.cycles
    case.wait_vectors(first + 100)
    case.bist(ahead_beats=[300])
    case.reg_read(STATUS, 0x8, 0x9)
    case.wait_bist(high=3400 + 4 * drain)
    case.read_counters([FILL_BEATS])
    case.reg_read(FILTER_ROWS_REG, 0)
    read_held_beat(case, 300)
    case.status(0x1, 0x01000009)

    # Request after desc_done with all 576 rows owed, and the activation beat
    # offered before them
    case.note("activation beat before owed rows")
    case.ring_cursor = 0
    case.fill_for([layer])
    case.wait_fill()
    streamed = case.stream(copy(layer))
    first = len(case.act)
    case.issue([streamed])
    drain = case.cycles + streamed.flt_count
    case.wait_vectors(first + streamed.act_count)
    case.bist(owed_rows=streamed.filter_rows(), ahead_beats=[450])
    case.wait_bist(high=3400 + 4 * drain)
    case.read_counters([FILL_BEATS])
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, BIST_PASSED)
    read_held_beat(case, 450)
    case.status(0x1, 0x01000009)

    two_beats_among_rows(case, layer)
    three_beats_among_rows(case, layer)
    reset_before_test(case, layer)
    kept_beats_at_test_end(case, [400, 401])
    reset_during_test(case, [416, 417])
    kept_beats_at_test_end(case, [440, 441])
    return case


def start_streamed_layer(case, layer, rows_before):
    """The layer on a refilled tile and an empty ring, with its first
    rows_before filter rows queued in ring order. Returns the rows and the
    wait allowed for the layer."""
    case.ring_cursor = 0
    case.fill_for([layer])
    case.wait_fill()
    streamed = case.stream(copy(layer))
    rows = streamed.filter_rows()
    first = len(case.act)
    case.issue([streamed])
    case.fill_rows(rows[:rows_before], "filter rows in ring order")
    drain = case.cycles + len(rows) - rows_before
    case.wait_vectors(first + 100)
    return rows, drain


def check_after_test(case, drain, beat):
    case.reg_read(STATUS, 0x8, 0x9)
    case.wait_bist(high=3400 + 4 * drain)
    case.read_counters([FILL_BEATS])
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, BIST_PASSED)
    read_held_beat(case, beat)
    case.status(0x1, 0x01000009)


def two_beats_among_rows(case, layer):
    """Two activation beats behind the row on offer. The port keeps both,
    and the next owed row pushes the first out before the test."""
    case.note("two beats among owed rows")
    _, drain = start_streamed_layer(case, layer, BLOCK_ROWS * layer.blocks)
    case.bist(ahead_beats=[320, 400], rows_behind=True)
    assert case.kept == [400]
    check_after_test(case, drain, 400)


def three_beats_among_rows(case, layer):
    """Three activation beats with four owed rows between them. The rows
    after the second and third beats push the first two out."""
    case.note("three beats among owed rows")
    ahead = 5 * BLOCK_ROWS
    rows, drain = start_streamed_layer(case, layer, ahead)
    case.bist(after_ack=[288, rows[ahead:ahead + 4], 352, rows[ahead + 4:ahead + 8],
                         480, rows[ahead + 8:]])
    assert case.kept == [480]
    check_after_test(case, drain + 3, 480)


def read_two_beats(case, beat, comment):
    """One vector over lines 4*beat to 4*beat+7, which are not filled again."""
    probe = case.stream(Descriptor(act_base=4 * beat, groups=8))
    case.issue([probe], comment)
    case.fill_rows(probe.filter_rows(), "weights of the vector")
    case.wait_idle()


def check_reset_state(case):
    case.reg_read(BIST_STATUS, 0)
    case.status(0x1, 0x01000009)
    case.reg_read(FILTER_ROWS_REG, 0)
    case.read_counters()


def reset_before_test(case, layer):
    """Beats 288 and 352 kept while the layer still reads filter rows. When
    it finds row 320 unwritten the port pushes 288 out, which is written at
    once. A core reset then drops 352 before the test begins, so its lines
    keep the data from before the request."""
    case.note("reset with kept beats")
    case.fill_beats([288, 289, 352, 353], "lines under the kept beats")
    ahead = 5 * BLOCK_ROWS
    flt_first = len(case.flt)
    start_streamed_layer(case, layer, ahead)
    case.bist(after_ack=[288, 352], reset_first=True)
    assert case.kept == [288, 352]
    case.reg_read(STATUS, 0x8, 0x9)
    case.wait_vectors(0, flt_first + ahead)
    case.wait_cycles(100)
    case.row_missing()
    case.core_reset(test_waits=True)
    check_reset_state(case)
    read_two_beats(case, 288, "pushed beat and the one after it")
    read_two_beats(case, 352, "dropped beat and the one after it")
    case.status(0x1, 0x01000009)


def kept_beats_at_test_end(case, beats):
    """A 2x2 layer on the whole ring holds its credits while the DMA sends
    two activation beats under the request, and the port must keep both. A
    descriptor offered during the test is taken as soon as desc_ready rises
    and must read the kept beats' data."""
    case.note("descriptor as the test ends")
    case.ring_cursor = 0
    layer = case.stream(copy(conv(64, 8, 8, kernel=2, pad=0)))
    case.fill_for([layer])
    case.wait_fill()
    case.array(ARRAY_HOLD)
    case.issue([layer])
    case.fill_rows(layer.filter_rows(), "whole ring")
    case.wait_fill()
    drain = case.cycles
    case.bist(after_ack=beats)
    assert case.kept == beats
    case.wait_fill()
    probe = case.stream(Descriptor(act_base=4 * beats[0], groups=8))
    case.issue([probe], "descriptor taken as the test ends")
    case.fill_rows(probe.filter_rows(), "weights after the test", after_test=True)
    case.array(ARRAY_FREE, 1, 1)
    case.wait_bist(high=3400 + 4 * drain)
    case.wait_idle()
    case.read_counters([FILL_BEATS])
    case.reg_read(FILTER_ROWS_REG, 0)
    case.reg_read(BIST_STATUS, BIST_PASSED)
    case.status(0x1, 0x01000009)


def reset_during_test(case, beats):
    """Two beats kept as in kept_beats_at_test_end, and a core reset 600
    cycles after the layer's last vector, with the test running."""
    case.note("reset during the test")
    case.ring_cursor = 0
    layer = case.stream(copy(conv(64, 8, 8, kernel=2, pad=0)))
    case.fill_for([layer])
    case.wait_fill()
    case.array(ARRAY_HOLD)
    case.issue([layer])
    case.fill_rows(layer.filter_rows(), "whole ring")
    case.wait_fill()
    case.bist(after_ack=beats)
    case.wait_fill()
    case.array(ARRAY_FREE, 1, 1)
    case.wait_vectors(len(case.act), len(case.flt))
    case.wait_cycles(600)
    case.reg_read(BIST_STATUS, 0x20000)
    case.core_reset()
    check_reset_state(case)


def run_bist_request_edge():
    case = Case("bist_request_edge", 121)
    case.array(ARRAY_FREE, 1, 3)
    case.driver(0, 0)
    case.core_reset()

    # Each trial offers 400 activation beats and raises the start some
    # cycles after the first. reg_clk is not a multiple of the core clock, so
    # the request lands at a new point of the stream each time. Beats not
    # taken before the port closes follow the test.
    trials = [(offset, 0) for offset in (0, 3, 6, 9, 12, 15, 61, 157)] + [(0, 2), (29, 2)]
    for offset, gap in trials:
        case.note(f"start {offset} cycles in, gaps to {gap}")
        case.driver(0, gap)
        case.count_clear()
        case.fill_beats(range(400), "activation beats at the start")
        case.wait_cycles(offset)
        case.bist()
        case.wait_bist()
        case.wait_fill()
        case.read_counters([FILL_BEATS])
    case.driver(0, 0)
    case.status(0x1, 0x01000009)
    return case


RUNS = [run_conv3x3, run_power_virus, run_wide_layers, run_packed_layers,
        run_broadcast, run_back_to_back, run_bist, run_core_reset,
        run_register_reset, run_registers, run_fill_order, run_protocol,
        run_window_control, run_window_reset, run_window_counts, run_kernel_widths,
        run_bist_filter_rows, run_reset_handshake, run_deferred_clear,
        run_bist_owed_beat, run_bist_request_edge]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for build in RUNS:
        case = build()
        if arguments.only and case.name not in arguments.only:
            continue
        case.write(arguments.out)
        print(f"{case.name:18s} {len(case.program):4d} ops {len(case.descs):4d} descriptors "
              f"{len(case.beats):5d} beats {len(case.act):6d} act {len(case.flt):6d} flt")
        for note in case.notes:
            print(f"  note: {note}")


if __name__ == "__main__":
    sys.exit(main())
