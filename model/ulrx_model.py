import numpy as np

WORDS = 2048
SAMPLES = 4096
CHIPS = 2048
OFFSETS = 512
TABLE_SIZE = 24
SCALE = 338
GAIN = 3102
ACC_BITS = 21
CANCEL_MAX = 40


def search_passes_max(lanes):
    return -(-OFFSETS // lanes)


# CODE GENERATOR

def step_a(a):
    feedback = (a ^ (a >> 2) ^ (1 if (a >> 1) == 0 else 0)) & 1
    return (a >> 1) | (feedback << 10)


def step_b(b):
    feedback = (b ^ (b >> 2) ^ (b >> 5) ^ (b >> 8) ^ (1 if (b >> 1) == 0 else 0)) & 1
    return (b >> 1) | (feedback << 10)


def back_a(a):
    bit = ((a >> 10) ^ (a >> 1) ^ (1 if (a & 0x3FF) == 0 else 0)) & 1
    return ((a << 1) & 0x7FF) | bit


def back_b(b):
    bit = ((b >> 10) ^ (b >> 7) ^ (b >> 4) ^ (b >> 1) ^ (1 if (b & 0x3FF) == 0 else 0)) & 1
    return ((b << 1) & 0x7FF) | bit


def code_states():
    states = []
    a = 0x7FF
    b = 0x7FF
    for _ in range(CHIPS):
        states.append((a, b))
        a = step_a(a)
        b = step_b(b)
    return states


def code_bits():
    return np.array([(a ^ b) & 1 for a, b in code_states()], dtype=np.int64)


CODE_BITS = code_bits()
CODE = 1 - 2 * CODE_BITS


def chip_index(offset):
    n = np.arange(SAMPLES)
    return ((n - offset) % SAMPLES) >> 1


def chip_wave(offset):
    return CODE[chip_index(offset)]


def shape_wave(offset):
    # Twice the filter output, so +-2 for a full chip and +-1 at a chip edge.
    wave = chip_wave(offset)
    shaped = np.roll(wave, 1) + 2 * wave + np.roll(wave, -1)
    return shaped // 2


# STIMULUS

class Rng:
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 12345) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def uniform(self, low, high):
        return low + self.next() % (high - low + 1)

    def noise(self, count, sigma):
        # Sum of four uniform values, close enough to Gaussian.
        width = int(round(sigma * 1.7320508))
        out = np.zeros(count, dtype=np.int64)
        if width <= 0:
            return out
        for index in range(count):
            out[index] = sum(self.uniform(-width, width) for _ in range(4)) // 2
        return out


class User:
    def __init__(self, offset, amp_i, amp_q, symbol=1):
        self.offset = offset
        self.amp_i = amp_i
        self.amp_q = amp_q
        self.symbol = symbol


NOISE = {}


def window_noise(sigma, seed):
    # Kept by settings, because scenarios that tune an amplitude build many windows.
    key = (sigma, seed)
    if key not in NOISE:
        rng = Rng(seed)
        NOISE[key] = (rng.noise(SAMPLES, sigma), rng.noise(SAMPLES, sigma))
    return NOISE[key]


def synth_window(users, sigma=0.0, seed=1):
    """Samples of one window as int arrays (i, q), saturated to 8 bits."""
    acc_i = np.zeros(SAMPLES, dtype=np.float64)
    acc_q = np.zeros(SAMPLES, dtype=np.float64)
    for user in users:
        shaped = shape_wave(user.offset) / 2.0
        acc_i += user.symbol * user.amp_i * shaped
        acc_q += user.symbol * user.amp_q * shaped
    if sigma > 0:
        noise_i, noise_q = window_noise(sigma, seed)
        acc_i += noise_i
        acc_q += noise_q
    x_i = np.clip(np.floor(acc_i + 0.5), -128, 127).astype(np.int64)
    x_q = np.clip(np.floor(acc_q + 0.5), -128, 127).astype(np.int64)
    return x_i, x_q


