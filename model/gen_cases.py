"""Writes the testbench vector files in tests/cases from the reference model.

Run as: python3 model/gen_cases.py [--summary] [--out FOLDER] [--lanes N]
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import ulrx_model as model  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
OUTPUT = [CASES]


def rtl_lanes():
    # The lane count is the top level's default parameter, so the vectors follow the RTL.
    with open(os.path.join(ROOT, "rtl", "ulrx.sv")) as rtl_file:
        return int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", rtl_file.read()).group(1))


LANES = rtl_lanes()
S = model.search_passes_max(LANES)
MIN_LANES = 14
THRESH_NONE = 0xFFFFF
NEVER = 0xFF
TURNAROUND = 0xFE

# HEADER LAYOUT (word index)
H_MAGIC = 0
H_LANES = 1
H_WINDOWS = 2
H_SOFT = 4
H_TABLES = 6
H_HISTORY = 8
H_SYMBOLS = 10
H_PARAMS = 12
HEADER_WORDS = 64


User = model.User


class Symbol:
    def __init__(self, window, search, cancel, thresh, flips=()):
        self.window = window
        self.config = model.SymbolConfig(search, cancel, thresh)
        self.flips = set(flips)
        self.info = None


class Phase:
    """Symbols that one receiver runs from a reset; keep limits which soft symbols arrive."""

    def __init__(self, symbols, keep=None):
        self.symbols = symbols
        self.keep = keep


class Run:
    def __init__(self, name):
        self.name = name
        self.windows = []
        self.phases = []
        self.tables = []
        self.params = {}
        self.history = False

    def window(self, users, sigma=2.0, seed=1):
        x_i, x_q = model.synth_window(users, sigma, seed)
        self.windows.append((x_i, x_q))
        return len(self.windows) - 1


def decide_for(symbol):
    def decide(soft):
        decision = model.sign_decision(soft.value)
        if soft.offset in symbol.flips:
            decision ^= 1
        return decision
    return decide


def simulate(run):
    soft_records = []
    symbol_rows = []
    history = [set() for _ in range(model.TABLE_SIZE)]
    for phase_index, phase in enumerate(run.phases):
        receiver = model.Receiver(lanes=LANES)
        for symbol_index, symbol in enumerate(phase.symbols):
            receiver.decide = decide_for(symbol)
            x_i, x_q = run.windows[symbol.window]
            info = receiver.run_symbol(x_i, x_q, symbol.config)
            symbol.info = info
            softs = info["soft"]
            if phase.keep is not None:
                softs = [soft for soft in softs if phase.keep(symbol_index, soft)]
            first = len(soft_records)
            for soft in softs:
                soft_records.append((phase_index, symbol_index, soft))
            symbol_rows.append((phase_index, symbol, info, first, len(softs)))
        for entry, states in enumerate(receiver.history):
            history[entry] |= states
    return soft_records, symbol_rows, history


def entry_words(valid, fields):
    offset, mag, amp_i, amp_q = fields
    word0 = (int(valid) << 31) | (offset & 0x1FF)
    return [word0, mag & 0xFFFFF, amp_i & 0xFFFFFFFF, amp_q & 0xFFFFFFFF]


def table_words(snapshot):
    words = []
    for valid, known, fields in snapshot:
        # Mask: bit 0 checks VALID, bit 1 checks the other fields.
        mask = 1 | (2 if (valid or known) else 0)
        words.append(mask)
        words.extend(entry_words(valid, fields))
    return words


def pass_code(pass_index):
    if pass_index == "turnaround":
        return TURNAROUND
    return pass_index


def build(run):
    soft_records, symbol_rows, history = simulate(run)
    sections = {}

    windows = []
    for x_i, x_q in run.windows:
        windows.extend(model.pack_window(x_i, x_q))
    sections["windows"] = (len(run.windows), windows)

    soft_words = []
    for phase_index, symbol_index, soft in soft_records:
        rebuilt = NEVER if soft.rebuilt_pass is None else soft.rebuilt_pass
        soft_words.append((1 << 31) | (soft.decision << 30) | soft.word())
        meta = (symbol_index & 0xFF) | (pass_code(soft.pass_index) << 8)
        meta |= (rebuilt << 16) | (phase_index << 24)
        soft_words.append(meta)
    sections["soft"] = (len(soft_records), soft_words)

    table_list = []
    for phase_index, symbol_index, which in run.tables:
        rows = [row for row in symbol_rows if row[0] == phase_index]
        info = rows[symbol_index][2]
        table_list.extend(table_words(info[which]))
    sections["tables"] = (len(run.tables), table_list)

    history_words = []
    if run.history:
        for entry, states in enumerate(history):
            for fields in sorted(states):
                history_words.append(entry)
                history_words.extend(entry_words(True, fields))
    sections["history"] = (len(history_words) // 5, history_words)

    symbol_words = []
    for phase_index, symbol, info, first, count in symbol_rows:
        cancel_pushes = len([soft for soft in info["soft"] if soft.pass_index != "turnaround"])
        turnaround_pushes = len(info["soft"]) - cancel_pushes
        row = [
            phase_index,
            info["search"],
            info["cancel"],
            info["thresh"],
            count,
            first,
            info["drops"],
            info["tag"],
            symbol.window,
            turnaround_pushes,
            info["table_events"],
            len(info["rebuilt"]),
            symbol.config.search_passes,
            symbol.config.cancel_passes,
            0,
            0,
        ]
        symbol_words.extend(row)
    sections["symbols"] = (len(symbol_rows), symbol_words)

    params = [0] * 64
    for key, value in run.params.items():
        params[key] = value & 0xFFFFFFFF
    sections["params"] = (len(params), params)

    header = [0] * HEADER_WORDS
    header[H_MAGIC] = 0x554C5258
    header[H_LANES] = LANES
    body = []
    place = HEADER_WORDS
    for slot, key in ((H_WINDOWS, "windows"), (H_SOFT, "soft"), (H_TABLES, "tables"),
                      (H_HISTORY, "history"), (H_SYMBOLS, "symbols"), (H_PARAMS, "params")):
        count, words = sections[key]
        header[slot] = count
        header[slot + 1] = place
        body.extend(words)
        place += len(words)
    return header + body, symbol_rows, soft_records


def write(run):
    words, symbol_rows, soft_records = build(run)
    path = os.path.join(OUTPUT[0], run.name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by %s from the reference model; do not edit.\n" % COMMAND)
        for word in words:
            handle.write("%08x\n" % word)
    return symbol_rows, soft_records


# CHECKS ON THE SCENARIOS

def offsets_of(info):
    return [soft.offset for soft in info["soft"]]


def expect(condition, message):
    if not condition:
        raise SystemExit("scenario check failed: " + message)


# SCENARIOS

# Users are placed by lane pass and lane position. Positions below 14 exist at every lane count
# from 14 to 24, so a user is found in the same pass whatever LANES is.

def at(g, position):
    expect(0 <= position < MIN_LANES, "lane position %d" % position)
    offset = (g % S) * LANES + position
    expect(offset < model.OFFSETS, "offset %d of pass %d" % (offset, g))
    return offset


def before_end(g, position):
    # Counted back from the last lane, so the lanes drained after the user do not depend on LANES.
    return at(g, 0) + LANES - 1 - position


def pushes_of(info):
    pushes = {}
    for soft in info["soft"]:
        pushes[soft.pass_index] = pushes.get(soft.pass_index, 0) + 1
    return pushes


SEARCH_AMPS = [(20, 6), (-18, 7), (15, -10), (22, 3), (-14, -8), (17, 5), (13, 13), (-21, 2),
               (15, -6), (18, 7), (16, -9), (-19, -4)]


def search_users(offsets, symbols=None):
    users = []
    for index, offset in enumerate(offsets):
        amp_i, amp_q = SEARCH_AMPS[index % len(SEARCH_AMPS)]
        symbol = 1 if symbols is None else symbols[index]
        users.append(User(offset, amp_i, amp_q, symbol))
    return users


def weak_users(offsets, amp_i=14, amp_q=2, symbol=1):
    return [User(offset, amp_i, amp_q, symbol) for offset in offsets]


def noise_window(run, seed):
    return run.window([], sigma=3.0, seed=seed)


def workload():
    run = Run("workload")
    thresh = 40000
    search = 4
    first = search_users([at(0, 3), at(0, 10), at(1, 1), at(1, 12), at(2, 3), at(2, 12), at(3, 3),
                          at(3, 12)], [1, -1, 1, 1, -1, 1, 1, -1])
    first += weak_users([at(4, 2), at(6, 3), at(7, 0)], 14, 3)
    first += weak_users([at(5, 1), at(8, 3)], -14, 4, -1)
    # Fifteen users at the turnaround, so that eight can wait in the soft-symbol FIFO, strong
    # users above 2**17 in magnitude that shift, and users stronger in Q than in I.
    second = search_users([at(index // 4, (0, 4, 8, 11)[index % 4]) for index in range(15)],
                          [1, -1, 1, 1, -1, 1, 1, -1, 1, 1, -1, 1, -1, 1, 1])
    second[1] = User(at(0, 4), 44, 10)
    second[5] = User(at(1, 4), 52, -12, -1)
    second[10] = User(at(2, 8), 7, 14)
    second[14] = User(at(3, 8), -5, -17, -1)
    second += weak_users([at(4, 7)], 16, -2) + weak_users([at(5, 10)], 14, -2)
    second += weak_users([at(6, 11), at(8, 10)], -15, 1, -1)
    second += [User(at(7, 8), 3, -15)]
    w1 = run.window(first, seed=11)
    w2 = run.window(second, seed=12)
    noise = noise_window(run, 13)
    symbols = [
        Symbol(w1, search, 6, thresh, flips=[at(2, 3)]),
        Symbol(w2, search, 6, thresh),
        Symbol(noise, 1, 2, THRESH_NONE),
        Symbol(noise, 1, 3, THRESH_NONE),
        Symbol(noise, 2, 2, THRESH_NONE),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 1, "table_final"), (0, 4, "table_final")]
    symbol_rows, _ = write(run)
    w1_info = symbol_rows[0][2]
    expect(len(w1_info["rebuilt"]) >= 10, "workload rebuilds")
    expect(any(soft.pass_index != "turnaround" for soft in w1_info["soft"]), "workload new users")
    w2_pushes = pushes_of(symbol_rows[1][2])
    # The user found by the first cancellation pass waits behind the full soft-symbol FIFO.
    expect(w2_pushes.get("turnaround") == 15 and search + 1 in w2_pushes,
           "workload second symbol %r" % w2_pushes)
    return run


def stall_load():
    run = Run("stall_load")
    thresh = 40000
    search = 3
    owed = search_users([at(index // 5, 1 + 3 * (index % 5)) for index in range(11)],
                        [1, -1] * 5 + [1])
    owed += weak_users([at(2, 5), at(2, 8), at(2, 11)], 14, 2)
    stalled = search_users([at(0, 2), at(0, 6), at(0, 11), at(1, 0), at(1, 4), at(1, 10), at(2, 1),
                            at(2, 6)], [1, 1, -1, 1, -1, 1, 1, -1])
    stalled += weak_users([at(3, 4), at(3, 10), at(4, 7)], 14, -3)
    after = search_users([at(0, 5), at(0, 9), at(0, 13), at(1, 8)], [-1, 1, 1, 1])
    after += weak_users([at(2, 5), at(2, 11)], 15, 1)
    w_owed = run.window(owed, seed=21)
    w_stalled = run.window(stalled, seed=22)
    w_after = run.window(after, seed=23)
    noise = noise_window(run, 24)
    symbols = [
        Symbol(w_owed, search, 0, thresh),
        Symbol(w_stalled, search, 3, thresh),
        Symbol(w_after, search, 2, thresh),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 2, "table_final")]
    symbol_rows, _ = write(run)
    expect(symbol_rows[0][2]["drops"] >= 12, "stall_load owed decisions")
    pushes = pushes_of(symbol_rows[1][2])
    expect(search + 1 in pushes and search + 2 in pushes, "stall_load new users %r" % pushes)
    return run


def stall_cancel():
    run = Run("stall_cancel")
    thresh = 40000
    search = 3
    first = search
    # Twelve users at the turnaround: the decoder takes four and eight fill the soft-symbol FIFO.
    users = search_users([3 * index for index in range(12)],
                         [1 if index % 3 else -1 for index in range(12)])
    expect(users[-1].offset < MIN_LANES * search, "stall_cancel users in the search passes")
    # Five users for the second cancellation pass, each pushed by a stall. The last one lies two
    # lanes before the end of its pass, so that the drain after it takes the same time at every
    # lane count, and all five have odd offsets.
    users += weak_users([before_end(first, 10 - 2 * index) for index in range(5)], 13, 4)
    # Seven for the third, which ends in a drain wait.
    users += weak_users([at(first + 1, 1 + 2 * index) for index in range(7)], -13, 4)
    users += weak_users([at(first + 2, 2), at(first + 2, 6), at(first + 2, 10)], 14, 2)
    users += weak_users([at(first + 4, 2), at(first + 4, 6), at(first + 4, 10)], 13, -5)
    window = run.window(users, seed=31)
    noise = noise_window(run, 32)
    symbols = [Symbol(window, search, 6, thresh), Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final")]
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    pushes = pushes_of(info)
    expect(pushes.get("turnaround") == 12, "stall_cancel turnaround pushes %r" % pushes)
    expect(pushes.get(first + 1, 0) == 5 and pushes.get(first + 2, 0) >= 7,
           "stall_cancel pending hits %r" % pushes)
    last = max(soft.offset for soft in info["soft"] if soft.pass_index == first + 1)
    expect(last == before_end(first, 2), "stall_cancel last hit of the first cancellation pass")
    expect(all(soft.offset % 2 for soft in info["soft"] if soft.pass_index == first + 1),
           "stall_cancel odd offsets")
    return run


def budget():
    run = Run("budget")
    thresh = 40000
    # The strongest user lies in the last search pass at every lane count, and four users lie
    # in the lanes of the first cancellation pass, which restarts the sweep at offset 0.
    users = [User(511, 24, 8), User(at(0, 2), 21, -6, -1), User(at(0, 6), 18, 7),
             User(at(0, 10), -17, 5), User(500, 15, 3), User(301, -16, -4, -1),
             User(at(0, 13), 14, 4)]
    window = run.window(users, seed=41)
    noise = noise_window(run, 42)
    symbols = [Symbol(window, S, 40, thresh), Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final")]
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    expect(model.lane_offsets(S - 1, LANES)[0] <= 511, "budget last search pass")
    expect(offsets_of(info)[:2] == [511, at(0, 2)], "budget order %r" % offsets_of(info))
    expect(sorted(offsets_of(info)) == sorted(user.offset for user in users),
           "budget users %r" % offsets_of(info))
    expect(info["rebuilt"][0][0] == S and info["rebuilt"][1][0] == S, "budget first rebuilds")
    expect(info["rule1"] >= 2, "budget rule 1")
    expect(info["rule2"] >= 1, "budget rule 2")
    expect(info["sign_conflicts"] == 0, "budget sign of a replaced amplitude")
    # The bench reads the final table thirteen passes after the search ends.
    expect(max(row[0] for row in info["rebuilt"]) <= S + 3, "budget last rebuild")
    expect(all(soft.pass_index == "turnaround" for soft in info["soft"]), "budget new users")
    return run


def reset_flight():
    run = Run("reset_flight")
    thresh = 40000
    search = 4
    held = search_users([1 + 3 * index for index in range(12)],
                        [1, -1, 1, 1, -1, 1, -1, 1, 1, -1, 1, 1])
    held += weak_users([37, 40, 43], 14, 3)
    expect(43 < MIN_LANES * search, "reset_flight users in the search passes")
    quick = search_users([at(0, 4), at(0, 9)], [1, -1]) + weak_users([at(1, 4), at(1, 11)], 14, 2)
    w_held = run.window(held, seed=51)
    w_quick = run.window(quick, seed=52)
    w_held2 = run.window(held, seed=53)
    noise = noise_window(run, 54)

    def turnaround_only(symbol_index, soft):
        return soft.pass_index == "turnaround"

    def after_reset_one(symbol_index, soft):
        return symbol_index == 0 or soft.pass_index == "turnaround"

    run.phases = [
        Phase([Symbol(w_held, search, 4, thresh)], keep=turnaround_only),
        Phase([Symbol(w_quick, 2, 2, thresh), Symbol(w_held2, search, 4, thresh)],
              keep=after_reset_one),
        Phase([Symbol(w_quick, 2, 2, thresh), Symbol(noise, 1, 0, THRESH_NONE)]),
    ]
    symbol_rows, soft_records = write(run)
    # The bench resets with ten of fifteen decisions in flight and one in the FIFO.
    expect(symbol_rows[0][4] == 15, "reset_flight held soft symbols %d" % symbol_rows[0][4])
    expect(symbol_rows[2][4] == 15, "reset_flight second held %d" % symbol_rows[2][4])
    return run


def apb_reset():
    run = Run("apb_reset")
    users = search_users([at(0, 3), at(0, 9), at(0, 13)]) + weak_users([at(1, 6), at(2, 5)], 14, 2)
    window = run.window(users, seed=61)
    run.phases = [Phase([Symbol(window, 2, 6, 40000)], keep=lambda index, soft: False)]
    write(run)
    return run


def registers():
    run = Run("registers")
    thresh = 40000
    first = search_users([at(0, 2), at(0, 9)]) + weak_users([at(1, 4), at(2, 5)], 14, 2)
    second = search_users([at(0, 5), at(0, 12), at(1, 3), at(1, 8)])
    second += weak_users([at(2, 8), at(3, 7)], 14, -2)
    spread = search_users([at(0, 3), at(0, 13), at(1, 11), at(2, 3), at(2, 13), at(3, 10),
                           at(4, 3), at(4, 13), at(5, 8), at(6, 1), at(6, 10), at(7, 6)],
                          [1, -1, 1, 1, -1, 1, 1, -1, 1, 1, -1, 1])
    spread += [User(at(3, 3), 6, 13), User(at(7, 12), -7, 45)]
    late = search_users([at(0, 6), at(0, 11), at(1, 0)])
    w1 = run.window(first, seed=71)
    w2 = run.window(second, seed=72)
    w3 = run.window(spread, seed=73)
    owed = search_users([at(0, 4), at(0, 11)])
    w4 = run.window(late, seed=74)
    w5 = run.window(owed, seed=76)
    noise = noise_window(run, 75)
    symbols = [
        Symbol(w1, 1, 2, thresh),
        Symbol(w2, 2, 3, thresh),
        Symbol(w3, 8, 1, thresh),
        Symbol(w4, 1, 2, thresh),
        Symbol(w5, 1, 0, thresh),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.history = True
    run.tables = [(0, 3, "table_final")]
    simulate(run)
    # The fifth symbol ends at its turnaround, so the next load pass starts owing its decisions.
    run.params[0] = sum(len(symbol.info["soft"]) for symbol in symbols[:4]) + 1
    expect(len(symbols[4].info["soft"]) == 2, "registers owed decisions %r" % offsets_of(symbols[4].info))
    expect(len(symbols[3].info["soft"]) >= 2, "registers late decision %r" % offsets_of(symbols[3].info))
    expect(len(symbols[2].info["soft"]) >= 12, "registers table reads %r" % offsets_of(symbols[2].info))
    write(run)
    return run


def strong_users(run):
    # Seven users above 2**17 in magnitude, the last one found the strongest, so that it enters
    # at the top and shifts the other six down, and the users found after them go below them all.
    strong = [User(offset, amp, amp) for offset, amp in
              zip([at(0, 1), at(0, 6), at(0, 11), at(1, 2), at(1, 7), at(1, 12), at(2, 4)],
                  [34, 34, 35, 35, 36, 36, 44])]
    later = [User(at(2, 10), 18, 18), User(at(3, 4), 20, -8)]
    return run.window(strong + later, seed=84), len(strong), [user.offset for user in later]


def crosses_step(amp):
    # One wrong low bit of an amplitude within 8 of a rounding step of the scale moves a_i.
    return ((amp ^ 8) * model.SCALE) >> 20 != (amp * model.SCALE) >> 20


def step_to_crossing(amp):
    for distance in range(model.GAIN):
        for step in (distance, -distance):
            if crosses_step(amp + step):
                return step
    raise SystemExit("scenario check failed: no rounding step near %d" % amp)


def boundary_users(run):
    # The two users rebuilt together get amplitudes just beside a rounding step of the scale.
    # Of a few amplitude pairs the one nearest to such steps is taken, and then single I samples
    # where the user's chip has the sign of the remaining step are raised by one, in pairs that
    # leave the other user unchanged. A user found in the same pass shows the rebuilt samples in
    # its soft value.
    best = None
    for first_amp in range(21, 28):
        for second_amp in range(14, 20):
            users = [User(at(0, 3), first_amp, 5), User(at(0, 9), second_amp, 4),
                     User(at(1, 6), 15, 2)]
            x_i, x_q = model.synth_window(users, 2.0, 85)
            steps = [step_to_crossing(model.correlate(x_i, x_q, user.offset)[0])
                     for user in users[:2]]
            cost = sum(abs(step) for step in steps)
            if best is None or cost < best[0]:
                best = (cost, users, x_i.copy(), x_q)
    _, users, x_i, x_q = best
    tuned = users[:2]
    waves = [model.chip_wave(user.offset) for user in tuned]
    for attempt in range(8):
        amps = [model.correlate(x_i, x_q, user.offset)[0] for user in tuned]
        if all(crosses_step(amp) for amp in amps):
            run.windows.append((x_i, x_q))
            return len(run.windows) - 1, users
        index = 0 if not crosses_step(amps[0]) else 1
        step = step_to_crossing(amps[index])
        sign = 1 if step > 0 else -1
        quiet = np.abs(x_i) < 100
        places = [np.flatnonzero((waves[index] == sign) & (waves[1 - index] == side) & quiet)
                  for side in (1, -1)]
        for count in range(abs(step)):
            x_i[places[count % 2][count // 2]] += 1
    raise SystemExit("scenario check failed: no amplitude beside a rounding step")


PORT_B_SEARCH = 3
PORT_B_CANCEL = 13
# Lane positions (pass after the search, position) of the users found by the cancellation passes
PORT_B_FOUND = [(0, 1), (0, 5), (0, 9), (0, 13), (1, 1), (1, 5), (1, 9), (2, 2), (2, 9), (3, 2), (3, 9),
                (4, 2)]
PORT_B_TARGET = (4, 9)
PORT_B_WITNESS = (11, 3)
PORT_B_LEVELS = [(14, 3, 40000), (15, 3, 42000), (15, 4, 40000), (16, 2, 44000)]


def low_bit_matters(amp):
    # An even amplitude one below a rounding step of the scale, so that its low bit moves a_q.
    return amp % 2 == 0 and ((amp | 1) * model.SCALE) >> 20 != (amp * model.SCALE) >> 20


def port_b_run(x_i, x_q, thresh):
    receiver = model.Receiver(lanes=LANES)
    info = receiver.run_symbol(x_i, x_q, model.SymbolConfig(PORT_B_SEARCH, PORT_B_CANCEL, thresh))
    return receiver, info


def port_b_rebuild(info, target):
    # The target's row and the row before it, which is the other user of its pass
    rows = info["rebuilt"]
    for index, row in enumerate(rows):
        if row[2] == target.offset and index > 0:
            return row, rows[index - 1]
    return None, None


def port_b_layout(info, target):
    row, before = port_b_rebuild(info, target)
    found = [soft for soft in info["soft"] if soft.pass_index != "turnaround"]
    return (row is not None and row[1] == 10 and before[0] == row[0]
            and row[0] == PORT_B_SEARCH + PORT_B_WITNESS[0] and len(found) == len(PORT_B_FOUND) + 2)


def port_b_users(run):
    # Port B takes the second user of each pair, so a user that the turnaround puts in an even
    # entry never reaches it. Eleven users at the turnaround, and users found by the first five
    # cancellation passes that refill the released entries with one left over in entry 11, leave
    # an odd number queued ahead of the last one found, which takes entry 10. Its Q amplitude is
    # tuned to an even value beside a rounding step, first by the user's own amplitude and then
    # by single Q samples where its chip has the sign of the remaining step. A user in the lanes
    # of the pass that rebuilds it is found by the last pass and stays in the table, so its Q
    # amplitude shows the residual. At some lane counts the users not yet rebuilt push a found
    # user or its neighbour across the threshold, so the first of a few placements, noise seeds
    # and levels that gives this layout is taken.
    turnaround = search_users([1 + 3 * index for index in range(11)],
                              [1 if index % 3 else -1 for index in range(11)])
    goals = [amp for amp in range(-1 << 16, 1 << 16) if low_bit_matters(amp)]
    for shift, seed in [(shift, seed) for seed in range(86, 92) for shift in (0, -1)]:
        for amp_i, amp_q, thresh in PORT_B_LEVELS:
            found = [User(at(PORT_B_SEARCH + g, position + shift), amp_i, amp_q)
                     for g, position in PORT_B_FOUND]
            witness = User(at(PORT_B_SEARCH + PORT_B_WITNESS[0], PORT_B_WITNESS[1]), amp_i, amp_q)
            target_offset = at(PORT_B_SEARCH + PORT_B_TARGET[0], PORT_B_TARGET[1] + shift)
            best = None
            for hundredths in range(100, 400):
                target = User(target_offset, amp_i, hundredths / 100.0)
                x_i, x_q = model.synth_window(turnaround + found + [target, witness], 2.0, seed)
                correlation = model.correlate(x_i, x_q, target_offset)[1]
                distance = min(abs(goal - correlation) for goal in goals)
                if best is None or distance < best[0]:
                    best = (distance, target, x_i.copy(), x_q.copy())
            _, target, x_i, x_q = best
            for _ in range(6):
                receiver, info = port_b_run(x_i, x_q, thresh)
                if not port_b_layout(info, target):
                    break
                stored = [fields[3] for fields in receiver.history[10] if fields[0] == target_offset]
                if low_bit_matters(stored[-1]):
                    run.windows.append((x_i, x_q))
                    return len(run.windows) - 1, target, witness, thresh
                step = min(goals, key=lambda goal: abs(goal - stored[-1])) - stored[-1]
                sign = 1 if step > 0 else -1
                quiet = np.flatnonzero((model.chip_wave(target_offset) == sign) & (np.abs(x_q) < 100))
                x_q[quiet[:abs(step)]] += sign
    raise SystemExit("scenario check failed: no window puts the target in entry 10 on port B")


def low_bit_residual(target, amp, decision, witness):
    # Change of the witness's Q correlation when the target's low Q bit reads as one.
    rebuilt = [model.rebuild(target.offset, *model.regen_amplitude(amp[0], value, decision))[1]
               for value in (amp[1], amp[1] | 1)]
    return int(np.dot(rebuilt[0] - rebuilt[1], model.chip_wave(witness.offset)))


def cases():
    run = Run("cases")
    thresh = 40000
    search = 2
    cancel = 5
    # A user found by the first cancellation pass, one by the last but one, which is never
    # rebuilt, and one by the last, whose results the next load pass discards.
    new_user = at(search, 8)
    late_user = at(search + cancel - 2, 6)
    last_user = at(search + cancel - 1, 4)
    first = search_users([at(0, 3), at(0, 10), at(0, 13), at(1, 8)], [1, -1, 1, -1])
    first += weak_users([new_user], 14, 3)
    first += weak_users([late_user], 15, -2)
    first += weak_users([last_user], 15, 2)
    # Seven users at the second symbol's turnaround, so that decisions stay in flight while the
    # bench sends stale ones between the first two.
    second = search_users([at(0, 1), at(0, 5), at(0, 9), at(0, 13), at(1, 3), at(1, 7), at(1, 11)])
    second += weak_users([at(2, 5)], 14, 2)
    w1 = run.window(first, seed=81)
    w2 = run.window(second, seed=82)
    w_strong, strong_count, later = strong_users(run)
    w_boundary, boundary = boundary_users(run)
    w_port_b, port_b, witness, port_b_thresh = port_b_users(run)
    noise = noise_window(run, 83)
    symbols = [
        Symbol(w1, search, cancel, thresh, flips=[at(1, 8)]),
        Symbol(w2, search, 1, thresh),
        Symbol(w_strong, 4, 0, 50000),
        Symbol(w_boundary, 1, 2, thresh),
        Symbol(w_port_b, PORT_B_SEARCH, PORT_B_CANCEL, port_b_thresh),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final"), (0, 1, "table_final"), (0, 4, "table_final")]
    simulate(run)
    softs = symbols[0].info["soft"]
    # Soft symbol indices of the users whose decisions the bench delays: the second user of the
    # second cancellation pass, the first user found by a cancellation pass, and the second user
    # of the turnaround of the second symbol.
    run.params[0] = 3
    run.params[1] = [soft.offset for soft in softs].index(new_user)
    run.params[2] = len(softs) + 1
    expect(softs[3].rebuilt_pass == search + 1, "cases second slot user")
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    found = {soft.offset: soft for soft in info["soft"]}
    expected = [at(0, 3), at(0, 10), at(0, 13), at(1, 8), new_user, late_user]
    expect(sorted(found) == sorted(expected), "cases users %r" % sorted(found))
    expect(found[new_user].pass_index == search + 1 and found[new_user].rebuilt_pass == search + 3,
           "cases eligibility")
    expect(found[late_user].rebuilt_pass is None, "cases late user")
    expect(last_user not in offsets_of(symbol_rows[1][2]), "cases last pass discarded")
    second_softs = symbol_rows[1][2]["soft"]
    expect(len(second_softs) >= 7 and second_softs[1].rebuilt_pass == search,
           "cases late decision at the turnaround")
    strong_info = symbol_rows[2][2]
    shifted = [move for move in strong_info["shifts"] if move[1] >= 6 and move[2] >= 1 << 17]
    expect(any(move[0] == 5 for move in shifted), "cases strong entries shifted")
    order = offsets_of(strong_info)
    expect(len(order) == strong_count + len(later) and sorted(order[strong_count:]) == sorted(later),
           "cases strong order %r" % order)
    boundary_info = symbol_rows[3][2]
    expect([row[2] for row in boundary_info["rebuilt"]] == [boundary[0].offset, boundary[1].offset],
           "cases boundary rebuilds %r" % boundary_info["rebuilt"])
    expect([soft.pass_index for soft in boundary_info["soft"]] == ["turnaround", "turnaround", 2],
           "cases boundary soft symbols %r" % pushes_of(boundary_info))
    port_b_info = symbol_rows[4][2]
    expect(port_b_layout(port_b_info, port_b),
           "cases port B rebuild %r" % (port_b_rebuild(port_b_info, port_b),))
    receiver, _ = port_b_run(*run.windows[w_port_b], port_b_thresh)
    stored = [fields for fields in receiver.history[10] if fields[0] == port_b.offset][-1]
    expect(low_bit_matters(stored[3]), "cases port B amplitude %d" % stored[3])
    last = port_b_info["soft"][-1]
    expect(last.offset == witness.offset and last.pass_index == PORT_B_SEARCH + PORT_B_CANCEL - 1
           and port_b_info["table_final"][last.entry][0], "cases port B witness %r" % offsets_of(port_b_info))
    decision = [soft.decision for soft in port_b_info["soft"] if soft.offset == port_b.offset][0]
    change = low_bit_residual(port_b, stored[2:], decision, witness)
    expect(change != 0, "cases port B witness unchanged by the low bit")
    return run


def deadlock():
    run = Run("deadlock")
    thresh = 40000
    search = 6
    # Twenty-six users in the search passes at every lane count, two more than the table holds.
    offsets = [1 + 3 * index for index in range(26)]
    expect(offsets[-1] < MIN_LANES * search, "deadlock users in the search passes")
    users = search_users(offsets, [1 if index % 4 else -1 for index in range(26)])
    window = run.window(users, seed=91)
    # The second full table runs the decision FIFO past the end of its storage.
    again = run.window(users, seed=93)
    noise = noise_window(run, 92)
    symbols = [Symbol(window, search, 3, thresh), Symbol(again, search, 3, thresh),
               Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final"), (0, 1, "table_final")]
    symbol_rows, _ = write(run)
    for row in symbol_rows[:2]:
        pushes = pushes_of(row[2])
        expect(pushes.get("turnaround") == model.TABLE_SIZE, "deadlock soft symbols %r" % pushes)
    return run


RACE_GAPS = 6


def turnaround():
    run = Run("turnaround")
    thresh = 40000
    # One seeded user, then two, each with one cancellation pass, so that the next load pass
    # shows when the first cancellation pass started.
    single = run.window(search_users([at(0, 6)]), seed=101)
    pair = run.window(search_users([at(0, 3), at(0, 10)], [1, -1]), seed=102)
    # Two users and two cancellation passes for each gap between a stale decision and the
    # second user's decision, so that a user left out of the first pass is rebuilt in the second.
    race = run.window(search_users([at(0, 4), at(0, 11)], [-1, 1]), seed=103)
    symbols = [Symbol(single, 1, 1, thresh), Symbol(pair, 1, 1, thresh)]
    symbols += [Symbol(race, 1, 2, thresh) for _ in range(RACE_GAPS)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 2 + gap, "table_final") for gap in range(RACE_GAPS)]
    symbol_rows, _ = write(run)
    for index, row in enumerate(symbol_rows):
        info = row[2]
        users = 1 if index == 0 else 2
        expect(len(info["soft"]) == users and pushes_of(info) == {"turnaround": users},
               "turnaround soft symbols %r" % pushes_of(info))
        expect(len(info["rebuilt"]) == users and all(rebuild[0] == 1 for rebuild in info["rebuilt"]),
               "turnaround rebuilds %r" % info["rebuilt"])
        expect(info["drops"] == 0, "turnaround drops")
    return run


# Revision B: one symbol per case. Each case gives the threshold that the symbol's load pass
# takes, its cancellation passes (1, or 0 to leave all eight decisions in flight into the next
# load pass), the decisions waiting in the FIFO when its cancellation pass starts, and the
# bursts in which the decoder returns the rest: decisions in a burst, then idle cycles.
THRESHOLD_CASES = [
    (0, 1, 1, 5, 0), (0, 1, 0, 1, 0),
    (1, 1, 0, 1, 40), (1, 1, 2, 1, 0),
    (2, 1, 0, 1, 30), (2, 1, 1, 2, 50), (2, 1, 3, 2, 0),
    (3, 1, 0, 2, 35), (3, 1, 3, 3, 25), (3, 1, 4, 1, 0),
    (0, 0, 0, 3, 30), (0, 1, 3, 3, 0),
    (2, 0, 0, 2, 40), (1, 1, 3, 3, 0),
    (1, 0, 0, 1, 9), (3, 1, 4, 2, 0),
    (2, 0, 0, 4, 20), (0, 1, 1, 3, 0),
]


def stall_threshold():
    run = Run("stall_threshold")
    thresh = 40000
    # Eight users in two search passes. A cancellation pass rebuilds the first two and finds
    # nobody, so that six decisions are still owed when it starts and it takes none of them.
    offsets = [at(0, 1), at(0, 4), at(0, 7), at(0, 10), at(1, 2), at(1, 5), at(1, 8), at(1, 11)]
    window = run.window(search_users(offsets, [1, -1, 1, 1, -1, 1, -1, 1]), seed=111)
    noise = noise_window(run, 112)
    symbols = [Symbol(window, 2, case[1], thresh) for case in THRESHOLD_CASES]
    symbols.append(Symbol(noise, 1, 0, THRESH_NONE))
    run.phases = [Phase(symbols)]
    for index, (threshold, cancel, waiting, burst, gap) in enumerate(THRESHOLD_CASES):
        expect(cancel == 1 or THRESHOLD_CASES[index + 1][1] == 1, "stall_threshold load pass case")
        run.params[2 * index] = threshold | (cancel << 4) | (waiting << 8)
        run.params[2 * index + 1] = burst | (gap << 8)
    run.params[63] = len(THRESHOLD_CASES)
    symbol_rows, _ = write(run)
    for row, case in zip(symbol_rows, THRESHOLD_CASES):
        info = row[2]
        expect(pushes_of(info) == {"turnaround": 8}, "stall_threshold soft symbols %r" % pushes_of(info))
        expect(len(info["rebuilt"]) == 2 * case[1], "stall_threshold rebuilds %r" % info["rebuilt"])
        expect(info["drops"] == 8 - 2 * case[1], "stall_threshold drops %d" % info["drops"])
    return run


SCENARIOS = [workload, stall_load, stall_cancel, budget, reset_flight, apb_reset, registers,
             cases, deadlock, turnaround, stall_threshold]


def summary(run):
    for phase_index, phase in enumerate(run.phases):
        for symbol_index, symbol in enumerate(phase.symbols):
            info = symbol.info
            print("  phase %d symbol %d tag %d: soft %d rebuilt %d drops %d pushes %s" % (
                phase_index, symbol_index, info["tag"], len(info["soft"]), len(info["rebuilt"]),
                info["drops"], pushes_of(info)))
            print("    offsets %s" % [(soft.offset, soft.pass_index, soft.rebuilt_pass)
                                      for soft in info["soft"]])


def set_lanes(lanes):
    global LANES, S
    LANES = lanes
    S = model.search_passes_max(lanes)


def main():
    if "--out" in sys.argv:
        OUTPUT[0] = sys.argv[sys.argv.index("--out") + 1]
    if "--lanes" in sys.argv:
        set_lanes(int(sys.argv[sys.argv.index("--lanes") + 1]))
    os.makedirs(OUTPUT[0], exist_ok=True)
    verbose = "--summary" in sys.argv
    for scenario in SCENARIOS:
        run = scenario()
        print("wrote %s" % os.path.join(OUTPUT[0], run.name + ".hex"))
        if verbose:
            summary(run)


if __name__ == "__main__":
    main()
