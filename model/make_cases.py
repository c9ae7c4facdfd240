import argparse
import math
import os
import random
import sys
import time
from collections import deque
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
WIDTH = 128
HEIGHT = 64
PAIRS = WIDTH // 2
CYCLE_LIMIT = 44000
QUEUE_FILL_BARS = 20

FOREGROUND_REF = 300
SEED_REF = 600
BACKGROUND_REF = 1000

KIND_NAMES = {1: "write", 2: "read", 9: "write response", 10: "read response", 15: "error"}


def next_core_rise(time_ps):
    return math.ceil((time_ps - tm.CORE_FIRST_RISE) / tm.CORE_PERIOD)


def next_ring_rise_time(time_ps):
    r = math.ceil((time_ps - tm.RING_FIRST_RISE) / tm.RING_PERIOD)
    return tm.RING_FIRST_RISE + tm.RING_PERIOD * r


class Source:
    def __init__(self, gap=None):
        self.items = deque()
        self.gap = gap or (lambda: 0)
        self.beat = None
        self.idle = 0
        self.ready_before = 0
        self.accepted = 0
        self.holding = False

    def add_beats(self, beats):
        self.items.extend(("beat", beat) for beat in beats)

    def add_gap(self, cycles):
        self.items.append(("gap", cycles))

    def add_wait(self, predicate):
        self.items.append(("wait", predicate))

    def busy(self):
        return bool(self.items) or self.beat is not None

    def drive(self, sim, ready):
        if self.beat is not None and self.ready_before:
            self.beat = None
            self.accepted += 1
            self.idle = self.gap()
        self.ready_before = ready
        if self.beat is None:
            self.holding = False
            while self.items and self.idle == 0:
                kind, value = self.items[0]
                if kind == "beat":
                    self.beat = value
                    self.items.popleft()
                elif kind == "gap":
                    self.idle = value
                    self.items.popleft()
                elif value(sim):
                    self.items.popleft()
                    continue
                else:
                    self.holding = True
                break
            if self.beat is None and self.idle > 0:
                self.idle -= 1
        if self.beat is None:
            return 0, 0, 0, 0
        data, last, user = self.beat
        return 1, data, last, user


class Sink:
    def __init__(self, pattern=None):
        self.pattern = pattern or (lambda cycle: 1)
        self.beats = []

    def drive(self, cycle, valid, data, last, user):
        ready = self.pattern(cycle)
        if valid and ready:
            self.beats.append((data, last, user))
        return ready


class Packet:
    def __init__(self, head, data, note="", wait=True):
        self.head = head
        self.data = data
        self.note = note
        self.wait = wait
        self.sent = None
        self.response = None
        self.lost = False


def write(address, data, note="", wait=True):
    return Packet(tm.header(tm.KIND_WRITE, address), data, note or "write 0x%03x" % address, wait)


def read(address, note="", wait=True):
    return Packet(tm.header(tm.KIND_READ, address), 0, note or "read 0x%03x" % address, wait)


class RingMaster:
    def __init__(self, gap=None):
        self.items = deque()
        self.gap = gap or (lambda: 1)
        self.words = None
        self.index = 0
        self.idle = 0
        self.ready_before = 0
        self.outstanding = deque()
        self.packets = []
        self.received = []
        self.partial = []

    def add(self, *packets):
        self.items.extend(("packet", packet) for packet in packets)

    def add_gap(self, cycles):
        self.items.append(("gap", cycles))

    def add_wait(self, predicate):
        self.items.append(("wait", predicate))

    def busy(self):
        return bool(self.items) or self.words is not None or bool(self.outstanding) or bool(self.partial)

    def abandon(self):
        for packet in self.outstanding:
            packet.lost = True
        self.outstanding.clear()
        self.words = None
        self.partial = []
        self.ready_before = 0
        self.idle = 0

    def drive(self, sim, cycle, outputs):
        if not sim.ring_inputs["rst_ring_n"]:
            self.abandon()
            return {"ring_in_valid": 0, "ring_in_data": 0}

        if self.words is not None and self.ready_before:
            self.index += 1
            if self.index == 2:
                self.words = None
                packet = self.outstanding[-1]
                if not packet.wait:
                    self.idle = self.gap()
        self.ready_before = outputs["ring_in_ready"]

        waiting = bool(self.outstanding) and self.outstanding[-1].wait
        if self.words is None and not waiting:
            while self.items and self.idle == 0:
                kind, value = self.items[0]
                if kind == "packet":
                    self.items.popleft()
                    value.sent = cycle
                    self.packets.append(value)
                    self.outstanding.append(value)
                    self.words = (value.head, value.data)
                    self.index = 0
                elif kind == "gap":
                    self.items.popleft()
                    self.idle = value
                elif value(sim):
                    self.items.popleft()
                    continue
                break
            if self.words is None and self.idle > 0:
                self.idle -= 1
        if self.words is None:
            return {"ring_in_valid": 0, "ring_in_data": 0}
        return {"ring_in_valid": 1, "ring_in_data": self.words[self.index]}

    def collect(self, cycle, word):
        self.partial.append(word)
        if len(self.partial) < 2:
            return
        head, data = self.partial
        self.partial = []
        self.received.append((cycle, head, data))
        if self.outstanding:
            packet = self.outstanding.popleft()
            packet.response = (cycle, head, data)
            if packet.wait:
                self.idle = self.gap()


class Resets:
    def __init__(self, initial=40):
        self.items = deque([("pulse", "both", initial)])
        self.core_low = 0
        self.ring_low = 0
        self.log = []

    def add_pulse(self, which, cycles=34, predicate=None, note=""):
        if predicate is not None:
            self.items.append(("wait", predicate))
        self.items.append(("pulse", which, cycles, note))

    def add_wait(self, predicate):
        self.items.append(("wait", predicate))

    def busy(self):
        return bool(self.items) or self.core_low > 0 or self.ring_low > 0

    def drive(self, sim, cycle):
        while self.items and self.core_low == 0 and self.ring_low == 0:
            item = self.items[0]
            if item[0] == "wait":
                if not item[1](sim):
                    break
                self.items.popleft()
                continue
            self.items.popleft()
            which, cycles = item[1], item[2]
            note = item[3] if len(item) > 3 else "power-up"
            if which in ("core", "both"):
                self.core_low = cycles
            if which in ("ring", "both"):
                self.ring_low = cycles
            ring_state = tm.RING_STATES[sim.ring.state]
            core_state = tm.CORE_STATES[sim.core.state]
            self.log.append((cycle, which, cycles, core_state, ring_state, note))
            break
        core_n = int(self.core_low == 0)
        ring_n = int(self.ring_low == 0)
        self.core_low = max(0, self.core_low - 1)
        self.ring_low = max(0, self.ring_low - 1)
        return core_n, ring_n


class Bench:
    def __init__(self, name, seed, pix_gap=None, ref_gap=None, wb_pattern=None, dm_pattern=None,
                 ring_gap=None, out_pattern=None):
        self.name = name
        self.rng = random.Random(seed)
        self.pix = Source(pix_gap)
        self.ref = Source(ref_gap)
        self.wb = Sink(wb_pattern)
        self.dm = Sink(dm_pattern)
        self.master = RingMaster(ring_gap)
        self.out_pattern = out_pattern or (lambda cycle: 1)
        self.resets = Resets()
        self.sim = tm.Simulation(self.core_driver, self.ring_driver)
        self.notes = []
        self.checks = lambda: None
        self.limit = CYCLE_LIMIT

    def core_driver(self, sim, cycle, out):
        core_n, ring_n = self.resets.drive(sim, cycle)
        pix = self.pix.drive(sim, out["s_pix_tready"])
        ref = self.ref.drive(sim, out["s_ref_tready"])
        wb_ready = self.wb.drive(cycle, out["m_wb_tvalid"], out["m_wb_tdata"], out["m_wb_tlast"], out["m_wb_tuser"])
        dm_ready = self.dm.drive(cycle, out["m_dm_tvalid"], out["m_dm_tdata"], out["m_dm_tlast"], out["m_dm_tuser"])
        return {
            "rst_core_n": core_n, "rst_ring_n": ring_n,
            "s_pix_tvalid": pix[0], "s_pix_tdata": pix[1], "s_pix_tlast": pix[2], "s_pix_tuser": pix[3],
            "s_ref_tvalid": ref[0], "s_ref_tdata": ref[1], "s_ref_tlast": ref[2], "s_ref_tuser": ref[3],
            "m_wb_tready": wb_ready, "m_dm_tready": dm_ready,
        }

    def ring_driver(self, sim, cycle, out):
        values = self.master.drive(sim, cycle, out)
        ready = self.out_pattern(cycle) if sim.ring_inputs["rst_ring_n"] else 0
        if out["ring_out_valid"] and ready:
            self.master.collect(cycle, out["ring_out_data"])
        values["ring_out_ready"] = ready
        return values

    def done(self, sim):
        core = sim.core
        return (not self.pix.busy() and not self.ref.busy() and not self.master.busy()
                and not self.resets.busy() and core.state == tm.WAIT_SOF
                and not core.wb and not core.dm and not core.pix and not core.ref)

    def run(self, tail=60):
        self.cycles = self.sim.run(self.done, tail, self.limit)
        return self.cycles

    def add_frame(self, frame):
        pix, ref = frame_beats(*frame)
        self.pix.add_beats(pix)
        self.ref.add_beats(ref)


