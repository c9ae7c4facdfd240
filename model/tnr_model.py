from collections import deque

CORE_PERIOD = 9520
CORE_FIRST_RISE = 4760
RING_PERIOD = 40000
RING_FIRST_RISE = 3010
RING_FIRST_FALL = 23010

NODE = 0x1C
ID_VALUE = 0x544E5201
LABEL_CAPACITY = 1024
QUEUE_DEPTH = 16
INIT_CYCLES = 1028
NOISE_SEGMENTS = 8
MASK_WORDS = 300

KIND_WRITE = 1
KIND_READ = 2
KIND_WRITE_RESPONSE = 9
KIND_READ_RESPONSE = 10
KIND_ERROR = 15

INIT, WAIT_SOF, FRAME, DRAIN, RESOLVE = range(5)
CORE_STATES = ("INIT", "WAIT_SOF", "FRAME", "DRAIN", "RESOLVE")

RX_HEAD, RX_DATA, DECIDE, WAIT_ACK_LOW, REQ, TX_HEAD, TX_DATA = range(7)
RING_STATES = ("RX_HEAD", "RX_DATA", "DECIDE", "WAIT_ACK_LOW", "REQ", "TX_HEAD", "TX_DATA")

STATUS_PENDING = 1 << 0
STATUS_LABEL_OVERFLOW = 1 << 1
STATUS_MERGE_OVERFLOW = 1 << 2
INPUT_DEPTH = 3
STATUS_BUSY = 1 << 3
STATUS_PIX_FRAMING = 1 << 4
STATUS_REF_FRAMING = 1 << 5
STICKY_BITS = STATUS_LABEL_OVERFLOW | STATUS_MERGE_OVERFLOW | STATUS_PIX_FRAMING | STATUS_REF_FRAMING


def header(kind, address, node=NODE, reserved=0):
    return (kind << 28) | (node << 20) | (reserved << 12) | address


def reset_registers(segments=NOISE_SEGMENTS):
    registers = {0x001: (1280 << 16) | 1920, 0x002: 64}
    for n in range(16):
        registers[0x010 + n] = round(256 / (n + 1))
    start_step = 4096 // segments
    for c in range(4):
        for s in range(segments):
            registers[0x100 + 64 * c + 2 * s] = (12 << 24) | (4 << 16) | (s * start_step)
            registers[0x101 + 64 * c + 2 * s] = (288 << 16) | 96
    return registers


def staged_field_mask(address, segments=NOISE_SEGMENTS):
    if address == 0x001:
        return 0x0FFF0FFF
    if address == 0x002:
        return 0x003FFFFF
    if 0x010 <= address < 0x020:
        return 0x1FF
    if 0x100 <= address < 0x200:
        offset = (address - 0x100) % 64
        if offset // 2 >= segments:
            return None
        return 0xFFFF0FFF if offset % 2 == 0 else 0xFFFFFFFF
    return None


