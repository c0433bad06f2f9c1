import sys
from collections import deque

# STIMULUS OPS
OP_EVENT = 0x01
OP_AHB_WRITE = 0x02
OP_AHB_READ = 0x03
OP_WAIT_IDLE = 0x04
OP_WAIT = 0x05
OP_STALL = 0x06
OP_END = 0xFF

# UPDATE WORD KINDS AND RETIRE REASONS
KIND_UPDATE = 0
KIND_SEED = 1
KIND_RETIRE = 2
KIND_SPLIT = 3

REASON_RESIDUAL = 0
REASON_INACTIVITY = 1
REASON_HOST = 2

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_BATCH = 0x008
ADDR_WINDOW = 0x00C
ADDR_TIMEOUT = 0x010
ADDR_RESID = 0x014
ADDR_SEED = 0x020
ADDR_RETIRE = 0x024
ADDR_STATUS = 0x028
ADDR_ACTIVE0 = 0x02C

LANES = 2
TRACKS_PER_LANE = 16
SEED_QUEUE_DEPTH = 8
BATCH_CAP = 64
MAX_ORIGIN = 4080

# Mask of the defined fields, used as the compare mask of register reads.
FIELD_MASK = {
    ADDR_ID: 0xFFFFFFFF,
    ADDR_CTRL: 0x00000003,
    ADDR_BATCH: 0xFFFFFF7F,
    ADDR_WINDOW: 0x00077FFF,
    ADDR_TIMEOUT: 0xFFFFFFFF,
    ADDR_RESID: 0x0FFF0FFF,
    # HOLD (bit 25) is left to the testbench, because it follows the lane pipeline's timing,
    # which the model does not keep.
    ADDR_STATUS: 0x011FFF7F,
}


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def q_reciprocal(n):
    return 65536 // n


def pack_word(kind, slot, gen, tlast=0, px=0, py=0, vx=0, vy=0, res=0, count_less_one=0, reason=0):
    word = tlast & 0xFFFFFFFF
    word |= (px & 0xFFFF) << 32
    word |= (py & 0xFFFF) << 48
    word |= (vx & 0xFFFF) << 64
    word |= (vy & 0xFFFF) << 80
    word |= (res & 0xFFF) << 96
    word |= (count_less_one & 0x3F) << 108
    word |= (gen & 0x3) << 114
    word |= (slot & 0x7F) << 116
    word |= (reason & 0x3) << 123
    word |= (kind & 0x3) << 126
    return word


def unpack_word(word):
    return {
        'tlast': word & 0xFFFFFFFF,
        'px': (word >> 32) & 0xFFFF,
        'py': (word >> 48) & 0xFFFF,
        'vx': to_signed(word >> 64, 16),
        'vy': to_signed(word >> 80, 16),
        'res': (word >> 96) & 0xFFF,
        'count_less_one': (word >> 108) & 0x3F,
        'gen': (word >> 114) & 0x3,
        'slot': (word >> 116) & 0x7F,
        'reason': (word >> 123) & 0x3,
        'kind': (word >> 126) & 0x3,
    }


def event_word(x, y, ts, pol=0):
    return (ts & 0xFFFFFFFF) | ((x & 0xFFF) << 32) | ((y & 0xFFF) << 44) | ((pol & 1) << 56)


class Ambiguous(Exception):
    pass


# CORE COPY OF THE CONFIGURATION
class CoreConfig:
    def __init__(self, registers):
        self.pol = registers[ADDR_CTRL] & 0x3
        self.batch_size = clamp(registers[ADDR_BATCH] & 0x7F, 16, 64)
        self.batch_age = registers[ADDR_BATCH] >> 8
        self.window = (registers[ADDR_WINDOW] & 0x7FFF) or 1
        self.shift = (registers[ADDR_WINDOW] >> 16) & 0x7
        self.timeout = registers[ADDR_TIMEOUT]
        self.resid_split = registers[ADDR_RESID] & 0xFFF
        self.resid_retire = (registers[ADDR_RESID] >> 16) & 0xFFF


class Record:
    __slots__ = ('sxx', 'syy', 'sxy', 'sx', 'sy', 'sw', 'px', 'py', 'vx', 'vy', 'res',
                 'gen', 'ox', 'oy', 'tlast', 'active')

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)

    def copy(self):
        other = Record()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other