def pack_window(x_i, x_q):
    words = []
    for w in range(WORDS):
        even = 2 * w
        odd = even + 1
        word = (x_i[even] & 0xFF) | ((x_q[even] & 0xFF) << 8)
        word |= ((x_i[odd] & 0xFF) << 16) | ((x_q[odd] & 0xFF) << 24)
        words.append(word)
    return words


# LANES, PEAK UNIT

def lane_offsets(g, lanes):
    s = search_passes_max(lanes)
    base = (g % s) * lanes
    return [base + lane for lane in range(lanes) if base + lane < OFFSETS]


def correlate(x_i, x_q, offset):
    wave = chip_wave(offset)
    return int(np.dot(x_i, wave)), int(np.dot(x_q, wave))


def magnitude(acc_i, acc_q):
    big = max(abs(acc_i), abs(acc_q))
    small = min(abs(acc_i), abs(acc_q))
    return big + (small >> 1)


def lane_results(x_i, x_q, g, lanes):
    results = []
    for offset in lane_offsets(g, lanes):
        acc_i, acc_q = correlate(x_i, x_q, offset)
        results.append((offset, acc_i, acc_q))
    return results


# REGENERATOR AND CANCELLER

def regen_scale(amp):
    return (amp * SCALE) >> 20


def regen_amplitude(amp_i, amp_q, decision):
    """Scaled amplitude with the sign rule: negate when the decision differs from A_i."""
    a_i = regen_scale(amp_i)
    a_q = regen_scale(amp_q)
    amp_negative = amp_i < 0
    decision_negative = decision == 1
    if amp_negative != decision_negative:
        a_i = -a_i
        a_q = -a_q
    return a_i, a_q


def rebuild(offset, a_i, a_q):
    shaped = shape_wave(offset)
    full = np.abs(shaped) == 2
    sign = np.sign(shaped)
    r_i = np.where(full, sign * a_i, sign * (a_i >> 1))
    r_q = np.where(full, sign * a_q, sign * (a_q >> 1))
    return r_i.astype(np.int64), r_q.astype(np.int64)


def cancel(x_i, x_q, rebuilt):
    out_i = x_i.copy()
    out_q = x_q.copy()
    for r_i, r_q in rebuilt:
        out_i = out_i - r_i
        out_q = out_q - r_q
    return np.clip(out_i, -128, 127), np.clip(out_q, -128, 127)


# PEAK TABLE

class Entry:
    def __init__(self, offset, mag, amp_i, amp_q):
        self.offset = offset
        self.mag = mag
        self.amp_i = amp_i
        self.amp_q = amp_q

    def fields(self):
        return (self.offset, self.mag, self.amp_i, self.amp_q)


class Slot:
    """One table position: the entry in it, its valid bit, and whether its stale fields are known."""

    def __init__(self):
        self.entry = None
        self.valid = False
        self.known = True


class Table:
    def __init__(self):
        self.slots = [Slot() for _ in range(TABLE_SIZE)]
        self.slots_reset()
        self.shifts = []

    def slots_reset(self):
        for slot in self.slots:
            slot.entry = Entry(0, 0, 0, 0)
            slot.valid = False
            slot.known = True

    def clear(self):
        # Whether a clear keeps the fields is left open, so they are not checked after one.
        changed = any(slot.valid for slot in self.slots)
        for slot in self.slots:
            slot.valid = False
            slot.known = False
        return changed

    def valid_entries(self):
        return [(index, slot.entry) for index, slot in enumerate(self.slots) if slot.valid]

    def snapshot(self):
        rows = []
        for slot in self.slots:
            rows.append((slot.valid, slot.known, slot.entry.fields()))
        return rows

    # Search passes: the valid entries stay packed at the front, sorted by magnitude.

    def sorted_list(self):
        count = sum(1 for slot in self.slots if slot.valid)
        for index in range(count):
            assert self.slots[index].valid
        return [self.slots[index].entry for index in range(count)]

    def store_sorted(self, entries):
        # Shifting moves stale fields too, so a free position is undefined after a change.
        for index, slot in enumerate(self.slots):
            if index < len(entries):
                slot.entry = entries[index]
                slot.valid = True
                slot.known = True
            else:
                slot.valid = False
                slot.known = False

    def search_hit(self, offset, mag, amp_i, amp_q):
        entries = self.sorted_list()
        near = [index for index, entry in enumerate(entries) if abs(entry.offset - offset) <= 1]
        assert len(near) <= 1, "two entries within one sample of a search hit"
        end = len(entries)
        if near:
            index = near[0]
            if entries[index].mag >= mag:
                return False
            del entries[index]
            end = index
        position = sum(1 for entry in entries if entry.mag >= mag)
        # Entries between the insertion and a removed neighbour or the end move down one place.
        for index in range(position, min(end, TABLE_SIZE - 1)):
            self.shifts.append((index, index + 1, entries[index].mag))
        if len(entries) == TABLE_SIZE:
            if position >= TABLE_SIZE:
                return False
            entries.insert(position, Entry(offset, mag, amp_i, amp_q))
            entries.pop()
        else:
            entries.insert(position, Entry(offset, mag, amp_i, amp_q))
        self.store_sorted(entries)
        return True


