"""Writes the testbench vector files in tests/cases from the reference model.

Run as: python3 model/gen_cases.py [--summary] [--out FOLDER]
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulrx_model as model  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
OUTPUT = [CASES]

# The lane count is the top level's default parameter, so the vectors follow the RTL.
with open(os.path.join(ROOT, "rtl", "ulrx.sv")) as rtl_file:
    LANES = int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", rtl_file.read()).group(1))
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
    first = search_users([3, 10, 17, 28, 35, 44, 51, 60], [1, -1, 1, 1, -1, 1, 1, -1])
    first += weak_users([66, 99, 112], 14, 3) + weak_users([81, 131], -14, 4, -1)
    # Fifteen users at the turnaround, so that eight can wait in the soft-symbol FIFO, strong
    # users above 2**17 in magnitude that shift, and users stronger in Q than in I.
    second = search_users([1 + 4 * index for index in range(15)],
                          [1, -1, 1, 1, -1, 1, 1, -1, 1, 1, -1, 1, -1, 1, 1])
    second[2] = User(9, 44, 10)
    second[7] = User(29, 52, -12, -1)
    second[10] = User(41, 7, 14)
    second[14] = User(57, -5, -17, -1)
    second += weak_users([71], 16, -2) + weak_users([90], 14, -2) + weak_users([107, 138], -15, 1, -1)
    second += [User(120, 3, -15)]
    w1 = run.window(first, seed=11)
    w2 = run.window(second, seed=12)
    noise = noise_window(run, 13)
    symbols = [
        Symbol(w1, 4, 6, thresh, flips=[35]),
        Symbol(w2, 4, 6, thresh),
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
    w2_info = symbol_rows[1][2]
    pushes = [soft.pass_index for soft in w2_info["soft"]]
    expect(pushes.count("turnaround") == 15 and 5 in pushes, "workload second symbol %r" % offsets_of(w2_info))
    return run


def stall_load():
    run = Run("stall_load")
    thresh = 40000
    owed = search_users([1, 4, 7, 10, 13, 16, 19, 22, 25, 28, 31], [1, -1] * 5 + [1])
    owed += weak_users([34, 40, 46], 14, 2)
    stalled = search_users([2, 6, 11, 15, 20, 26, 33, 38], [1, 1, -1, 1, -1, 1, 1, -1])
    stalled += weak_users([52, 58, 71], 14, -3)
    after = search_users([5, 9, 14, 24], [-1, 1, 1, 1]) + weak_users([37, 43], 15, 1)
    w_owed = run.window(owed, seed=21)
    w_stalled = run.window(stalled, seed=22)
    w_after = run.window(after, seed=23)
    noise = noise_window(run, 24)
    symbols = [
        Symbol(w_owed, 3, 0, thresh),
        Symbol(w_stalled, 3, 3, thresh),
        Symbol(w_after, 3, 2, thresh),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 2, "table_final")]
    symbol_rows, _ = write(run)
    expect(symbol_rows[0][2]["drops"] >= 12, "stall_load owed decisions")
    return run


def stall_cancel():
    run = Run("stall_cancel")
    thresh = 40000
    users = search_users([1 + 3 * index for index in range(10)],
                         [1 if index % 3 else -1 for index in range(10)])
    users += weak_users([33 + 2 * index for index in range(6)], 13, 4)
    users += weak_users([49 + 3 * index for index in range(5)], -13, 4)
    users += weak_users([66 + 4 * index for index in range(3)], 14, 2)
    users += weak_users([98 + 4 * index for index in range(3)], 13, -5)
    window = run.window(users, seed=31)
    noise = noise_window(run, 32)
    symbols = [Symbol(window, 2, 6, thresh), Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final")]
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    pushes = {}
    for soft in info["soft"]:
        pushes[soft.pass_index] = pushes.get(soft.pass_index, 0) + 1
    expect(pushes.get("turnaround") == 10, "stall_cancel turnaround pushes %r" % pushes)
    expect(pushes.get(3, 0) >= 6 and pushes.get(4, 0) >= 7, "stall_cancel pending hits %r" % pushes)
    return run


def budget():
    run = Run("budget")
    thresh = 40000
    users = [User(500, 24, 8), User(2, 21, -6, -1), User(8, 18, 7), User(12, -17, 5),
             User(511, 15, 3), User(301, -16, -4, -1), User(15, 14, 4)]
    window = run.window(users, seed=41)
    noise = noise_window(run, 42)
    symbols = [Symbol(window, 32, 40, thresh), Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final")]
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    expect(offsets_of(info)[:2] == [500, 2], "budget order %r" % offsets_of(info))
    expect(sorted(offsets_of(info)) == [2, 8, 12, 15, 301, 500, 511], "budget users %r" % offsets_of(info))
    expect(info["rebuilt"][0][0] == 32 and info["rebuilt"][1][0] == 32, "budget first rebuilds")
    expect(info["rule1"] >= 2, "budget rule 1")
    expect(info["rule2"] >= 1, "budget rule 2")
    expect(info["sign_conflicts"] == 0, "budget sign of a replaced amplitude")
    return run


def reset_flight():
    run = Run("reset_flight")
    thresh = 40000
    held = search_users([1 + 3 * index for index in range(12)],
                        [1, -1, 1, 1, -1, 1, -1, 1, 1, -1, 1, 1])
    held += weak_users([37, 40, 43], 14, 3)
    quick = search_users([4, 9], [1, -1]) + weak_users([20, 27], 14, 2)
    w_held = run.window(held, seed=51)
    w_quick = run.window(quick, seed=52)
    w_held2 = run.window(held, seed=53)
    noise = noise_window(run, 54)

    def turnaround_only(symbol_index, soft):
        return soft.pass_index == "turnaround"

    def after_reset_one(symbol_index, soft):
        return symbol_index == 0 or soft.pass_index == "turnaround"

    run.phases = [
        Phase([Symbol(w_held, 3, 4, thresh)], keep=turnaround_only),
        Phase([Symbol(w_quick, 2, 2, thresh), Symbol(w_held2, 3, 4, thresh)], keep=after_reset_one),
        Phase([Symbol(w_quick, 2, 2, thresh), Symbol(noise, 1, 0, THRESH_NONE)]),
    ]
    symbol_rows, soft_records = write(run)
    expect(symbol_rows[0][4] == 15, "reset_flight held soft symbols %d" % symbol_rows[0][4])
    expect(symbol_rows[2][4] >= 14, "reset_flight second held %d" % symbol_rows[2][4])
    return run


def apb_reset():
    run = Run("apb_reset")
    users = search_users([3, 9, 14]) + weak_users([22, 37], 14, 2)
    window = run.window(users, seed=61)
    run.phases = [Phase([Symbol(window, 2, 6, 40000)], keep=lambda index, soft: False)]
    write(run)
    return run


def registers():
    run = Run("registers")
    thresh = 40000
    first = search_users([2, 9]) + weak_users([20, 37], 14, 2)
    second = search_users([5, 12, 19, 24]) + weak_users([40, 55], 14, -2)
    spread = search_users([3, 14, 27, 35, 46, 58, 67, 79, 88, 97, 106, 118],
                          [1, -1, 1, 1, -1, 1, 1, -1, 1, 1, -1, 1])
    spread += [User(51, 6, 13), User(124, -7, 45)]
    late = search_users([6, 11, 16])
    w1 = run.window(first, seed=71)
    w2 = run.window(second, seed=72)
    w3 = run.window(spread, seed=73)
    owed = search_users([4, 11])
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
    write(run)
    return run


def cases():
    run = Run("cases")
    thresh = 40000
    first = search_users([3, 10, 13, 24], [1, -1, 1, -1])
    first += weak_users([40], 14, 3)
    first += weak_users([86], 15, -2)
    first += weak_users([100], 15, 2)
    second = search_users([6, 17, 29]) + weak_users([37], 14, 2)
    w1 = run.window(first, seed=81)
    w2 = run.window(second, seed=82)
    noise = noise_window(run, 83)
    symbols = [
        Symbol(w1, 2, 5, thresh, flips=[24]),
        Symbol(w2, 2, 1, thresh),
        Symbol(noise, 1, 0, THRESH_NONE),
    ]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final"), (0, 1, "table_final")]
    simulate(run)
    softs = symbols[0].info["soft"]
    # Soft symbol indices of the users whose decisions the bench delays.
    run.params[0] = 3
    run.params[1] = [soft.offset for soft in softs].index(40)
    expect(softs[3].rebuilt_pass == 3, "cases second slot user")
    symbol_rows, _ = write(run)
    info = symbol_rows[0][2]
    found = {soft.offset: soft for soft in info["soft"]}
    expect(sorted(found) == [3, 10, 13, 24, 40, 86], "cases users %r" % sorted(found))
    expect(found[40].pass_index == 3 and found[40].rebuilt_pass == 5, "cases eligibility")
    expect(found[86].rebuilt_pass is None, "cases late user")
    expect(100 not in offsets_of(symbol_rows[1][2]), "cases last pass discarded")
    return run


def deadlock():
    run = Run("deadlock")
    thresh = 40000
    offsets = [1 + 3 * index for index in range(26)]
    users = search_users(offsets, [1 if index % 4 else -1 for index in range(26)])
    window = run.window(users, seed=91)
    noise = noise_window(run, 92)
    symbols = [Symbol(window, 5, 3, thresh), Symbol(noise, 1, 0, THRESH_NONE)]
    run.phases = [Phase(symbols)]
    run.tables = [(0, 0, "table_final")]
    symbol_rows, _ = write(run)
    expect(symbol_rows[0][2]["soft"].__len__() >= 24, "deadlock soft symbols")
    return run


SCENARIOS = [workload, stall_load, stall_cancel, budget, reset_flight, apb_reset, registers,
             cases, deadlock]


def summary(run):
    for phase_index, phase in enumerate(run.phases):
        for symbol_index, symbol in enumerate(phase.symbols):
            info = symbol.info
            pushes = {}
            for soft in info["soft"]:
                pushes[soft.pass_index] = pushes.get(soft.pass_index, 0) + 1
            print("  phase %d symbol %d tag %d: soft %d rebuilt %d drops %d pushes %s" % (
                phase_index, symbol_index, info["tag"], len(info["soft"]), len(info["rebuilt"]),
                info["drops"], pushes))
            print("    offsets %s" % [(soft.offset, soft.pass_index, soft.rebuilt_pass)
                                      for soft in info["soft"]])


def main():
    if "--out" in sys.argv:
        OUTPUT[0] = sys.argv[sys.argv.index("--out") + 1]
    os.makedirs(OUTPUT[0], exist_ok=True)
    verbose = "--summary" in sys.argv
    for scenario in SCENARIOS:
        run = scenario()
        print("wrote %s" % os.path.join(OUTPUT[0], run.name + ".hex"))
        if verbose:
            summary(run)


if __name__ == "__main__":
    main()