class Accumulator:
    __slots__ = ('sxx', 'syy', 'sxy', 'sx', 'sy', 'sw', 'n', 'su', 'sv', 'tlast')

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)

    def copy(self):
        other = Accumulator()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other


class Tracker:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.slots = TRACKS_PER_LANE * lanes

        # AHB SIDE
        self.registers = {ADDR_CTRL: 0, ADDR_BATCH: 16, ADDR_WINDOW: (4 << 16) | 4096,
                          ADDR_TIMEOUT: 0, ADDR_RESID: 0}
        self.config = CoreConfig(self.registers)
        self.seed_queue = deque()
        self.host_retires = []
        self.seeds_written = 0
        self.unsettled_write = False

        # MATCH STAGE
        self.newest = 0
        self.scan_index = 0
        self.match_active = [False] * self.slots
        self.match_gen = [0] * self.slots
        self.match_ox = [0] * self.slots
        self.match_oy = [0] * self.slots
        self.count = [0] * self.slots
        self.first = [0] * self.slots
        self.last = [0] * self.slots
        self.reported = [False] * self.slots

        # LANES
        self.lane_gen = [0] * self.slots
        self.lane_ox = [0] * self.slots
        self.lane_oy = [0] * self.slots
        self.row_valid = [0] * self.slots
        self.row_recent = [0] * self.slots
        self.pixels = [0] * (self.slots * 256)
        self.accumulators = [Accumulator() for _ in range(self.slots)]

        # SOLVER
        # Records read as zero after reset (inactive, generation 0).
        self.records = [Record() for _ in range(self.slots)]
        self.pending_changes = {}

        self.words = []
        self.step_sources = 0
        self.step_slot_choices = 0
        self.step_changes = False
        self.statistics = {'updates': 0, 'singular': 0, 'rebases': 0, 'retire_residual': 0,
                           'splits': 0, 'splits_dropped': 0, 'retire_inactivity': 0,
                           'retire_host': 0, 'seeds': 0, 'jobs': 0, 'events': 0}

    def clone(self):
        other = Tracker.__new__(Tracker)
        for name, value in self.__dict__.items():
            if isinstance(value, list):
                if value and isinstance(value[0], (Record, Accumulator)):
                    value = [item.copy() for item in value]
                else:
                    value = list(value)
            elif isinstance(value, dict):
                value = dict(value)
            elif isinstance(value, deque):
                value = deque(value)
            setattr(other, name, value)
        return other

    # AHB ACCESSES
    def ahb_write(self, address, data):
        data &= 0xFFFFFFFF
        if address in self.registers:
            self.registers[address] = data
            self.unsettled_write = True
        elif address == ADDR_SEED:
            if len(self.seed_queue) >= SEED_QUEUE_DEPTH:
                if self.free_slot_exists():
                    raise Ambiguous('seed queue full while a slot is free')
                return 1
            self.seed_queue.append((data & 0xFFF, (data >> 16) & 0xFFF))
            self.seeds_written += 1
            self.unsettled_write = True
        elif address == ADDR_RETIRE:
            self.host_retires.append(data & 0x7F)
            self.unsettled_write = True
        return 0

    def ahb_read(self, address):
        if address == ADDR_ID:
            return 0x45465400 + self.lanes
        if address in self.registers:
            return self.registers[address] & FIELD_MASK[address]
        # Status is read only at idle points, so the event buffer level is 0.
        if address == ADDR_STATUS:
            active = sum(self.match_active)
            return active | (len(self.seed_queue) << 17) | (1 << 24)
        active_words = (self.slots + 31) // 32
        for index in range(active_words):
            if address == ADDR_ACTIVE0 + 4 * index:
                mask = 0
                for bit in range(32):
                    slot = 32 * index + bit
                    if slot < self.slots and self.match_active[slot]:
                        mask |= 1 << bit
                return mask

        # Write-only and unmapped addresses read 0.
        return 0

    def read_mask(self, address):
        if address in FIELD_MASK:
            return FIELD_MASK[address]
        return 0xFFFFFFFF

    # IDLE POINT
    def wait_idle(self):
        self.begin_step()
        new_config = CoreConfig(self.registers)

        # A smaller batch size with a longer open batch has no defined close point.
        for slot in range(self.slots):
            if self.count[slot] >= new_config.batch_size:
                raise Ambiguous('open batch longer than the new batch size')
        self.config = new_config
        self.unsettled_write = False

        # Host retires race new seeds, and each other when seeds wait, so such groups are refused.
        if self.host_retires and (self.seeds_written or (len(self.host_retires) > 1 and self.seed_queue)):
            raise Ambiguous('host retire in one idle group with seeds')
        self.seeds_written = 0

        while self.host_retires:
            slot = self.host_retires.pop(0)
            # A slot number beyond the last slot is ignored.
            if slot < self.slots:
                self.command_retire(slot, REASON_HOST)
        self.serve_track_manager(None, [])
        self.apply_changes()
        return self.end_step()

    def begin_step(self):
        self.words = []
        self.step_sources = 0
        self.step_slot_choices = 0
        self.step_changes = False

    def end_step(self):
        if self.step_slot_choices and self.step_sources > 1:
            raise Ambiguous('slot choice after more than one table change in one event')
        return self.words

    # EVENT
    def will_report(self, data):
        ts = data & 0xFFFFFFFF
        slot = self.scan_index % self.slots
        return (self.match_active[slot] and not self.reported[slot] and self.config.timeout != 0
                and (ts - self.last[slot]) % (1 << 32) >= self.config.timeout)

    def event(self, data):
        self.begin_step()
        if self.unsettled_write:
            raise Ambiguous('event before the WAIT_IDLE that settles a write')
        config = self.config
        self.statistics['events'] += 1
        ts = data & 0xFFFFFFFF
        x = (data >> 32) & 0xFFF
        y = (data >> 44) & 0xFFF
        pol = (data >> 56) & 1
        keep = config.pol in (0, 3) or (config.pol == 1 and pol == 1) or (config.pol == 2 and pol == 0)

        # SWEEP
        advance = ((ts >> 13) - (self.newest >> 13)) % (1 << 19)
        self.newest = ts
        if advance == 1:
            for slot in range(self.slots):
                self.row_valid[slot] &= self.row_recent[slot]
                self.row_recent[slot] = 0
        elif advance > 1:
            for slot in range(self.slots):
                self.row_valid[slot] = 0
                self.row_recent[slot] = 0

        # PATCH MATCH AND COUNT CLOSE
        hits = []
        closes = []
        if keep:
            for slot in range(self.slots):
                if (self.match_active[slot] and 0 <= x - self.match_ox[slot] <= 15
                        and 0 <= y - self.match_oy[slot] <= 15):
                    hits.append(slot)
        for slot in hits:
            if self.count[slot] == 0:
                self.first[slot] = ts
            self.count[slot] += 1
            self.last[slot] = ts
            if self.count[slot] >= min(config.batch_size, BATCH_CAP):
                closes.append(slot)
                self.count[slot] = 0

        # SCAN
        slot = self.scan_index % self.slots
        self.scan_index = (self.scan_index + 1) % self.slots
        age_closed = False
        if self.count[slot] > 0 and config.batch_age != 0 and (ts - self.first[slot]) % (1 << 32) >= config.batch_age:
            closes.append(slot)
            self.count[slot] = 0
            age_closed = True
        inactive_slot = None
        if (self.match_active[slot] and not self.reported[slot] and config.timeout != 0
                and (ts - self.last[slot]) % (1 << 32) >= config.timeout):
            self.reported[slot] = True
            inactive_slot = slot
            if age_closed:
                raise Ambiguous('age close and inactivity report of one slot in one event')

        # LANE JOBS
        for slot in hits:
            self.lane_job(slot, x - self.lane_ox[slot], y - self.lane_oy[slot], ts)
        batches = []
        for slot in sorted(closes):
            batches.append(self.close_batch(slot))

        # SOLVER AND TRACK MANAGER
        splits = []
        for batch in batches:
            split = self.step_batch(batch)
            if split is not None:
                splits.append(split)
        if inactive_slot is not None:
            self.step_sources += 1
            self.step_changes = True
        self.serve_track_manager(inactive_slot, splits)
        self.apply_changes()
        return self.end_step()

    def needs_idle(self):
        return self.step_changes

    # LANE
    def lane_job(self, slot, u, v, ts):
        config = self.config
        self.statistics['jobs'] += 1
        now = ts & 0xFFFF
        window = config.window
        base = slot * 256
        valid = self.row_valid[slot]
        pixels = self.pixels

        def age_of(column, row):
            if not (0 <= column <= 15 and 0 <= row <= 15):
                return None
            if not (valid >> row) & 1:
                return None
            age = (now - pixels[base + 16 * row + column]) & 0xFFFF
            return age if age < window else None

        # GRADIENT
        gx, x_central, x_valid = self.axis_gradient(age_of(u - 1, v), age_of(u + 1, v))
        gy, y_central, y_valid = self.axis_gradient(age_of(u, v - 1), age_of(u, v + 1))
        if not (x_valid and y_valid):
            weight = 0
        elif x_central and y_central:
            weight = 2
        else:
            weight = 1

        # TERMS
        accumulator = self.accumulators[slot]
        accumulator.sxx += weight * gx * gx
        accumulator.syy += weight * gy * gy
        accumulator.sxy += weight * gx * gy
        accumulator.sx += weight * gx
        accumulator.sy += weight * gy
        accumulator.sw += weight
        accumulator.n += 1
        accumulator.su += u
        accumulator.sv += v
        accumulator.tlast = ts

        # WRITE-BACK AND SCRUB
        stale = (now - 32768) & 0xFFFF
        row = base + 16 * v
        row_is_valid = (valid >> v) & 1
        for column in range(16):
            if not row_is_valid or ((now - pixels[row + column]) & 0xFFFF) >= window:
                pixels[row + column] = stale
        pixels[row + u] = now
        self.row_valid[slot] |= 1 << v
        self.row_recent[slot] |= 1 << v

    def axis_gradient(self, age_low, age_high):
        if age_low is not None and age_high is not None:
            raw = (age_low - age_high) >> 1
            central, present = True, True
        elif age_high is not None:
            raw = -age_high
            central, present = False, True
        elif age_low is not None:
            raw = age_low
            central, present = False, True
        else:
            raw = 0
            central, present = False, False
        return clamp(raw >> self.config.shift, -127, 127), central, present

    def close_batch(self, slot):
        batch = self.accumulators[slot]
        self.accumulators[slot] = Accumulator()
        return slot, self.lane_gen[slot], batch

    # SOLVER
    def step_batch(self, closed):
        slot, gen, batch = closed
        config = self.config
        record = self.records[slot]
        if gen != record.gen or not record.active:
            return None
        self.statistics['updates'] += 1

        # MERGE
        sxx = ((record.sxx >> 1) + batch.sxx) & ((1 << 22) - 1)
        syy = ((record.syy >> 1) + batch.syy) & ((1 << 22) - 1)
        sxy = to_signed((record.sxy >> 1) + batch.sxy, 23)
        sx = to_signed((record.sx >> 1) + batch.sx, 17)
        sy = to_signed((record.sy >> 1) + batch.sy, 17)
        sw = ((record.sw >> 1) + batch.sw) & ((1 << 9) - 1)

        # SOLVE
        det = sxx * syy - sxy * sxy
        nx = syy * sx - sxy * sy
        ny = sxx * sy - sxy * sx
        singular = det <= 0
        if singular:
            vx, vy, res = record.vx, record.vy, record.res
            self.statistics['singular'] += 1
        else:
            shift = max(0, det.bit_length() - 24)
            divisor = det >> shift
            vx = clamp(trunc_div((nx >> shift) << 14, divisor), -32767, 32767)
            vy = clamp(trunc_div((ny >> shift) << 14, divisor), -32767, 32767)
            if sw == 0:
                res = 4095
            else:
                dot = vx * sx + vy * sy
                res = min(4095, max(0, (sw << 14) - dot) // (4 * sw))

        # POSITION
        px = (16 * record.ox + ((batch.su * q_reciprocal(batch.n)) >> 12)) & 0xFFFF
        py = (16 * record.oy + ((batch.sv * q_reciprocal(batch.n)) >> 12)) & 0xFFFF

        # DECISION
        retire = False
        split = False
        if not singular:
            if config.resid_retire != 0 and res >= config.resid_retire:
                retire = True
            elif config.resid_split != 0 and res >= config.resid_split:
                split = True

        # RE-BASE
        ox, oy, new_gen = record.ox, record.oy, record.gen
        rebase = False
        if not retire and (abs(px - (16 * ox + 128)) > 32 or abs(py - (16 * oy + 128)) > 32):
            new_ox = clamp(((px + 8) >> 4) - 8, 0, MAX_ORIGIN)
            new_oy = clamp(((py + 8) >> 4) - 8, 0, MAX_ORIGIN)

            # Whether a re-base clamped back onto its old origin bumps the generation is left open, so it is refused.
            if (new_ox, new_oy) == (ox, oy):
                raise Ambiguous('re-base onto the same origin')
            ox, oy = new_ox, new_oy
            new_gen = (new_gen + 1) & 3
            rebase = True
            self.statistics['rebases'] += 1
        if retire:
            new_gen = (new_gen + 1) & 3
            self.statistics['retire_residual'] += 1
        # The child's origin would race the parent's re-base in the track manager.
        if split and rebase:
            raise Ambiguous('split and re-base from one batch')

        # RECORD AND WORD
        record.sxx, record.syy, record.sxy, record.sx, record.sy, record.sw = sxx, syy, sxy, sx, sy, sw
        record.px, record.py, record.vx, record.vy, record.res = px, py, vx, vy, res
        record.tlast = batch.tlast
        record.ox, record.oy, record.gen = ox, oy, new_gen
        if retire:
            record.active = 0
        kind = KIND_RETIRE if retire else KIND_UPDATE
        self.words.append(pack_word(kind, slot, new_gen, batch.tlast, px, py, vx, vy, res,
                                    batch.n - 1, REASON_RESIDUAL))
        if retire or rebase or split:
            self.step_sources += 1
        if retire or rebase:
            self.post_change(slot)
        return slot if split else None

    def command_seed(self, slot, ox, oy, kind=KIND_SEED, parent=0):
        record = self.records[slot]
        gen = (record.gen + 1) & 3
        fresh = Record()
        fresh.px = 16 * ox + 128
        fresh.py = 16 * oy + 128
        fresh.gen = gen
        fresh.ox = ox
        fresh.oy = oy
        fresh.active = 1
        self.records[slot] = fresh
        self.words.append(pack_word(kind, slot, gen, 0, fresh.px, fresh.py, 0, 0,
                                    parent if kind == KIND_SPLIT else 0))
        self.post_change(slot)

    def command_retire(self, slot, reason):
        record = self.records[slot]
        if not record.active:
            return
        record.active = 0
        record.gen = (record.gen + 1) & 3
        self.statistics['retire_host' if reason == REASON_HOST else 'retire_inactivity'] += 1
        self.words.append(pack_word(KIND_RETIRE, slot, record.gen, record.tlast, record.px, record.py,
                                    record.vx, record.vy, record.res, 0, reason))
        self.post_change(slot)

    def post_change(self, slot):
        record = self.records[slot]
        self.pending_changes[slot] = (bool(record.active), record.gen, record.ox, record.oy)
        self.step_changes = True

    # TRACK MANAGER
    # Slot states follow the records, because every command runs to completion here.
    def free_slot_exists(self):
        return not all(record.active for record in self.records)

    def choose_slot(self, ox, oy, excluded_lane=None):
        lanes_with_room = []
        for lane in range(self.lanes):
            if any(not self.records[slot].active for slot in self.lane_slots(lane)):
                lanes_with_room.append(lane)
        if excluded_lane is not None and lanes_with_room != [excluded_lane]:
            lanes_with_room = [lane for lane in lanes_with_room if lane != excluded_lane]
        if not lanes_with_room:
            return None
        chosen = lanes_with_room[0]
        for lane in lanes_with_room:
            overlap = False
            for slot in self.lane_slots(lane):
                record = self.records[slot]
                if record.active and abs(record.ox - ox) < 16 and abs(record.oy - oy) < 16:
                    overlap = True
                    break
            if not overlap:
                chosen = lane
                break
        for slot in self.lane_slots(chosen):
            if not self.records[slot].active:
                return slot
        return None

    def lane_slots(self, lane):
        return range(lane * TRACKS_PER_LANE, (lane + 1) * TRACKS_PER_LANE)

    def serve_track_manager(self, inactive_slot, splits):
        if inactive_slot is not None:
            self.command_retire(inactive_slot, REASON_INACTIVITY)
        for parent in splits:
            record = self.records[parent]
            self.step_slot_choices += 1
            child = self.choose_slot(record.ox, record.oy, parent // TRACKS_PER_LANE)
            if child is None:
                self.statistics['splits_dropped'] += 1
                continue
            self.statistics['splits'] += 1
            self.command_seed(child, record.ox, record.oy, KIND_SPLIT, parent)
        while self.seed_queue:
            cx, cy = self.seed_queue[0]
            ox = clamp(cx - 8, 0, MAX_ORIGIN)
            oy = clamp(cy - 8, 0, MAX_ORIGIN)
            slot = self.choose_slot(ox, oy)
            if slot is None:
                break
            self.seed_queue.popleft()
            self.step_slot_choices += 1
            self.statistics['seeds'] += 1
            self.command_seed(slot, ox, oy)

    # PENDING CHANGES AND CLEAR TOKENS
    def apply_changes(self):
        for slot in sorted(self.pending_changes):
            active, gen, ox, oy = self.pending_changes[slot]
            self.match_active[slot] = active
            self.match_gen[slot] = gen
            self.match_ox[slot] = ox
            self.match_oy[slot] = oy
            self.count[slot] = 0
            self.last[slot] = self.newest
            self.reported[slot] = False
            self.lane_gen[slot] = gen
            self.lane_ox[slot] = ox
            self.lane_oy[slot] = oy
            self.accumulators[slot] = Accumulator()
            self.row_valid[slot] = 0
            self.row_recent[slot] = 0
        self.pending_changes = {}


# VECTOR FILES
def format_stimulus(op, arg=0, arg2=0, data=0):
    return f'{op:02x}{arg & 0xFFFFFFFF:08x}{arg2 & 0xFFFFFFFF:08x}{data & ((1 << 128) - 1):032x}'


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def split_stimulus(word):
    return (word >> 192) & 0xFF, (word >> 160) & 0xFFFFFFFF, (word >> 128) & 0xFFFFFFFF, word & ((1 << 128) - 1)


def replay(stimulus, lanes=LANES):
    """Run a stimulus list through the model; return the update words and any register or idle faults."""
    tracker = Tracker(lanes)
    words = []
    faults = []
    owed_idle = False
    events_in_flight = False
    for index, word in enumerate(stimulus):
        op, arg, arg2, data = split_stimulus(word)
        if op == OP_EVENT:
            if owed_idle:
                faults.append(f'op {index}: event while a table change is pending')
            words += tracker.event(data & ((1 << 64) - 1))
            owed_idle = tracker.needs_idle()
            events_in_flight = True
        elif op == OP_AHB_WRITE:
            if events_in_flight and (arg & 0xFFF) in (ADDR_CTRL, ADDR_BATCH, ADDR_WINDOW, ADDR_TIMEOUT, ADDR_RESID,
                                                     ADDR_SEED, ADDR_RETIRE):
                faults.append(f'op {index}: write to {arg:#x} while events are in flight')
            response = tracker.ahb_write(arg & 0xFFF, data & 0xFFFFFFFF)
            if response != arg2 & 1:
                faults.append(f'op {index}: write to {arg:#x} gives response {response}')
        elif op == OP_AHB_READ:
            value = tracker.ahb_read(arg & 0xFFF)
            mask = (data >> 32) & 0xFFFFFFFF
            if (value ^ data) & mask:
                faults.append(f'op {index}: read of {arg:#x} gives {value:#010x}, stimulus expects {data & 0xFFFFFFFF:#010x}')
        elif op == OP_WAIT_IDLE:
            words += tracker.wait_idle()
            owed_idle = False
            events_in_flight = False
        elif op == OP_END:
            break
    return words, faults


def check_updates(expected, observed):
    """Compare observed words with expected ones, in order within each slot; return the list of mismatches."""
    queues = {}
    for word in expected:
        queues.setdefault((word >> 116) & 0x7F, deque()).append(word)
    mismatches = []
    for position, word in enumerate(observed):
        slot = (word >> 116) & 0x7F
        queue = queues.get(slot)
        if not queue:
            mismatches.append(f'word {position}: unexpected {word:032x} for slot {slot}')
            continue
        head = queue.popleft()
        if head != word:
            mismatches.append(f'word {position}: slot {slot} expected {head:032x} got {word:032x}')
    for slot, queue in sorted(queues.items()):
        if queue:
            mismatches.append(f'slot {slot}: {len(queue)} words never seen')
    return mismatches


def main(arguments):
    if len(arguments) != 3 or arguments[0] != 'check':
        print('usage: eft_model.py check NAME.stim.hex NAME.expect.hex')
        return 2
    model_words, faults = replay(read_hex(arguments[1]))
    mismatches = check_updates(read_hex(arguments[2]), model_words)
    for line in faults + mismatches[:20]:
        print(line)
    print(f'{len(model_words)} words, {len(faults)} stimulus faults, {len(mismatches)} mismatches')
    return 1 if faults or mismatches else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