# SYMBOL PROCESSING

class SymbolConfig:
    def __init__(self, search_passes, cancel_passes, thresh):
        self.search_passes = search_passes
        self.cancel_passes = cancel_passes
        self.thresh = thresh


class SoftSymbol:
    def __init__(self, value, entry, tag, decision, pass_index, rebuilt_pass=None):
        self.value = value
        self.entry = entry
        self.tag = tag
        self.decision = decision
        self.pass_index = pass_index
        self.rebuilt_pass = rebuilt_pass
        self.offset = None

    def word(self):
        return ((self.tag & 0xF) << 26) | ((self.entry & 0x1F) << 21) | (self.value & 0x1FFFFF)

    def decision_word(self):
        return ((self.tag & 0xF) << 6) | ((self.entry & 0x1F) << 1) | (self.decision & 1)


def sign_decision(value):
    return 1 if value < 0 else 0


class Receiver:
    """Pass-level model of ulrx, one symbol at a time, from one reset."""

    def __init__(self, lanes=16, first_tag=1, decide=None):
        self.lanes = lanes
        self.s = search_passes_max(lanes)
        self.table = Table()
        self.tag = (first_tag - 1) & 0xF
        self.decide = decide or (lambda soft: sign_decision(soft.value))
        self.soft = []
        self.table_events = 0
        self.history = [set() for _ in range(TABLE_SIZE)]
        self.symbols = []
        self.record_history()

    def record_history(self):
        for index, slot in enumerate(self.table.slots):
            if slot.valid:
                self.history[index].add(slot.entry.fields())

    def clamp_config(self, config):
        search = min(max(config.search_passes, 1), self.s)
        cancel = min(config.cancel_passes, CANCEL_MAX)
        return search, cancel, config.thresh

    def push_soft(self, entry_index, pass_index, info):
        slot = self.table.slots[entry_index]
        soft = SoftSymbol(slot.entry.amp_i, entry_index, self.tag, 0, pass_index)
        soft.offset = slot.entry.offset
        soft.decision = self.decide(soft) & 1
        self.soft.append(soft)
        info["soft"].append(soft)
        return soft

    def drain_search(self, results, thresh, info):
        for offset, acc_i, acc_q in results:
            mag = magnitude(acc_i, acc_q)
            if mag <= thresh:
                continue
            info["hits"] += 1
            if self.table.search_hit(offset, mag, acc_i, acc_q):
                self.table_events += 1
                info["table_events"] += 1
                self.record_history()

    def drain_cancel(self, results, thresh, rebuilding, queue, pass_index, info):
        for offset, acc_i, acc_q in results:
            mag = magnitude(acc_i, acc_q)
            if mag <= thresh:
                continue
            info["hits"] += 1
            if any(abs(user_offset - offset) <= 1 for user_offset in rebuilding):
                info["rule1"] += 1
                continue
            exact = [index for index, entry in self.table.valid_entries() if entry.offset == offset]
            if exact:
                slot = self.table.slots[exact[0]]
                slot.entry = Entry(offset, mag, acc_i, acc_q)
                self.table_events += 1
                info["table_events"] += 1
                info["rule2"] += 1
                self.record_history()
                continue
            if any(abs(entry.offset - offset) <= 1 for _, entry in self.table.valid_entries()):
                info["rule3"] += 1
                continue
            free = [index for index, slot in enumerate(self.table.slots) if not slot.valid]
            if not free:
                info["rule5"] += 1
                continue
            index = free[0]
            slot = self.table.slots[index]
            slot.entry = Entry(offset, mag, acc_i, acc_q)
            slot.valid = True
            slot.known = True
            queue.append(index)
            self.table_events += 1
            info["table_events"] += 1
            info["rule4"] += 1
            self.record_history()
            self.push_soft(index, pass_index, info)

    def run_symbol(self, x_i, x_q, config):
        search, cancel_count, thresh = self.clamp_config(config)
        self.tag = (self.tag + 1) & 0xF
        info = {
            "tag": self.tag, "search": search, "cancel": cancel_count, "thresh": thresh,
            "soft": [], "rebuilt": [], "hits": 0, "table_events": 0,
            "rule1": 0, "rule2": 0, "rule3": 0, "rule4": 0, "rule5": 0,
            "passes": [], "sign_conflicts": 0,
        }

        shifts_before = len(self.table.shifts)

        # LOAD PASS
        if self.table.clear():
            self.table_events += 1
            info["table_events"] += 1
        res_i = x_i.copy()
        res_q = x_q.copy()
        g = 0
        previous = lane_results(res_i, res_q, g, self.lanes)
        info["passes"].append(("load", g, []))

        # SEARCH PASSES
        for g in range(1, search):
            self.drain_search(previous, thresh, info)
            previous = lane_results(res_i, res_q, g, self.lanes)
            info["passes"].append(("search", g, []))

        # TURNAROUND
        self.drain_search(previous, thresh, info)
        queue = [index for index, _ in self.table.valid_entries()]
        info["table_at_turnaround"] = self.table.snapshot()
        for index in queue:
            self.push_soft(index, "turnaround", info)
        by_entry = {soft.entry: soft for soft in info["soft"]}
        seeded = list(queue[:2]) if cancel_count > 0 else []
        previous = None

        # CANCELLATION PASSES
        for m in range(cancel_count):
            g = search + m
            users = []
            rebuilt = []
            for index in seeded:
                slot = self.table.slots[index]
                entry = slot.entry
                soft = by_entry[index]
                if (entry.amp_i < 0) != (soft.value < 0):
                    info["sign_conflicts"] += 1
                a_i, a_q = regen_amplitude(entry.amp_i, entry.amp_q, soft.decision)
                rebuilt.append(rebuild(entry.offset, a_i, a_q))
                users.append(entry.offset)
                soft.rebuilt_pass = g
                info["rebuilt"].append((g, index, entry.offset, a_i, a_q))
                queue.remove(index)
                slot.valid = False
            if seeded:
                self.table_events += 1
                info["table_events"] += 1
            res_i, res_q = cancel(res_i, res_q, rebuilt)
            current = lane_results(res_i, res_q, g, self.lanes)
            seeded = list(queue[:2]) if m + 1 < cancel_count else []
            if previous is not None:
                before = len(info["soft"])
                self.drain_cancel(previous, thresh, users, queue, g, info)
                for soft in info["soft"][before:]:
                    by_entry[soft.entry] = soft
            previous = current
            info["passes"].append(("cancel", g, users))

        info["table_final"] = self.table.snapshot()
        info["shifts"] = self.table.shifts[shifts_before:]
        info["queue_final"] = list(queue)
        info["residual"] = (res_i, res_q)
        info["drops"] = len(info["soft"]) - len(info["rebuilt"])
        self.symbols.append(info)
        return info