def frame_beats(cur, ref, history):
    pix_beats = []
    ref_beats = []
    for y in range(len(cur)):
        for k in range(len(cur[0]) // 2):
            x = 2 * k
            last = int(k == len(cur[0]) // 2 - 1)
            user = int(x == 0 and y == 0)
            pix_beats.append((cur[y][x] | (cur[y][x + 1] << 12), last, user))
            ref_beats.append((ref[y][x] | (history[y][x] << 12) | (ref[y][x + 1] << 16)
                              | (history[y][x + 1] << 28), last, user))
    return pix_beats, ref_beats


def clip(value):
    return max(0, min(4095, int(round(value))))


def background(x, y):
    return 760 + 4 * x + 5 * y + ((x * 37 + y * 91) % 29) * 3


MOVING_OBJECTS = (
    (12, 12, (10, 14), (9, 4), 2300, range(99)),
    (6, 6, (110, 8), (-7, 2), -500, range(99)),
    (3, 3, (100, 48), (0, 0), 350, range(1, 99, 2)),
)


def scene_value(x, y, n, objects):
    value = background(x, y)
    for width, height, start, motion, amplitude, frames in objects:
        left = start[0] + motion[0] * n
        top = start[1] + motion[1] * n
        if n in frames and left <= x < left + width and top <= y < top + height:
            value += amplitude
    return value


def natural_frames(rng, count, sigma_cur=8.0, sigma_ref=4.0, objects=MOVING_OBJECTS, first=0):
    frames = []
    for n in range(first, first + count):
        cur = [[0] * WIDTH for _ in range(HEIGHT)]
        ref = [[0] * WIDTH for _ in range(HEIGHT)]
        history = [[0] * WIDTH for _ in range(HEIGHT)]
        for y in range(HEIGHT):
            for x in range(WIDTH):
                before = scene_value(x, y, n - 1, objects)
                cur[y][x] = clip(scene_value(x, y, n, objects) + rng.gauss(0, sigma_cur))
                ref[y][x] = clip(before + rng.gauss(0, sigma_ref))
                history[y][x] = 0 if before != background(x, y) else rng.randint(0, 15)
        frames.append((cur, ref, history))
    return frames


def bright_frames(rng, count, sigma_cur=6.0, sigma_ref=3.0):
    # a still scene on a ramp over the whole 12-bit range, so that blended
    # outputs reach the upper half (bit 11) and the ends 0 and 4095
    frames = []
    for _ in range(count):
        cur = [[0] * WIDTH for _ in range(HEIGHT)]
        ref = [[0] * WIDTH for _ in range(HEIGHT)]
        history = [[0] * WIDTH for _ in range(HEIGHT)]
        for y in range(HEIGHT):
            for x in range(WIDTH):
                value = (32 * x + 9 * y) % 4160 - 32
                cur[y][x] = clip(value + rng.gauss(0, sigma_cur))
                ref[y][x] = clip(value + rng.gauss(0, sigma_ref))
                history[y][x] = rng.randint(0, 15)
        frames.append((cur, ref, history))
    return frames


def tiled_rows(rng, width, rows, sigma_cur=8.0, sigma_ref=4.0):
    cur = [[0] * width for _ in range(rows)]
    ref = [[0] * width for _ in range(rows)]
    history = [[0] * width for _ in range(rows)]
    for y in range(rows):
        for x in range(width):
            value = background(x % WIDTH, y)
            cur[y][x] = clip(value + rng.gauss(0, sigma_cur))
            ref[y][x] = clip(value + rng.gauss(0, sigma_ref))
            history[y][x] = rng.randint(0, 15)
    return cur, ref, history


def mask_frame(rows, history=5):
    cur = [[0] * WIDTH for _ in range(HEIGHT)]
    ref = [[0] * WIDTH for _ in range(HEIGHT)]
    hist = [[history] * WIDTH for _ in range(HEIGHT)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            mark = rows[y][x]
            value = {"#": FOREGROUND_REF, "S": SEED_REF}.get(mark, BACKGROUND_REF)
            ref[y][x] = value
            cur[y][x] = value + 1
    return cur, ref, hist


def blank_rows():
    return [["."] * WIDTH for _ in range(HEIGHT)]


def paint(rows, x, y, art):
    for j, line in enumerate(art):
        for i, mark in enumerate(line):
            if mark != " ":
                rows[y + j][x + i] = mark


def fill(rows, x0, y0, x1, y1, mark="#"):
    for y in range(y0, y1):
        for x in range(x0, x1):
            rows[y][x] = mark


STALE_PARENT = (
    "..##........................##..",
    "..##................##......##..",
    "..##......##........##......##..",
    "..##......############......##..",
    "..##......##........##......##..",
    "..##########........##########..",
)

CHAIN = (
    "........................##......##",
    "................##......##......##",
    "........##......##......##......##",
    "##......##......##......##......##",
    "##########......##......##......##",
    "........##########......##......##",
    "................##########......##",
    "........................##########",
)

STATISTICS_HAZARDS = (
    "######....######",
    "#...#.....#.#.#.",
    "#.#.#.....#...#.",
    "..........######",
)

U_SHAPE = (
    "SS........SS",
    "##........##",
    "##........##",
    "##........##",
    "##........##",
    "############",
)


def spiral(cells=14, mark="#"):
    rows = [["."] * (2 * cells) for _ in range(2 * cells)]
    x = y = 0
    lengths = [cells - 1, cells - 1]
    length = cells - 1
    while length > 0:
        lengths += [length, length]
        length -= 2
    directions = ((1, 0), (0, 1), (-1, 0), (0, -1))
    path = [(0, 0)]
    for turn, length in enumerate(lengths[1:]):
        dx, dy = directions[turn % 4]
        for _ in range(length):
            x += dx
            y += dy
            path.append((x, y))
    for x, y in path:
        for j in (0, 1):
            for i in (0, 1):
                rows[2 * y + j][2 * x + i] = mark
    return ["".join(row) for row in rows]


def merge_bars(count, tops=(0,), length=8):
    rows = blank_rows()
    for top in tops:
        for i in range(count):
            fill(rows, 2 * i, top, 2 * i + 1, top + length)
        fill(rows, 0, top + length, 2 * count, top + length + 1)
    return rows


def seeded_block(rows, block_x, block_y, noise_rows):
    x0 = 16 * block_x
    y0 = 16 * block_y
    fill(rows, x0, y0 + 2, x0 + 16, y0 + 14, "S")
    for row, column in noise_rows:
        rows[y0 + row][x0 + column] = "#"


def review_patterns():
    rows = blank_rows()
    paint(rows, 0, 0, STALE_PARENT)
    paint(rows, 36, 0, CHAIN)
    paint(rows, 76, 2, STATISTICS_HAZARDS)
    paint(rows, 100, 0, U_SHAPE)
    paint(rows, 30, 20, spiral())
    seeded_block(rows, 4, 1, [(0, 4)])
    seeded_block(rows, 6, 1, [(15, 10)])
    seeded_block(rows, 5, 3, [(0, 3), (15, 12)])
    return rows


def frame_size_write():
    return write(0x001, (HEIGHT << 16) | WIDTH, "FRAME_SIZE %dx%d" % (WIDTH, HEIGHT))


def mask_noise_writes():
    packets = []
    for c in range(4):
        packets.append(write(0x100 + 64 * c + 2, 256, "NOISE_A[%d][1]" % c))
        packets.append(write(0x101 + 64 * c + 2, 0xFFFF0000, "NOISE_B[%d][1]" % c))
        packets.append(write(0x100 + 64 * c + 4, 512, "NOISE_A[%d][2]" % c))
        packets.append(write(0x101 + 64 * c + 4, 0, "NOISE_B[%d][2]" % c))
        packets.append(write(0x100 + 64 * c + 6, (12 << 24) | (4 << 16) | 768, "NOISE_A[%d][3]" % c))
        packets.append(write(0x101 + 64 * c + 6, (288 << 16) | 96, "NOISE_B[%d][3]" % c))
    return packets


def natural_noise_writes():
    packets = []
    for c in range(4):
        packets.append(write(0x100 + 64 * c + 8, (10 << 24) | (3 << 16) | 1024, "NOISE_A[%d][4]" % c))
        packets.append(write(0x101 + 64 * c + 8, (270 << 16) | 88, "NOISE_B[%d][4]" % c))
    packets.append(write(0x100 + 64 * 3 + 10, (14 << 24) | (5 << 16) | 1290, "NOISE_A[3][5]"))
    packets.append(write(0x101 + 64 * 3 + 10, (300 << 16) | 104, "NOISE_B[3][5]"))
    return packets


def core_ready(sim):
    return sim.ring.ready_second == 1


def program(bench, extra=(), min_region=None, commit=True):
    master = bench.master
    master.add_wait(core_ready)
    master.add(frame_size_write())
    if min_region is not None:
        master.add(write(0x002, min_region, "MIN_REGION %d" % min_region))
    master.add(*extra)
    if commit:
        master.add(write(0x003, 1, "COMMIT"))


def commit_pending(sim):
    return sim.core.pending == 1


def streams_wait(bench, predicate):
    bench.pix.add_wait(predicate)
    bench.ref.add_wait(predicate)


def random_gap(rng, idle_probability, longest):
    def gap():
        if rng.random() < idle_probability:
            return rng.randint(1, longest)
        return 0
    return gap


def random_ready(rng, probability):
    values = {}

    def pattern(cycle):
        if cycle not in values:
            values[cycle] = int(rng.random() < probability)
        return values[cycle]
    return pattern


def in_state(*states):
    return lambda sim: sim.core.state in states


def frames_done(count):
    return lambda sim: len(sim.core.frames_done) >= count


def status_reads(bench, note):
    bench.master.add(read(0x004, "STATUS " + note), read(0x005, "LABELS " + note))


def describe_packet(head, data):
    kind = head >> 28
    text = "%s node 0x%02x addr 0x%03x data 0x%08x" % (
        KIND_NAMES.get(kind, "kind %d" % kind), (head >> 20) & 0xFF, head & 0xFFF, data)
    if kind == tm.KIND_ERROR:
        text += " (code %d)" % data
    return text


def frame_lines(frame, finished=True):
    lines = []
    overflow = ",".join(sorted(frame.overflow_kind)) or "none"
    at = "" if frame.overflow_pair is None else " at pair %d" % frame.overflow_pair
    lines.append("frame %d: starts in cycle %d%s, %s" % (
        frame.index, frame.start, " (loads the staged registers)" if frame.committed else "",
        "RESOLVE from cycle %d, WAIT_SOF from cycle %d" % (frame.resolve_start, frame.end) if finished
        else "cut by core reset"))
    lines.append("  labels %d, requests %d, queue peak %d, overflow %s%s" % (
        frame.labeler.allocated, frame.requests, frame.queue_peak, overflow, at))
    if finished:
        lines.append("  regions %d, ghost regions %d, ghost blocks %s" % (
            frame.regions, frame.ghost_regions, frame.ghost_blocks or "none"))
    masked = sum(bin(w).count("1") for w in frame.mask_words)
    lines.append("  masked blocks in use %d, output pairs %d, moving pixels %d, masked pixels %d" % (
        masked, len(frame.outputs), frame.moving_pixels, frame.masked_pixels))
    return lines


def summary(bench, seconds):
    sim = bench.sim
    core = sim.core
    lines = ["case %s: %d core cycles, %d ring cycles, model time %.1f s" % (
        bench.name, len(sim.core_in), len(sim.ring_in), seconds)]
    lines += bench.notes
    lines.append("")
    lines.append("resets")
    for cycle, which, length, core_state, ring_state, note in bench.resets.log:
        lines.append("  cycle %d: %s low for %d cycles (core %s, ring %s) %s" % (
            cycle, which, length, core_state, ring_state, note))
    lines.append("")
    lines.append("frames")
    events = [(f.start, f, True) for f in core.frames_done] + [(f.start, f, False) for f in core.frames_aborted]
    for _, frame, finished in sorted(events, key=lambda e: e[0]):
        lines += ["  " + line for line in frame_lines(frame, finished)]
    lines.append("  output beats: m_wb %d, m_dm %d" % (len(bench.wb.beats), len(bench.dm.beats)))
    lines.append("")
    lines.append("ring transactions (ring cycle sent -> ring cycle of response)")
    for packet in bench.master.packets:
        text = "  %d %s: %s" % (packet.sent, packet.note, describe_packet(packet.head, packet.data))
        if packet.response is not None:
            cycle, head, data = packet.response
            text += " -> %d %s" % (cycle, describe_packet(head, data))
        elif packet.lost:
            text += " -> lost in ring reset"
        else:
            text += " -> no response"
        lines.append(text)
    lines.append("")
    lines.append("core register accesses (core cycle performed, kind, address, data, code, read value)")
    for cycle, kind, address, data, code, value in core.access_log:
        lines.append("  %d %s 0x%03x 0x%08x code %d value 0x%08x" % (cycle, kind, address, data, code, value))
    return "\n".join(lines) + "\n"


def write_case(bench, seconds):
    folder = os.path.join(CASES_DIR, bench.name)
    os.makedirs(folder, exist_ok=True)
    sim = bench.sim
    traces = (("core_in.hex", sim.core_in, 17), ("core_out.hex", sim.core_out, 16),
              ("ring_in.hex", sim.ring_in, 9), ("ring_out.hex", sim.ring_out, 9))
    for file_name, values, digits in traces:
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("".join("%0*x\n" % (digits, v) for v in values))
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(summary(bench, seconds))
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/make_cases.py; regenerate with: python3 model/make_cases.py %s\n"
                     % bench.name)


def case_workload():
    bench = Bench("workload", 1)
    program(bench, natural_noise_writes(), min_region=48)
    status_reads(bench, "before frames")
    bench.master.add_wait(frames_done(6))
    status_reads(bench, "after frames")
    streams_wait(bench, commit_pending)
    for frame in natural_frames(bench.rng, 6):
        bench.add_frame(frame)
    return bench



def access_in_two_cycles(sim):
    core = sim.core
    ring = sim.ring
    if core.request_first or core.request_second or core.ack:
        return False
    if ring.request:
        return True
    next_core = tm.CORE_FIRST_RISE + tm.CORE_PERIOD * next_core_rise(sim.time)
    return (ring.state == tm.WAIT_ACK_LOW and not ring.ack_second and ring.ready_second
            and next_ring_rise_time(sim.time) < next_core)


def ring_out_of_reset(sim):
    return sim.ring.sync_second == 1


def core_pin_low(sim):
    return sim.core_inputs["rst_core_n"] == 0


def core_pin_high(sim):
    return sim.core_inputs["rst_core_n"] == 1


def action(function):
    def predicate(sim):
        function(sim)
        return True
    return predicate


def request_phase_early(ring_cycle):
    rise = tm.RING_FIRST_RISE + tm.RING_PERIOD * ring_cycle
    return 0 < (rise - tm.CORE_FIRST_RISE) % tm.CORE_PERIOD < tm.CORE_PERIOD // 2


def accesses(bench, address=None, code=None):
    return [a for a in bench.sim.core.access_log
            if (address is None or a[2] == address) and (code is None or a[4] == code)]


def response_of(bench, note):
    packet = next(p for p in bench.master.packets if p.note == note)
    return packet


def in_flight(master, note):
    return bool(master.outstanding) and master.outstanding[-1].note == note


def require(bench, condition, text):
    if not condition:
        raise RuntimeError("%s: %s" % (bench.name, text))
    bench.notes.append("checked: " + text)


def case_stalls():
    rng = random.Random(2)
    bench = Bench("stalls", 2, pix_gap=random_gap(rng, 0.3, 4), ref_gap=random_gap(rng, 0.35, 3),
                  wb_pattern=random_ready(rng, 0.7), dm_pattern=random_ready(rng, 0.6),
                  ring_gap=lambda: rng.randint(1, 6), out_pattern=random_ready(rng, 0.5))
    program(bench, natural_noise_writes(), min_region=40)
    bench.master.add_wait(in_state(tm.FRAME))
    for _ in range(4):
        bench.master.add_gap(400)
        status_reads(bench, "during frames")
    bench.master.add_wait(frames_done(4))
    status_reads(bench, "after frames")
    streams_wait(bench, commit_pending)
    for frame in natural_frames(bench.rng, 3, first=2):
        bench.add_frame(frame)
    # a still frame over the whole range: the natural frames blend only
    # values under 2048, since their bright objects move
    for frame in bright_frames(bench.rng, 1):
        bench.add_frame(frame)

    def checks():
        frames = bench.sim.core.frames_done
        require(bench, len(frames) == 4, "four frames completed under random stalls")
        blended = [value for values, counts in frames[3].outputs
                   for value, count in zip(values, counts) if count]
        upper = sum(1 for value in blended if value >= 2048)
        lower = sum(1 for value in blended if value < 2048)
        require(bench, upper >= 1000 and lower >= 1000,
                "the still frame blends outputs on both sides of 2048 (%d at or above, %d below)"
                % (upper, lower))
        require(bench, max(blended) == 4095 and min(blended) == 0,
                "the still frame blends outputs of 0 and 4095")
    bench.checks = checks
    return bench


def isolated_rows(count, lane1_every=0, seed_every=0):
    rows = blank_rows()
    placed = 0
    for y in range(0, HEIGHT, 2):
        k = 0
        while k < PAIRS:
            if placed == count:
                return rows
            lane = 1 if lane1_every and placed % lane1_every == lane1_every - 1 else 0
            rows[y][2 * k + lane] = "S" if seed_every and placed % seed_every == 0 else "#"
            placed += 1
            k += 1 + lane
    return rows


def case_label_overflow():
    bench = Bench("label_overflow", 3)
    program(bench, mask_noise_writes(), min_region=1)
    bench.master.add_wait(frames_done(1))
    status_reads(bench, "after 1024 labels")
    bench.master.add_wait(frames_done(2))
    status_reads(bench, "after overflow")
    bench.master.add(write(0x004, tm.STATUS_LABEL_OVERFLOW, "STATUS clear label_overflow"))
    bench.master.add(read(0x004, "STATUS after clear"))
    streams_wait(bench, commit_pending)
    bench.add_frame(mask_frame(isolated_rows(1024, seed_every=7)))
    bench.add_frame(mask_frame(isolated_rows(1100, lane1_every=3, seed_every=5)))

    def checks():
        first, second = bench.sim.core.frames_done
        require(bench, first.labeler.allocated == 1024 and not first.overflow_kind,
                "frame 0 allocates all 1024 labels without overflow")
        require(bench, second.overflow_kind == {"label"} and second.labeler.allocated == 1024,
                "frame 1 overflows labels at pair %s" % second.overflow_pair)
        status = response_of(bench, "STATUS after overflow").response[2]
        require(bench, status & tm.STATUS_LABEL_OVERFLOW, "STATUS shows label_overflow")
        status = response_of(bench, "STATUS after clear").response[2]
        require(bench, not status & tm.STATUS_LABEL_OVERFLOW, "label_overflow cleared by writing 1")
    bench.checks = checks
    return bench


def case_merge_patterns():
    bench = Bench("merge_patterns", 4)
    program(bench, mask_noise_writes(), min_region=100)
    bench.master.add_wait(frames_done(2))
    status_reads(bench, "after frames")
    streams_wait(bench, commit_pending)
    rows = review_patterns()
    bench.add_frame(mask_frame(rows))
    bench.add_frame(mask_frame(rows, history=9))

    def checks():
        first, second = bench.sim.core.frames_done
        require(bench, not first.overflow_kind and not second.overflow_kind, "no overflow")
        require(bench, set(first.ghost_blocks) >= {12, 14, 29},
                "seeded blocks with noise pixels in rows 0 and 15 are ghost blocks %s" % first.ghost_blocks)
        require(bench, second.masked_pixels > 0, "the ghost blocks mask the second frame")
    bench.checks = checks
    return bench


def case_merge_overflow():
    bench = Bench("merge_overflow", 5)
    program(bench, mask_noise_writes(), min_region=64)
    streams_wait(bench, commit_pending)
    bench.add_frame(mask_frame(merge_bars(QUEUE_FILL_BARS, tops=(2,))))
    bench.add_frame(mask_frame(merge_bars(QUEUE_FILL_BARS, tops=(2, 20, 40))))
    bench.add_frame(mask_frame(merge_bars(QUEUE_FILL_BARS + 1, tops=(2,))))
    bench.add_frame(mask_frame(merge_bars(PAIRS, tops=(20,))))
    bench.master.add_wait(frames_done(1))
    status_reads(bench, "after full queue")
    bench.master.add_wait(frames_done(3))
    status_reads(bench, "after overflow")
    bench.master.add(write(0x004, tm.STATUS_MERGE_OVERFLOW, "STATUS clear merge_overflow"))
    bench.master.add_wait(frames_done(4))
    status_reads(bench, "after frames")

    def checks():
        frames = bench.sim.core.frames_done
        require(bench, all(f.queue_peak == 16 and not f.overflow_kind for f in frames[:2]),
                "%d bars fill the queue to 16 without overflow" % QUEUE_FILL_BARS)
        require(bench, all(f.overflow_kind == {"merge"} for f in frames[2:]),
                "%d and %d bars overflow the queue at pairs %d and %d" % (
                    QUEUE_FILL_BARS + 1, PAIRS, frames[2].overflow_pair, frames[3].overflow_pair))
    bench.checks = checks
    return bench


def case_early_frame():
    bench = Bench("early_frame", 6)
    program(bench, natural_noise_writes(), min_region=48)
    bench.master.add_wait(frames_done(4))
    status_reads(bench, "after frames")
    streams_wait(bench, commit_pending)
    frames = natural_frames(bench.rng, 4, first=1)
    bench.add_frame(frames[0])
    bench.add_frame(frames[1])
    bench.pix.add_gap(2000)
    bench.add_frame(frames[2])
    pix, ref = frame_beats(*frames[3])
    bench.pix.add_beats(pix[200:205])
    bench.ref.add_beats(ref[300:302])
    bench.add_frame(frames[3])

    def checks():
        done = bench.sim.core.frames_done
        require(bench, len(done) == 4, "four frames after early and misaligned starts")
        gaps = [b.start - a.end for a, b in zip(done, done[1:])]
        require(bench, gaps[0] == 1, "an early frame starts in the second WAIT_SOF cycle, after its first beat is taken")
        bench.notes.append("WAIT_SOF cycles before each later frame start: %s" % gaps)
    bench.checks = checks
    return bench


def case_commit_sof():
    bench = Bench("commit_sof", 7)
    master = bench.master
    program(bench, natural_noise_writes(), min_region=48)
    master.add_wait(in_state(tm.FRAME))
    master.add(write(0x014, 200, "BLEND_WEIGHT[4] staged"), read(0x014, "read BLEND_WEIGHT[4]"),
               read(0x000, "read ID"), read(0x003, "read COMMIT"), read(0x001, "read FRAME_SIZE"),
               read(0x006, "read unmapped"), write(0x020, 5, "write unmapped"),
               write(0x000, 5, "write ID"), write(0x005, 5, "write LABELS"),
               read(0x100 + 2 * tm.NOISE_SEGMENTS, "read beyond noise segments"),
               Packet(tm.header(tm.KIND_WRITE, 0x001, node=0x1D), 0x1234, "write for node 0x1d"),
               Packet(tm.header(tm.KIND_WRITE_RESPONSE, 0x001, reserved=0x5A), 0, "write response passing"),
               Packet(tm.header(tm.KIND_READ, 0x004, reserved=0xA5), 0, "read STATUS with reserved bits"))
    master.add_wait(frames_done(1))
    master.add(write(0x015, 180, "BLEND_WEIGHT[5] at frame 1 start"))
    master.add_wait(in_state(tm.FRAME))
    master.add(write(0x003, 1, "COMMIT during frame 1"), write(0x016, 99, "BLEND_WEIGHT[6] while pending"),
               write(0x003, 1, "COMMIT while pending"), read(0x004, "STATUS while pending"))
    master.add_wait(frames_done(2))
    master.add(write(0x017, 150, "BLEND_WEIGHT[7] at frame 2 start"))
    master.add_wait(in_state(tm.FRAME))
    master.add(read(0x004, "STATUS in frame 2"), write(0x018, 120, "BLEND_WEIGHT[8] staged"))
    master.add_wait(frames_done(3))
    master.add(write(0x003, 1, "COMMIT at frame 3 start"))
    master.add_wait(in_state(tm.FRAME))
    master.add(read(0x004, "STATUS in frame 3"))
    master.add_wait(frames_done(4))
    master.add(read(0x004, "STATUS after frame 3"), write(0x004, tm.STATUS_PIX_FRAMING, "STATUS clear pix_framing"),
               read(0x004, "STATUS after clear"))
    master.add_wait(in_state(tm.RESOLVE))
    master.add(read(0x004, "STATUS in resolve"), read(0x005, "LABELS"))

    streams_wait(bench, commit_pending)
    frames = natural_frames(bench.rng, 5, first=3)
    bench.add_frame(frames[0])
    for n in (1, 2, 3):
        streams_wait(bench, access_in_two_cycles)
        pix, ref = frame_beats(*frames[n])
        if n == 3:
            data, last, user = pix[1000]
            pix[1000] = (data, 1, user)
        bench.pix.add_beats(pix)
        bench.ref.add_beats(ref)
    bench.add_frame(frames[4])

    def checks():
        core = bench.sim.core
        starts = [f.start for f in core.frames_done]
        log = {a[0]: a for a in core.access_log}
        require(bench, log[starts[1]][2:5] == (0x015, 180, 0), "write lands in staging in the start cycle of frame 1")
        require(bench, log[starts[2]][2:5] == (0x017, 150, 2) and core.frames_done[2].committed,
                "write refused with code 2 in the start cycle of frame 2, which loads the commit")
        require(bench, log[starts[3]][2] == 0x003 and not core.frames_done[3].committed
                and core.frames_done[4].committed, "commit in the start cycle of frame 3 loads at frame 4")
        require(bench, len(accesses(bench, code=3)) == 5, "five accesses answered with code 3")
        require(bench, len(accesses(bench, code=2)) == 3, "three writes refused with code 2")
    bench.checks = checks
    return bench


def program_after_reset(bench):
    bench.master.add_wait(core_ready)
    bench.master.add(frame_size_write(), write(0x002, 48, "MIN_REGION 48"), write(0x003, 1, "COMMIT"))


def pix_offer(word):
    return word >> 37 & (1 << 27) - 1


def case_core_reset():
    bench = Bench("core_reset", 8)
    master = bench.master
    resets = bench.resets
    program(bench, natural_noise_writes(), min_region=48)
    frames = natural_frames(bench.rng, 3, first=4)
    for frame in frames:
        streams_wait(bench, commit_pending)
        pix, ref = frame_beats(*frame)
        bench.pix.add_beats(pix)
        bench.ref.add_beats(ref[:2000])
        bench.ref.add_gap(4)
        bench.ref.add_beats(ref[2000:])

    def unequal_buffers(sim):
        core = sim.core
        return core.state == tm.FRAME and len(core.pix) == 2 and not core.ref
    resets.add_pulse("core", 40, unequal_buffers, "mid-frame, s_pix buffer 2 beats, s_ref buffer empty")
    master.add_wait(core_pin_low)
    master.add(read(0x000, "read ID in core reset"))
    master.add_wait(core_pin_high)
    master.add(read(0x004, "STATUS right after core release"))
    master.add_gap(100)
    master.add(write(0x002, 33, "MIN_REGION in INIT"))
    master.add_wait(core_ready)
    master.add(read(0x002, "MIN_REGION after INIT"), read(0x004, "STATUS after INIT"))
    program_after_reset(bench)

    master.add_wait(lambda sim: sim.core.state == tm.FRAME and sim.core.steps > 1500)
    master.add(write(0x002, 77, "MIN_REGION crossing at core reset"))

    def request_unseen(sim):
        core = sim.core
        return in_flight(master, "MIN_REGION crossing at core reset") and sim.ring.state == tm.REQ and not core.request_second and not core.ack
    resets.add_pulse("core", 36, request_unseen, "ring request raised, not yet performed")
    master.add_wait(core_ready)
    master.add(read(0x002, "MIN_REGION after second reset"))
    program_after_reset(bench)
    master.add_wait(frames_done(1))
    status_reads(bench, "after frame")

    # active tables after a core reset
    weights = [100 + 9 * n for n in range(16)]
    master.add(*[write(0x010 + n, weights[n], "BLEND_WEIGHT[%d] %d" % (n, weights[n])) for n in range(16)])
    master.add(*natural_noise_writes(), write(0x003, 1, "COMMIT new tables"))
    streams_wait(bench, commit_pending)
    pix, ref = frame_beats(*natural_frames(bench.rng, 1, first=7)[0])
    bench.pix.add_beats(pix[:1100])
    bench.ref.add_beats(ref[:1100])
    resets.add_pulse("core", 40, lambda sim: len(sim.core.frames_done) == 1 and sim.core.state == tm.FRAME
                     and sim.core.steps > 1000, "mid-frame on the new tables")

    # no commit after this reset, so the frame runs at the reset size of 1920 x 1280;
    # two output rows are enough to see the blend table, and a reset ends the frame
    reset_width = tm.reset_registers()[0x001] & 0xFFF
    reset_pairs = reset_width // 2
    wide_beats = 4 * reset_pairs + 8
    pix, ref = frame_beats(*tiled_rows(bench.rng, reset_width, 5))
    bench.pix.add_beats(pix[:wide_beats])
    bench.ref.add_beats(ref[:wide_beats])

    def wide_rows_out(sim):
        core = sim.core
        return (core.state == tm.FRAME and core.config.width == reset_width and core.steps == wide_beats
                and not core.wb and not core.dm)
    resets.add_pulse("core", 40, wide_rows_out, "two output rows of a frame on the reset tables")

    # s_pix offers its start beat alone in WAIT_SOF when the core is reset;
    # eight WAIT_SOF cycles give a port that takes beats on its own the time
    # to fill its three-beat buffer before the reset
    master.add_wait(lambda sim: len(sim.core.frames_aborted) == 4 and core_pin_high(sim))
    program_after_reset(bench)
    joined_frames = natural_frames(bench.rng, 3, first=8)
    streams_wait(bench, commit_pending)
    for n, frame in enumerate(joined_frames):
        pix, ref = frame_beats(*frame)
        if n == 1:
            for predicate in (core_pin_low, core_pin_high, core_pin_low, commit_pending):
                bench.ref.add_wait(predicate)
        bench.pix.add_beats(pix)
        bench.ref.add_beats(ref)

    def start_offered(sim):
        core = sim.core
        return (core.state == tm.WAIT_SOF and len(core.frames_done) == 2
                and sim.core_cycle >= core.frames_done[1].end + 8)
    resets.add_pulse("core", SHORTEST_RESET, start_offered,
                     "WAIT_SOF after a frame, s_pix offering the start of the next, s_ref idle")

    # the second reset comes five cycles after INIT, with s_pix still on its
    # start beat; a port opened after INIT whatever is offered takes the start
    # beat and beats 1 and 2 in those five cycles, one beat every two cycles
    second_delay = 5
    init_end = []

    def init_ended(sim):
        if sim.core.state == tm.WAIT_SOF:
            init_end.append(sim.core_cycle)
        return bool(init_end)
    resets.add_wait(init_ended)
    resets.add_pulse("core", SHORTEST_RESET, lambda sim: sim.core_cycle == init_end[0] + second_delay,
                     "WAIT_SOF %d cycles after INIT, s_pix still offering its start beat, s_ref idle" % second_delay)
    for _ in range(2):
        master.add_wait(core_pin_low)
        master.add_wait(core_pin_high)
    program_after_reset(bench)
    bench.limit = CORE_RESET_LIMIT

    def joined(frame):
        camera = next((n for n, f in enumerate(joined_frames) if f[0] == frame.cur), "none")
        reference = next((n for n, f in enumerate(joined_frames) if f[1] == frame.ref and f[2] == frame.history),
                         "none")
        return camera, reference

    def checks():
        core = bench.sim.core
        require(bench, len(core.frames_aborted) == 4 and len(core.frames_done) == 4,
                "four frames cut by core resets, the third completes, and three frames around the WAIT_SOF resets")
        errors = [p for p in master.packets if p.response and p.response[1] >> 28 == tm.KIND_ERROR]
        require(bench, len(errors) == 4 and all(p.response[2] == 1 for p in errors),
                "four accesses answered with code 1: %s" % ", ".join(p.note for p in errors))
        require(bench, response_of(bench, "MIN_REGION after second reset").response[2] == 64,
                "the crossing write was not performed")
        loaded, wide = core.frames_aborted[2:]
        require(bench, loaded.committed and loaded.config.weights == weights,
                "the frame after the commit runs on the new blend table")
        reset_config = tm.FrameConfig(tm.reset_registers())
        require(bench, not wide.committed and wide.config.width == reset_width
                and wide.config.weights == reset_config.weights and wide.config.noise == reset_config.noise,
                "the frame after the last reset runs on the reset tables")
        require(bench, len(wide.outputs) == 2 * reset_pairs, "two rows of %d pairs put out" % reset_pairs)
        changed = blend_changes(wide, loaded.config.weights)
        require(bench, changed > 0, "the new blend table would change %d of %d pixels of those rows"
                % (changed, 4 * reset_pairs))

        # the resets in WAIT_SOF
        sim = bench.sim
        cycle, which, length, core_state, _, _ = bench.resets.log[5]
        start = core.frames_done[1].end
        waiting = list(zip(sim.core_in[start:cycle], sim.core_out[start:cycle]))
        offered = sum(word >> 63 & word >> 61 & 1 for word, _ in waiting)
        taken = sum(word >> 63 & ready >> 63 & 1 for word, ready in waiting)
        ref_idle = not any(word >> 36 & 1 for word, _ in waiting)
        offering = all(word >> 63 & 1 for word in sim.core_in[cycle:cycle + length])
        require(bench, which == "core" and core_state == "WAIT_SOF" and length >= SHORTEST_RESET
                and offered and ref_idle and offering,
                "core reset of %d cycles (%.1f ns) in WAIT_SOF; s_pix offers the start beat of the next frame "
                "in %d WAIT_SOF cycles before it (%d beats taken) and keeps offering through it, s_ref offers nothing"
                % (length, length * tm.CORE_PERIOD / 1000, offered, taken))

        second, second_which, second_length, second_state, _, _ = bench.resets.log[6]
        after_init = second - init_end[0]
        second_end = second + second_length
        programmed = [a for a in core.access_log if cycle <= a[0] < second_end]
        require(bench, second_which == "core" and second_state == "WAIT_SOF" and second_length >= SHORTEST_RESET
                and 1 <= after_init <= 6 and not programmed,
                "second core reset of %d cycles from cycle %d, %d cycles after the INIT of the first ends in "
                "cycle %d; no register access between the two resets"
                % (second_length, second, after_init, init_end[0]))

        start_beat = pix_offer(sim.core_in[cycle])
        first_offer = next(n for n in range(start, cycle) if pix_offer(sim.core_in[n]) == start_beat)
        after_init_ready = list(zip(sim.core_in[init_end[0]:second], sim.core_out[init_end[0]:second]))
        taken_after_init = sum(word >> 63 & ready >> 63 & 1 for word, ready in after_init_ready)
        require(bench, start_beat >> 26 & start_beat >> 24 & 1
                and all(pix_offer(word) == start_beat for word in sim.core_in[first_offer:second_end]),
                "s_pix offers the start beat of the next frame without a break from cycle %d, before the first "
                "reset, to cycle %d, the end of the second (%d beats taken between INIT and the second reset)"
                % (first_offer, second_end - 1, taken_after_init))

        ref_offer = next(n for n in range(start, len(sim.core_in)) if sim.core_in[n] >> 36 & 1)
        commit = next(a[0] for a in core.access_log if a[0] >= second_end and a[1:3] == ("write", 0x003))
        require(bench, ref_offer > commit >= second_end,
                "s_ref offers nothing from cycle %d until after the second reset; its start beat of reference "
                "frame 1 comes in cycle %d, after the commit in cycle %d" % (start, ref_offer, commit))

        joins = [joined(frame) for frame in core.frames_done[1:]]
        require(bench, joins == [(n, n) for n in range(len(joined_frames))],
                "the frames before and after the two resets join camera frames %s with reference "
                "frames %s" % (", ".join(str(c) for c, _ in joins), ", ".join(str(r) for _, r in joins)))
    bench.checks = checks
    return bench


def blend_changes(frame, weights):
    changed = 0
    for q, (values, counts) in enumerate(frame.outputs):
        y, k = divmod(q, frame.config.pairs)
        for lane in (0, 1):
            if counts[lane] == 0:
                continue
            cur = frame.cur[y][2 * k + lane]
            ref = frame.ref[y][2 * k + lane]
            changed += ref + ((cur - ref) * weights[counts[lane]] + 128) // 256 != values[lane]
    return changed


RING_RESET_STATES = ("RX_HEAD", "RX_DATA", "DECIDE", "WAIT_ACK_LOW", "REQ before access", "REQ after access",
                     "TX_HEAD", "TX_DATA")


def case_ring_reset():
    bench = Bench("ring_reset", 9)
    master = bench.master
    resets = bench.resets
    bench.stall = None

    def out_ready(cycle):
        state = bench.sim.ring.state
        if bench.stall == "TX_HEAD" and state == tm.TX_HEAD:
            return 0
        if bench.stall == "TX_DATA" and state == tm.TX_DATA:
            return 0
        return 1
    bench.out_pattern = out_ready

    program(bench, natural_noise_writes(), min_region=48)
    streams_wait(bench, commit_pending)
    for frame in natural_frames(bench.rng, 3, first=5):
        bench.add_frame(frame)
    master.add_wait(in_state(tm.FRAME))

    for n, target in enumerate(RING_RESET_STATES):
        value = 100 + n
        note = "MIN_REGION %d (reset in %s)" % (value, target)
        packet = write(0x002, value, note)
        if target.startswith("TX"):
            master.add_wait(action(lambda sim, target=target: setattr(bench, "stall", target)))
        if target == "REQ before access":
            master.add_wait(lambda sim: request_phase_early(sim.ring_cycle + 4))
        master.add(packet)

        def trigger(sim, target=target, packet=packet):
            ring = sim.ring
            core = sim.core
            if packet not in master.outstanding:
                return False
            if target == "RX_HEAD":
                return ring.state == tm.RX_HEAD and master.words is not None and master.index == 0
            if target == "REQ before access":
                return ring.state == tm.REQ and not core.request_first and not core.request_second
            if target == "REQ after access":
                return ring.state == tm.REQ and core.ack
            return ring.state == tm.RING_STATES.index(target)
        resets.add_pulse("ring", 34, trigger, "ring in " + target)
        master.add_wait(action(lambda sim: setattr(bench, "stall", None)))
        master.add_wait(ring_out_of_reset)
        master.add(read(0x002, "MIN_REGION after reset in %s" % target))
        master.add_gap(20)
    master.add_wait(frames_done(3))
    status_reads(bench, "after frames")

    def checks():
        done = bench.sim.core.frames_done
        require(bench, len(done) == 3 and not bench.sim.core.frames_aborted, "pixel frames run through ring resets")
        performed = {a[3] for a in accesses(bench, address=0x002) if a[1] == "write"}
        for n, target in enumerate(RING_RESET_STATES):
            expected = target in ("REQ after access", "TX_HEAD", "TX_DATA")
            require(bench, ((100 + n) in performed) == expected,
                    "write with reset in %s %s" % (target, "performed once" if expected else "not performed"))
        first = [p for p in master.packets if p.note.startswith("MIN_REGION after reset")]
        require(bench, all(p.response and p.response[1] >> 28 == tm.KIND_READ_RESPONSE for p in first),
                "reads in the first ring cycle after each release are answered")
    bench.checks = checks
    return bench


def case_both_reset():
    bench = Bench("both_reset", 10)
    master = bench.master
    resets = bench.resets
    bench.stall = False
    bench.out_pattern = lambda cycle: 0 if bench.stall and bench.sim.ring.state == tm.TX_HEAD else 1
    program(bench, natural_noise_writes(), min_region=48)
    frames = natural_frames(bench.rng, 4, first=6)
    for frame in frames:
        streams_wait(bench, commit_pending)
        bench.add_frame(frame)

    master.add_wait(lambda sim: sim.core.state == tm.FRAME and sim.core.steps > 1500)
    master.add(write(0x002, 55, "MIN_REGION crossing at both resets"))
    resets.add_pulse("both", 34, lambda sim: sim.ring.state == tm.REQ
                     and in_flight(master, "MIN_REGION crossing at both resets"), "mid-frame, ring in REQ")
    master.add_wait(ring_out_of_reset)
    master.add(read(0x000, "read ID right after release"))
    program_after_reset(bench)

    master.add_wait(in_state(tm.RESOLVE))
    master.add_wait(action(lambda sim: setattr(bench, "stall", True)))
    master.add(read(0x004, "STATUS held in TX_HEAD"))
    resets.add_pulse("both", 40, lambda sim: sim.core.state == tm.RESOLVE and sim.ring.state == tm.TX_HEAD
                     and in_flight(master, "STATUS held in TX_HEAD"), "resolve, ring in TX_HEAD")
    master.add_wait(action(lambda sim: setattr(bench, "stall", False)))
    master.add_wait(ring_out_of_reset)
    master.add(read(0x004, "STATUS right after release"))
    program_after_reset(bench)

    master.add_wait(frames_done(1))
    master.add_gap(2)
    master.add(read(0x005, "LABELS in WAIT_SOF"))
    resets.add_pulse("both", 34, lambda sim: sim.core.state == tm.WAIT_SOF and sim.ring.state == tm.RX_DATA
                     and in_flight(master, "LABELS in WAIT_SOF"), "WAIT_SOF, ring in RX_DATA")
    master.add_wait(ring_out_of_reset)
    master.add(read(0x004, "STATUS right after third release"))
    program_after_reset(bench)
    master.add_wait(frames_done(2))
    status_reads(bench, "after frames")

    def checks():
        core = bench.sim.core
        require(bench, len(bench.resets.log) == 4, "three resets of both domains after power-up")
        require(bench, len(core.frames_done) == 2, "two frames complete between and after the resets")
        errors = [p for p in master.packets if p.response and p.response[1] >> 28 == tm.KIND_ERROR]
        require(bench, len(errors) == 3 and all(p.response[2] == 1 for p in errors),
                "accesses right after each release answered with code 1")
    bench.checks = checks
    return bench


def case_framing():
    bench = Bench("framing", 11)
    master = bench.master
    program(bench, natural_noise_writes(), min_region=48)
    streams_wait(bench, commit_pending)
    frames = [frame_beats(*f) for f in natural_frames(bench.rng, 4, first=7)]

    pix, ref = frames[0]
    pix[3 * PAIRS + 10] = (pix[3 * PAIRS + 10][0], 1, 0)
    bench.pix.add_beats(pix)
    bench.ref.add_beats(ref)

    pix, ref = frames[1]
    ref[5 * PAIRS] = (ref[5 * PAIRS][0], 0, 1)
    pix[8 * PAIRS - 1] = (pix[8 * PAIRS - 1][0], 0, 0)
    bench.pix.add_beats(pix)
    bench.ref.add_beats(ref)

    pix, ref = frames[2]
    position = 20 * PAIRS - 1
    ref[position] = (ref[position][0], 0, 0)
    bench.pix.add_beats(pix[:position])
    bench.ref.add_beats(ref[:position])
    streams_wait(bench, access_in_two_cycles)
    bench.pix.add_beats(pix[position:])
    bench.ref.add_beats(ref[position:])

    pix, ref = frames[3]
    pix[30 * PAIRS + 7] = (pix[30 * PAIRS + 7][0], 0, 1)
    bench.pix.add_beats(pix + [(0x123456, 0, 0)])
    bench.ref.add_beats(ref)

    master.add_wait(frames_done(1))
    master.add(read(0x004, "STATUS after frame 0"), write(0x004, tm.STATUS_PIX_FRAMING, "STATUS clear pix_framing"),
               read(0x004, "STATUS after clear"))
    master.add_wait(frames_done(2))
    master.add(read(0x004, "STATUS after frame 1"),
               write(0x004, tm.STATUS_REF_FRAMING, "STATUS clear ref_framing only"),
               read(0x004, "STATUS after partial clear"),
               write(0x004, tm.STATUS_PIX_FRAMING, "STATUS clear pix_framing"))
    master.add_wait(lambda sim: bench.pix.holding and bench.ref.holding)
    master.add(write(0x004, tm.STATUS_REF_FRAMING | tm.STATUS_PIX_FRAMING, "STATUS clear in the cycle of a set"))
    master.add(read(0x004, "STATUS after clear meets set"))
    master.add_wait(frames_done(3))
    master.add(write(0x004, 0xFFFFFFFF, "STATUS clear all"), read(0x004, "STATUS after clear all"))
    master.add_wait(frames_done(4))
    master.add(read(0x004, "STATUS after frame 3"))

    def checks():
        status = {p.note: p.response[2] for p in master.packets if p.response}
        require(bench, status["STATUS after frame 0"] & 0x30 == tm.STATUS_PIX_FRAMING, "pix tlast error")
        require(bench, status["STATUS after clear"] & 0x30 == 0, "pix_framing cleared")
        require(bench, status["STATUS after frame 1"] & 0x30 == 0x30, "ref tuser and pix tlast errors")
        require(bench, status["STATUS after partial clear"] & 0x30 == tm.STATUS_PIX_FRAMING, "ref_framing cleared alone")
        require(bench, status["STATUS after clear meets set"] & 0x30 == tm.STATUS_REF_FRAMING,
                "ref_framing set in the cycle of its clear stays set")
        require(bench, status["STATUS after frame 3"] & 0x30 == tm.STATUS_PIX_FRAMING, "pix tuser error")
    bench.checks = checks
    return bench


SWEEP_SEED = 12
SWEEP_LIMIT = 120000
CORE_RESET_LIMIT = 60000
SHORTEST_RESET = math.ceil(320000 / tm.CORE_PERIOD)

# every step sends its header within 1.8 ns after a core rising edge, where all
# phases give the same crossing timeline; the phase moves 1.92 ns a ring cycle,
# so a step waits a few ring cycles for it at most
SWEEP_PHASE = 1800


def crossing_stage(sim):
    core = sim.core
    if core.ack:
        return "acknowledge high" if core.request_second else "acknowledge falling"
    if core.request_second:
        return "request synchronized"
    if core.request_first:
        return "request in first stage"
    if sim.ring.request:
        return "request raised"
    return None


def phase_name(state, stage):
    return state if stage is None else "%s, %s" % (state, stage)


def ring_rises(sim):
    return sim.ring_cycle if sim.ring_rose else sim.ring_cycle - 1


def first_fall_after(ring_cycle):
    return (tm.RING_FIRST_FALL + tm.RING_PERIOD * ring_cycle) // tm.CORE_PERIOD


def first_ring_fall_after(core_cycle):
    time = tm.CORE_PERIOD * (core_cycle + 1)
    return math.ceil((time - tm.RING_FIRST_FALL) / tm.RING_PERIOD)


def sweep_start(sim):
    ring = sim.ring
    phase = (sim.time - tm.CORE_FIRST_RISE) % tm.CORE_PERIOD
    return (ring.state == tm.RX_HEAD and ring.receive_ready and ring.ready_second and sim.core.ready
            and not (ring.ack_first or ring.ack_second) and crossing_stage(sim) is None
            and phase < SWEEP_PHASE)


def crossing_timeline():
    bench = Bench("timeline", SWEEP_SEED)
    packet = write(0x002, 1)
    bench.master.add_wait(sweep_start)
    bench.master.add(packet)
    timeline = []

    def record(sim):
        if packet.sent is not None and packet.response is None and sim.core_cycle >= first_fall_after(packet.sent):
            timeline.append((ring_rises(sim) - packet.sent, tm.RING_STATES[sim.ring.state], crossing_stage(sim)))
        return packet.response is not None
    bench.resets.add_wait(record)
    bench.run()
    return timeline, packet


class SweepStep:
    def __init__(self, kind, transaction, offset, packet, after):
        self.kind = kind
        self.transaction = transaction
        self.offset = offset
        self.packet = packet
        self.after = after
        self.start = None

    def ready(self, sim):
        if not sweep_start(sim):
            return False
        self.log_start = len(sim.core.access_log)
        return True

    def trigger(self, sim):
        sent = self.packet.sent
        if sent is None or sim.core_cycle - first_fall_after(sent) < self.offset:
            return False
        core = sim.core
        self.start = sim.core_cycle
        self.seen_offset = sim.core_cycle - first_fall_after(sent)
        self.phase = phase_name(tm.RING_STATES[sim.ring.state], crossing_stage(sim))
        self.in_flight = self.packet.response is None
        self.sampled = bool(core.request_first or core.request_second or core.ack
                            or len(core.access_log) > self.log_start)
        return True

    def released(self, sim):
        pin = "rst_core_n" if self.kind == "core" else "rst_ring_n"
        if self.start is None or not sim.core_inputs[pin]:
            return False
        self.log_end = len(sim.core.access_log)
        return True


def case_reset_sweep():
    bench = Bench("reset_sweep", SWEEP_SEED)
    bench.limit = SWEEP_LIMIT
    master = bench.master
    resets = bench.resets
    rng = bench.rng
    timeline, reference = crossing_timeline()
    span = len(timeline)
    phases = [phase_name(state, stage) for _, state, stage in timeline]

    # one pulse a ring cycle where only ring flops hold the transaction
    selected = []
    picked = set()
    for offset, (rise, state, stage) in enumerate(timeline):
        if stage is None and rise in picked:
            continue
        selected.append(offset)
        if stage is None:
            picked.add(rise)
    plan = (("ring", list(range(span))), ("core", selected), ("both", selected))

    # random register state
    staged = sorted(tm.reset_registers())
    width = 16 * rng.randint(2, 128)
    height = 16 * rng.randint(1, 80)
    state_values = {0x001: (height << 16) | width}
    for address in staged[1:]:
        state_values[address] = rng.getrandbits(32)
    state_writes = [write(a, state_values[a], "random state 0x%03x" % a) for a in staged]
    master.add_wait(core_ready)
    master.add(*state_writes)

    # sweep steps
    steps = []
    used = {state_values[0x002]}
    for kind, offsets in plan:
        for transaction in ("write", "read"):
            for offset in offsets:
                text = "%s reset at %s offset %d" % (kind, transaction, offset)
                if transaction == "write":
                    address = 0x002
                    value = rng.getrandbits(22)
                    while value in used:
                        value = rng.getrandbits(22)
                    used.add(value)
                    packet = write(address, value, text, wait=False)
                else:
                    address = rng.choice(staged)
                    packet = read(address, text, wait=False)
                step = SweepStep(kind, transaction, offset, packet,
                                 read(address, "read 0x%03x after %s" % (address, text)))
                master.add_wait(step.ready)
                master.add(packet)
                resets.add_pulse(kind, SHORTEST_RESET, step.trigger, "%s offset %d, %s" % (
                    transaction, offset, phases[offset]))
                master.add_wait(step.released)
                master.add(step.after)
                steps.append(step)

    bench.notes.append("register state before the first sweep reset: random, seed %d" % SWEEP_SEED)
    bench.notes.append(
        "swept: the start of a %d-cycle reset (%.2f ns, the shortest whole number of core cycles at or above "
        "320 ns) over a MIN_REGION write and a read of a random staged register, from the first core cycle "
        "after the header is put on ring_in to the last before the response's data word is taken (%d core "
        "cycles, headers sent within %.1f ns after a core rising edge)"
        % (SHORTEST_RESET, SHORTEST_RESET * tm.CORE_PERIOD / 1000, span, SWEEP_PHASE / 1000))
    bench.notes.append(
        "ring resets start in every one of the %d core cycles; core resets and both together start in every "
        "core cycle from the ring raising the request until the core drops the acknowledge, and in the first "
        "core cycle of each other ring cycle of the transaction (%d offsets): there the core holds nothing of "
        "the transaction and the node changes only at ring edges, and each core reset costs an INIT pass of "
        "%d cycles" % (span, len(selected), tm.INIT_CYCLES))
    bench.notes.append("each release is followed by a read of the swept address in the first ring cycle after it")
    bench.notes.append("")
    bench.notes.append("crossing timeline (offset in core cycles, ring cycle from the header, phase)")
    for offset, (rise, state, stage) in enumerate(timeline):
        bench.notes.append("  %2d  %d  %s" % (offset, rise, phase_name(state, stage)))
    bench.notes.append("")

    def checks():
        core = bench.sim.core
        log = core.access_log

        # coverage
        require(bench, span == first_fall_after(reference.response[0]) - first_fall_after(reference.sent)
                and timeline[0][1] == "RX_HEAD" and timeline[-1][1] == "TX_DATA",
                "the %d offsets run from the first core cycle after the header is sent (RX_HEAD) to the last "
                "before the response's data word is taken (TX_DATA)" % span)
        core_side = [o for o, (_, _, stage) in enumerate(timeline) if stage is not None]
        ring_side = {}
        for offset, (rise, _, stage) in enumerate(timeline):
            if stage is None:
                ring_side.setdefault(rise, offset)
        expected_offsets = {"ring": list(range(span)), "core": sorted(core_side + list(ring_side.values()))}
        expected_offsets["both"] = expected_offsets["core"]
        pulses = bench.resets.log[1:]
        require(bench, len(pulses) == len(steps) and all(p[2] == SHORTEST_RESET for p in pulses),
                "%d sweep pulses, each %d core cycles low" % (len(steps), SHORTEST_RESET))
        for kind, offsets in expected_offsets.items():
            for transaction in ("write", "read"):
                group = [s for s in steps if s.kind == kind and s.transaction == transaction]
                require(bench, [s.seen_offset for s in group] == offsets
                        and all(s.phase == phases[s.seen_offset] for s in group)
                        and all(s.in_flight for s in group),
                        "%d %s resets during the %s, at offsets %s, each in the phase of the timeline with the "
                        "%s in flight" % (len(offsets), kind, transaction, describe_offsets(offsets), transaction))
            counts = {}
            for s in steps:
                if s.kind == kind:
                    counts[s.phase] = counts.get(s.phase, 0) + 1
            expected = {}
            for offset in offsets:
                expected[phases[offset]] = expected.get(phases[offset], 0) + 2
            require(bench, counts == expected, "%s pulses per phase, write and read together: %s" % (
                kind, ", ".join("%s %d" % (name, counts[name]) for name in dict.fromkeys(phases) if name in counts)))

        # random state
        first = steps[0].start
        logged = {a[2]: a[3] for a in log if a[0] < first and a[1] == "write" and a[4] == 0}
        require(bench, all(p.response and p.response[1] >> 28 == tm.KIND_WRITE_RESPONSE for p in state_writes)
                and all(logged.get(a) == state_values[a] for a in staged),
                "all %d staged registers written with the random state before the first sweep reset in core cycle %d"
                % (len(staged), first))

        # swept transactions
        require(bench, all(s.packet.lost and s.packet.response is None for s in steps if s.kind != "core"),
                "the swept access is lost without a response at every ring reset, alone or with the core")
        require(bench, all(s.packet.response is not None for s in steps if s.kind == "core"),
                "the swept access is answered at every core reset")

        # responses after release
        registers = tm.reset_registers()
        for address in staged:
            registers[address] = state_values[address] & tm.staged_field_mask(address)
        late = [s for s in steps if s.after.sent != first_ring_fall_after(s.start + SHORTEST_RESET)]
        require(bench, not late, "each read after a release is sent in the first ring cycle after it")
        wrong = []
        for s in steps:
            window = log[s.log_start:s.log_end]
            performed = [a for a in window if a[1] == s.transaction and a[2] == s.packet.head & 0xFFF
                         and (s.transaction == "read" or a[3] == s.packet.data)]
            response = s.after.response
            if s.kind == "ring":
                if len(performed) > 1 or bool(performed) != s.sampled:
                    wrong.append(s.packet.note + ", access performed %d times" % len(performed))
                if performed and s.transaction == "write":
                    registers[0x002] = s.packet.data
                expected = (tm.KIND_READ_RESPONSE, registers[s.after.head & 0xFFF])
            else:
                registers = tm.reset_registers()
                expected = (tm.KIND_ERROR, 1)
            if response is None or (response[1] >> 28, response[2]) != expected \
                    or response[1] & 0x0FFFFFFF != s.after.head & 0x0FFFFFFF:
                wrong.append(s.after.note)
        require(bench, not wrong,
                "reads after a ring release answer the staged value, after a core or both release error code 1; "
                "a swept write whose request the core had sampled is performed once, others never%s"
                % ("" if not wrong else ": " + "; ".join(wrong[:4])))
    bench.checks = checks
    return bench


def describe_offsets(offsets):
    runs = []
    for offset in offsets:
        if runs and offset == runs[-1][1] + 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in runs)


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "label_overflow": case_label_overflow,
    "merge_patterns": case_merge_patterns,
    "merge_overflow": case_merge_overflow,
    "early_frame": case_early_frame,
    "commit_sof": case_commit_sof,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "both_reset": case_both_reset,
    "framing": case_framing,
    "reset_sweep": case_reset_sweep,
}


def build(name):
    start = time.time()
    bench = CASES[name]()
    bench.run()
    try:
        require(bench, bench.cycles < bench.limit, "case ends within %d core cycles" % bench.limit)
        bench.checks()
    finally:
        write_case(bench, time.time() - start)
    seconds = time.time() - start
    return name, bench.cycles, seconds


def main():
    parser = argparse.ArgumentParser(description="write the bench cases into tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))
    with Pool(min(arguments.jobs, 2, len(names))) as pool:
        for name, cycles, seconds in pool.imap(build, names):
            print("%-15s %6d core cycles  %5.1f s" % (name, cycles, seconds))


if __name__ == "__main__":
    main()