class FrameConfig:
    def __init__(self, registers, segments=NOISE_SEGMENTS):
        self.width = registers[0x001] & 0xFFF
        self.height = (registers[0x001] >> 16) & 0xFFF
        self.pairs = self.width // 2
        self.min_region = registers[0x002]
        self.weights = [min(registers[0x010 + n], 256) for n in range(16)]
        self.blocks_x = self.width // 16
        self.blocks = self.blocks_x * (self.height // 16)
        self.noise = []
        for c in range(4):
            channel = []
            for s in range(segments):
                word_a = registers[0x100 + 64 * c + 2 * s]
                word_b = registers[0x101 + 64 * c + 2 * s]
                channel.append((word_a & 0xFFF, (word_a >> 16) & 0xFF, (word_a >> 24) & 0xFF,
                                word_b & 0xFFFF, (word_b >> 16) & 0xFFFF))
            self.noise.append(channel)

    def thresholds(self, channel, value):
        table = self.noise[channel]
        segment = 0
        offset = 0
        for s in range(len(table) - 1, -1, -1):
            if table[s][0] <= value:
                segment = s
                offset = value - table[s][0]
                break
        start, low_slope, high_slope, low_base, high_base = table[segment]
        low = min(65535, low_base + (low_slope * offset) // 16)
        high = min(65535, high_base + (high_slope * offset) // 16)
        return low, high


class MergeTable:
    def __init__(self):
        self.parent = {}

    def find(self, label):
        depth = 0
        while label in self.parent:
            label = self.parent[label]
            depth += 1
        return label, depth

    def union(self, a, b):
        root_a, depth_a = self.find(a)
        root_b, depth_b = self.find(b)
        if root_a != root_b:
            self.parent[max(root_a, root_b)] = min(root_a, root_b)
        return depth_a, depth_b

    def flatten(self, labels):
        roots = []
        for i in range(labels):
            roots.append(roots[self.parent[i]] if i in self.parent else i)
        return roots


class Labeler:
    def __init__(self, width, height, capacity=LABEL_CAPACITY):
        self.width = width
        self.height = height
        self.capacity = capacity
        self.labels = [[None] * width for _ in range(height)]
        self.allocated = 0
        self.count = []
        self.seed = []
        self.votes = {}
        self.stopped = False

    def union_request(self, lane, a, b):
        return (a, b)

    def label_pair(self, y, k, foreground, high, queue_full=False):
        x = 2 * k
        row = self.labels[y]
        above = self.labels[y - 1] if y > 0 else [None] * self.width
        left = row[x - 1] if k > 0 else None
        up = (above[x], above[x + 1])
        new = "new"
        lanes = [None, None]
        request = None
        needed = 0

        if foreground[0]:
            if left is not None:
                lanes[0] = left
                if up[0] is not None and up[0] != left:
                    request = self.union_request(0, left, up[0])
            elif up[0] is not None:
                lanes[0] = up[0]
            else:
                lanes[0] = new
                needed += 1

        if foreground[1]:
            if foreground[0]:
                lanes[1] = lanes[0]
                if up[0] is None and up[1] is not None and up[1] != lanes[0]:
                    request = self.union_request(1, lanes[0], up[1])
            elif up[1] is not None:
                lanes[1] = up[1]
            else:
                lanes[1] = new
                needed += 1

        overflow = set()
        if needed > self.capacity - self.allocated:
            overflow.add("label")
        if request is not None and queue_full:
            overflow.add("merge")
        if overflow:
            self.stopped = True
            return None, overflow

        for lane in (0, 1):
            if lanes[lane] == new:
                lanes[lane] = self.allocated
                self.allocated += 1
                self.count.append(0)
                self.seed.append(False)
                if lane == 0 and foreground[1]:
                    lanes[1] = lanes[0]
        if request is not None and request[0] == new:
            request = (lanes[0], request[1])

        for lane in (0, 1):
            label = lanes[lane]
            if label is None:
                continue
            row[x + lane] = label
            self.count[label] += 1
            if high[lane]:
                self.seed[label] = True
            self.vote((y // 16) * (self.width // 16) + (x // 16), label)
        return request, overflow

    def vote(self, block, label):
        candidate = self.votes.get(block)
        if candidate is None or candidate[1] == 0:
            self.votes[block] = [label, 1]
        elif candidate[0] == label:
            candidate[1] += 1
        else:
            candidate[1] -= 1

    def block_label(self, block):
        candidate = self.votes.get(block)
        return None if candidate is None else candidate[0]


def region_statistics(labeler, merge):
    roots = merge.flatten(labeler.allocated)
    count = list(labeler.count)
    seed = list(labeler.seed)
    for i, root in enumerate(roots):
        if root != i:
            count[root] += count[i]
            seed[root] = seed[root] or seed[i]
    return roots, count, seed


class FrameData:
    def __init__(self, config, mask_words, index):
        self.config = config
        self.index = index
        self.mask_words = list(mask_words)
        width, height = config.width, config.height
        self.cur = [[0] * width for _ in range(height)]
        self.ref = [[0] * width for _ in range(height)]
        self.history = [[0] * width for _ in range(height)]
        self.flags = {}
        self.labeler = Labeler(width, height)
        self.merge = MergeTable()
        self.overflow_pair = None
        self.overflow_kind = set()
        self.requests = 0
        self.queue_peak = 0
        self.moving_pixels = 0
        self.masked_pixels = 0
        self.outputs = []

    def take_input(self, s, pix, ref):
        pairs = self.config.pairs
        y, k = divmod(s, pairs)
        x = 2 * k
        self.cur[y][x] = pix & 0xFFF
        self.cur[y][x + 1] = (pix >> 12) & 0xFFF
        self.ref[y][x] = ref & 0xFFF
        self.history[y][x] = (ref >> 12) & 0xF
        self.ref[y][x + 1] = (ref >> 16) & 0xFFF
        self.history[y][x + 1] = (ref >> 28) & 0xF

    def pixel_flags(self, x, y):
        if (x, y) in self.flags:
            return self.flags[(x, y)]
        width, height = self.config.width, self.config.height
        sad = 0
        for j in (-2, 0, 2):
            v = y + j if 0 <= y + j < height else y
            for i in (-2, 0, 2):
                u = x + i if 0 <= x + i < width else x
                sad += abs(self.cur[v][u] - self.ref[v][u])
        low, high = self.config.thresholds(2 * (y % 2) + (x % 2), self.ref[y][x])
        result = (sad > low, sad > high)
        self.flags[(x, y)] = result
        return result

    def label(self, q, queue_length):
        if self.labeler.stopped:
            return None, set()
        y, k = divmod(q, self.config.pairs)
        flags = [self.pixel_flags(2 * k + lane, y) for lane in (0, 1)]
        request, overflow = self.labeler.label_pair(
            y, k, (flags[0][0], flags[1][0]), (flags[0][1], flags[1][1]),
            queue_length >= QUEUE_DEPTH)
        if overflow:
            self.overflow_pair = q
            self.overflow_kind = overflow
        if request is not None:
            self.requests += 1
        return request, overflow

    def output(self, q):
        config = self.config
        y, k = divmod(q, config.pairs)
        block = (y // 16) * config.blocks_x + (2 * k) // 16
        masked = (self.mask_words[block // 32] >> (block % 32)) & 1
        overflowed = self.overflow_pair is not None and q >= self.overflow_pair
        values = []
        counts = []
        for lane in (0, 1):
            x = 2 * k + lane
            cur = self.cur[y][x]
            ref = self.ref[y][x]
            moving = self.pixel_flags(x, y)[1] or overflowed
            self.moving_pixels += moving
            self.masked_pixels += masked
            count = 0 if moving or masked else min(self.history[y][x] + 1, 15)
            if count == 0:
                out = cur
            else:
                out = ref + ((cur - ref) * config.weights[count] + 128) // 256
            values.append(out)
            counts.append(count)
        self.outputs.append((values, counts))
        wb = values[0] | (counts[0] << 12) | (values[1] << 16) | (counts[1] << 28)
        dm = values[0] | (values[1] << 12)
        return wb, dm, int(k == config.pairs - 1), int(q == 0)

    def resolve(self, mask_words):
        config = self.config
        roots, count, seed = region_statistics(self.labeler, self.merge)
        ghost = [seed[r] and count[r] >= config.min_region for r in roots]
        words = list(mask_words)
        mask_length = -(-config.blocks // 32)
        for w in range(mask_length):
            words[w] = 0
        self.ghost_blocks = []
        for b in range(config.blocks):
            label = self.labeler.block_label(b)
            if label is not None and ghost[label]:
                words[b // 32] |= 1 << (b % 32)
                self.ghost_blocks.append(b)
        self.regions = sum(1 for i, r in enumerate(roots) if r == i)
        self.ghost_regions = sum(1 for i, r in enumerate(roots) if r == i and ghost[i])
        return words


class Core:
    def __init__(self, segments=NOISE_SEGMENTS):
        self.segments = segments
        self.frames_done = []
        self.frames_aborted = []
        self.frame = None
        self.frame_index = 0
        self.access_log = []
        # the result keeps its value through a core reset, so that a ring
        # node still holding the acknowledge reads the finished access
        self.result_code = 0
        self.result_data = 0
        self.reset()

    def reset(self):
        if self.frame is not None:
            self.frames_aborted.append(self.frame)
        self.sync_first = 0
        self.sync_second = 0
        self.state = INIT
        self.init_count = 0
        self.ready = 0
        self.steps = 0
        self.resolve_left = 0
        self.pix = deque()
        self.ref = deque()
        self.pix_take = False
        self.ref_take = False
        self.wb = deque()
        self.dm = deque()
        self.wb_last = (0, 0, 0)
        self.dm_last = (0, 0, 0)
        self.queue = deque()
        self.engine_left = 0
        self.staging = reset_registers(self.segments)
        self.active = dict(self.staging)
        self.config = FrameConfig(self.active, self.segments)
        self.pending = 0
        self.sticky = 0
        self.sticky_next = 0
        self.frames = 0
        self.labels = 0
        self.request_first = 0
        self.request_second = 0
        self.ack = 0
        self.frame = None
        self.mask_words = [0] * MASK_WORDS

    def frame_limit(self):
        return self.config.pairs * self.config.height

    def frame_steps(self):
        return self.config.pairs * (self.config.height + 2) + 8

    def input_ready(self, buffer, take):
        if self.state == WAIT_SOF:
            open_state = take
        else:
            open_state = self.state == FRAME and self.steps + len(buffer) < self.frame_limit()
        return int(bool(self.ready) and open_state and len(buffer) < INPUT_DEPTH)

    def outputs(self):
        wb = self.wb[0] if self.wb else self.wb_last
        dm = self.dm[0] if self.dm else self.dm_last
        return {
            "s_pix_tready": self.input_ready(self.pix, self.pix_take),
            "s_ref_tready": self.input_ready(self.ref, self.ref_take),
            "m_wb_tvalid": int(bool(self.wb)),
            "m_wb_tdata": wb[0], "m_wb_tlast": wb[1], "m_wb_tuser": wb[2],
            "m_dm_tvalid": int(bool(self.dm)),
            "m_dm_tdata": dm[0], "m_dm_tlast": dm[1], "m_dm_tuser": dm[2],
        }

    def status(self):
        busy = STATUS_BUSY if self.state in (FRAME, DRAIN, RESOLVE) else 0
        return self.pending | self.sticky | busy | (self.frames << 16)

    def read_register(self, address):
        if address == 0x000:
            return 0, ID_VALUE
        if address == 0x003:
            return 0, 0
        if address == 0x004:
            return 0, self.status()
        if address == 0x005:
            return 0, self.labels
        if staged_field_mask(address, self.segments) is not None:
            return 0, self.staging[address]
        return 3, 0

    def write_register(self, address, data, updates):
        if address == 0x003:
            if self.pending:
                return 2
            updates["commit"] = True
            return 0
        if address == 0x004:
            updates["clear"] = data & STICKY_BITS
            return 0
        mask = staged_field_mask(address, self.segments)
        if mask is None:
            return 3
        if self.pending:
            return 2
        updates["staging"] = (address, data & mask)
        return 0

    def rising(self, cycle, inputs, ring):
        if not inputs["rst_core_n"]:
            return
        running = self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = 1
        if not running:
            return

        pix_ready = self.input_ready(self.pix, self.pix_take)
        ref_ready = self.input_ready(self.ref, self.ref_take)
        wb_pop = bool(self.wb) and inputs["m_wb_tready"]
        dm_pop = bool(self.dm) and inputs["m_dm_tready"]
        queue_length = len(self.queue)
        engine_idle = self.engine_left == 0
        events = 0

        # register crossing
        updates = {}
        request_seen = self.request_second
        ack_next = self.ack
        if request_seen and not self.ack and self.ready:
            address, data, write = ring.hold
            if write:
                code = self.write_register(address, data, updates)
                value = 0
            else:
                code, value = self.read_register(address)
            self.access_log.append((cycle - 1, "write" if write else "read", address, data, code, value))
            self.result_code = code
            self.result_data = value
            ack_next = 1
        elif not request_seen and self.ack:
            ack_next = 0
        self.request_second = self.request_first
        self.request_first = ring.request

        # frame state
        state_next = self.state
        load_active = False
        pix_pop = False
        ref_pop = False
        push_out = None
        request = None
        if self.state == INIT:
            self.init_count += 1
            if self.init_count == INIT_CYCLES:
                state_next = WAIT_SOF

        elif self.state == WAIT_SOF:
            heads = bool(self.pix) and bool(self.ref)
            if heads and self.pix[0][2] and self.ref[0][2]:
                state_next = FRAME
                load_active = bool(self.pending)
            else:
                pix_pop = bool(self.pix) and not self.pix[0][2]
                ref_pop = bool(self.ref) and not self.ref[0][2]

        elif self.state == FRAME:
            limit = self.frame_limit()
            room = len(self.wb) < 2 and len(self.dm) < 2
            flush = self.steps >= limit
            if room and (flush or (self.pix and self.ref)):
                s = self.steps
                frame = self.frame
                pairs = self.config.pairs
                if not flush:
                    pix_beat = self.pix[0]
                    ref_beat = self.ref[0]
                    pix_pop = ref_pop = True
                    last = int(s % pairs == pairs - 1)
                    user = int(s == 0)
                    if pix_beat[1] != last or pix_beat[2] != user:
                        events |= STATUS_PIX_FRAMING
                    if ref_beat[1] != last or ref_beat[2] != user:
                        events |= STATUS_REF_FRAMING
                    frame.take_input(s, pix_beat[0], ref_beat[0])
                q = s - 2 * pairs - 5
                if 0 <= q < limit:
                    request, overflow = frame.label(q, queue_length)
                    if "label" in overflow:
                        events |= STATUS_LABEL_OVERFLOW
                    if "merge" in overflow:
                        events |= STATUS_MERGE_OVERFLOW
                q = s - 2 * pairs - 8
                if q >= 0:
                    push_out = frame.output(q)
                self.steps = s + 1
                if s == self.frame_steps() - 1:
                    state_next = DRAIN

        elif self.state == DRAIN:
            if engine_idle and queue_length == 0:
                state_next = RESOLVE
                frame = self.frame
                self.mask_words = frame.resolve(self.mask_words)
                frame.label_count = frame.labeler.allocated
                self.resolve_left = 15 * frame.label_count + 2 * self.config.blocks + 32
                frame.resolve_start = cycle

        elif self.state == RESOLVE:
            self.resolve_left -= 1
            if self.resolve_left == 0:
                state_next = WAIT_SOF
                self.frames = (self.frames + 1) & 0xFFFF
                self.labels = self.frame.label_count
                self.frame.end = cycle
                self.frames_done.append(self.frame)
                self.frame = None

        # union engine
        if engine_idle:
            if queue_length:
                a, b = self.queue.popleft()
                depth_a, depth_b = self.frame.merge.union(a, b)
                self.engine_left = 2 * (depth_a + 1) + 2 * (depth_b + 1) + 1
        else:
            self.engine_left -= 1
        if request is not None and queue_length < QUEUE_DEPTH:
            self.queue.append(request)
            self.frame.queue_peak = max(self.frame.queue_peak, len(self.queue))

        # buffers
        if pix_pop:
            self.pix.popleft()
        if ref_pop:
            self.ref.popleft()
        if inputs["s_pix_tvalid"] and pix_ready:
            self.pix.append((inputs["s_pix_tdata"], inputs["s_pix_tlast"], inputs["s_pix_tuser"]))
        if inputs["s_ref_tvalid"] and ref_ready:
            self.ref.append((inputs["s_ref_tdata"], inputs["s_ref_tlast"], inputs["s_ref_tuser"]))

        # beats offered and not taken stay offered in the next cycle, so in
        # WAIT_SOF, the first cycle after INIT included, a port opens only for
        # a beat already seen: one without tuser is dropped, and start beats
        # are taken on both ports at once
        pix_held = inputs["s_pix_tvalid"] and not pix_ready
        ref_held = inputs["s_ref_tvalid"] and not ref_ready
        start_held = pix_held and ref_held and inputs["s_pix_tuser"] and inputs["s_ref_tuser"]
        start_taken = (inputs["s_pix_tvalid"] and pix_ready and inputs["s_pix_tuser"]
                       and inputs["s_ref_tvalid"] and ref_ready and inputs["s_ref_tuser"])
        self.pix_take = start_taken or (pix_held and (not inputs["s_pix_tuser"] or start_held))
        self.ref_take = start_taken or (ref_held and (not inputs["s_ref_tuser"] or start_held))
        if wb_pop:
            self.wb_last = self.wb.popleft()
        if dm_pop:
            self.dm_last = self.dm.popleft()
        if push_out is not None:
            wb, dm, last, user = push_out
            self.wb.append((wb, last, user))
            self.dm.append((dm, last, user))

        # registers and status
        clear = updates.get("clear", 0)
        self.sticky = (self.sticky & ~clear) | self.sticky_next
        self.sticky_next = events
        if "staging" in updates:
            address, value = updates["staging"]
            self.staging[address] = value
        if load_active:
            self.active = dict(self.staging)
            self.pending = 0
        if updates.get("commit"):
            self.pending = 1
        if state_next == FRAME and self.state == WAIT_SOF:
            self.config = FrameConfig(self.active, self.segments)
            self.steps = 0
            self.frame = FrameData(self.config, self.mask_words, self.frame_index)
            self.frame.start = cycle - 1
            self.frame.committed = load_active
            self.frame_index += 1
        self.ack = ack_next
        self.state = state_next
        self.ready = int(state_next != INIT)


class RingNode:
    def __init__(self):
        self.hold = (0, 0, 0)
        self.reset()

    def reset(self):
        self.sync_first = 0
        self.sync_second = 0
        self.state = RX_HEAD
        self.receive_ready = 0
        self.head = 0
        self.word = 0
        self.response = (0, 0)
        self.out_data = 0
        self.request = 0
        self.ack_first = 0
        self.ack_second = 0
        self.ready_first = 0
        self.ready_second = 0

    def outputs(self):
        sending = self.state in (TX_HEAD, TX_DATA)
        return {
            "ring_in_ready": int(self.receive_ready),
            "ring_out_valid": int(sending),
            "ring_out_data": self.out_data,
        }

    def error(self, code):
        return ((KIND_ERROR << 28) | (self.head & 0x0FFFFFFF), code)

    def send(self, response):
        self.response = response
        self.out_data = response[0]
        return TX_HEAD

    def rising(self, inputs, core):
        if not inputs["rst_ring_n"]:
            return
        running = self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = 1
        if not running:
            return

        ack = self.ack_second
        core_ready = self.ready_second
        self.ack_second = self.ack_first
        self.ack_first = core.ack
        self.ready_second = self.ready_first
        self.ready_first = core.ready

        state = self.state
        if state == RX_HEAD:
            if inputs["ring_in_valid"] and self.receive_ready:
                self.head = inputs["ring_in_data"]
                state = RX_DATA
        elif state == RX_DATA:
            if inputs["ring_in_valid"]:
                self.word = inputs["ring_in_data"]
                state = DECIDE
        elif state == DECIDE:
            kind = self.head >> 28
            node = (self.head >> 20) & 0xFF
            if node == NODE and kind in (KIND_WRITE, KIND_READ):
                if not core_ready:
                    state = self.send(self.error(1))
                else:
                    self.hold = (self.head & 0xFFF, self.word, int(kind == KIND_WRITE))
                    state = WAIT_ACK_LOW
            else:
                state = self.send((self.head, self.word))
        elif state == WAIT_ACK_LOW:
            if not core_ready:
                state = self.send(self.error(1))
            elif not ack:
                self.request = 1
                state = REQ
        elif state == REQ:
            if ack:
                self.request = 0
                if core.result_code:
                    state = self.send(self.error(core.result_code))
                elif self.hold[2]:
                    state = self.send(((KIND_WRITE_RESPONSE << 28) | (self.head & 0x0FFFFFFF), 0))
                else:
                    state = self.send(((KIND_READ_RESPONSE << 28) | (self.head & 0x0FFFFFFF),
                                       core.result_data))
            elif not core_ready:
                self.request = 0
                state = self.send(self.error(1))
        elif state == TX_HEAD:
            if inputs["ring_out_ready"]:
                self.out_data = self.response[1]
                state = TX_DATA
        elif state == TX_DATA:
            if inputs["ring_out_ready"]:
                state = RX_HEAD
        self.state = state
        self.receive_ready = int(state in (RX_HEAD, RX_DATA))


CORE_INPUTS = ("rst_core_n", "rst_ring_n", "s_pix_tvalid", "s_pix_tlast", "s_pix_tuser", "s_pix_tdata",
               "s_ref_tvalid", "s_ref_tlast", "s_ref_tuser", "s_ref_tdata", "m_wb_tready", "m_dm_tready")
RING_INPUTS = ("ring_in_valid", "ring_out_ready", "ring_in_data")


def pack_core_inputs(values):
    return ((values["rst_core_n"] << 65) | (values["rst_ring_n"] << 64)
            | (values["s_pix_tvalid"] << 63) | (values["s_pix_tlast"] << 62)
            | (values["s_pix_tuser"] << 61) | (values["s_pix_tdata"] << 37)
            | (values["s_ref_tvalid"] << 36) | (values["s_ref_tlast"] << 35)
            | (values["s_ref_tuser"] << 34) | (values["s_ref_tdata"] << 2)
            | (values["m_wb_tready"] << 1) | values["m_dm_tready"])


def pack_core_outputs(values):
    return ((values["s_pix_tready"] << 63) | (values["s_ref_tready"] << 62)
            | (values["m_wb_tvalid"] << 61) | (values["m_wb_tlast"] << 60)
            | (values["m_wb_tuser"] << 59) | (values["m_wb_tdata"] << 27)
            | (values["m_dm_tvalid"] << 26) | (values["m_dm_tlast"] << 25)
            | (values["m_dm_tuser"] << 24) | values["m_dm_tdata"])


def pack_ring_inputs(values):
    return (values["ring_in_valid"] << 33) | (values["ring_out_ready"] << 32) | values["ring_in_data"]


def pack_ring_outputs(values):
    return (values["ring_in_ready"] << 33) | (values["ring_out_valid"] << 32) | values["ring_out_data"]


class Simulation:
    def __init__(self, core_driver, ring_driver, segments=NOISE_SEGMENTS):
        self.core = Core(segments)
        self.ring = RingNode()
        self.core_driver = core_driver
        self.ring_driver = ring_driver
        self.core_inputs = dict.fromkeys(CORE_INPUTS, 0)
        self.ring_inputs = dict.fromkeys(RING_INPUTS, 0)
        self.ring_inputs["rst_ring_n"] = 0
        self.core_cycle = 0
        self.ring_cycle = 0
        self.core_in = []
        self.core_out = []
        self.ring_in = []
        self.ring_out = []

    def core_falling(self, cycle):
        outputs = self.core.outputs()
        self.core_out.append(pack_core_outputs(outputs))
        values = self.core_driver(self, cycle, outputs)
        self.core_inputs = values
        self.core_in.append(pack_core_inputs(values))
        self.ring_inputs["rst_ring_n"] = values["rst_ring_n"]
        if not values["rst_core_n"]:
            self.core.reset()
        if not values["rst_ring_n"]:
            self.ring.reset()

    def ring_falling(self, cycle):
        outputs = self.ring.outputs()
        self.ring_out.append(pack_ring_outputs(outputs))
        values = self.ring_driver(self, cycle, outputs)
        for name in RING_INPUTS:
            self.ring_inputs[name] = values[name]
        self.ring_in.append(pack_ring_inputs(values))

    def ring_events_before(self, time):
        while True:
            rise = RING_FIRST_RISE + RING_PERIOD * self.ring_cycle
            fall = RING_FIRST_FALL + RING_PERIOD * self.ring_cycle
            if not self.ring_rose and rise < time:
                self.time = rise
                self.ring.rising(self.ring_inputs, self.core)
                self.ring_rose = True
            elif self.ring_rose and fall < time:
                self.time = fall
                self.ring_falling(self.ring_cycle)
                self.ring_cycle += 1
                self.ring_rose = False
            else:
                return

    def run(self, until, tail, limit):
        self.ring_rose = False
        stop = None
        cycle = 0
        while stop is None or cycle < stop:
            rise = CORE_FIRST_RISE + CORE_PERIOD * cycle
            self.ring_events_before(rise)
            self.time = rise
            self.core_cycle = cycle
            self.core.rising(cycle, self.core_inputs, self.ring)
            fall = CORE_PERIOD * (cycle + 1)
            self.ring_events_before(fall)
            self.time = fall
            self.core_falling(cycle)
            cycle += 1
            if stop is None and (until(self) or cycle + tail >= limit):
                stop = cycle + tail
        self.ring_events_before(CORE_PERIOD * cycle + RING_PERIOD)
        return cycle
