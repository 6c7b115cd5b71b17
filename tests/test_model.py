import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ulrx_model as model  # noqa: E402


# CODE

def test_registers_have_period_2048():
    a = 0x7FF
    b = 0x7FF
    seen_a = set()
    seen_b = set()
    for _ in range(model.CHIPS):
        seen_a.add(a)
        seen_b.add(b)
        a = model.step_a(a)
        b = model.step_b(b)
    assert (a, b) == (0x7FF, 0x7FF)
    assert len(seen_a) == 2048
    assert len(seen_b) == 2048


def test_chip_2047_state():
    states = model.code_states()
    assert states[0] == (0x7FF, 0x7FF)
    assert states[2047] == (0x7FE, 0x7FE)


def test_code_counts():
    bits = model.CODE_BITS
    assert bits.sum() == 992
    edges = int(np.count_nonzero(bits != np.roll(bits, -1)))
    assert edges == 994


def test_backward_step_inverts_forward_step():
    for a, b in model.code_states():
        assert model.back_a(model.step_a(a)) == a
        assert model.back_b(model.step_b(b)) == b


def test_state_holds_next_two_chips():
    states = model.code_states()
    bits = model.CODE_BITS
    for chip, (a, b) in enumerate(states):
        assert ((a ^ b) >> 1) & 1 == bits[(chip + 1) % 2048]
        assert ((a ^ b) >> 2) & 1 == bits[(chip + 2) % 2048]


def test_seeder_sweep_gives_lane_start_state():
    states = model.code_states()
    a, b = 0x7FE, 0x7FE
    for t in range(256):
        assert (a, b) == states[2047 - t]
        a = model.back_a(a)
        b = model.back_b(b)


def test_lane_chip_phase_matches_offset():
    # Generator holds chip (w - p - 1) at word w; samples use bits 0 and 1.
    for offset in (0, 1, 2, 7, 300, 511):
        phase = offset >> 1
        index = model.chip_index(offset)
        for w in (0, 1, 255, 1024, 2047):
            held = (w - phase - 1) % 2048
            if offset % 2 == 0:
                assert index[2 * w] == (held + 1) % 2048
                assert index[2 * w + 1] == (held + 1) % 2048
            else:
                assert index[2 * w] == held
                assert index[2 * w + 1] == (held + 1) % 2048


# GAIN AND SCALING

def test_gain_and_scale():
    assert model.SAMPLES - 994 == model.GAIN
    assert model.SCALE == round(2 ** 20 / model.GAIN)


def test_single_user_correlation():
    for offset, amp_i, amp_q in ((0, 40, -20), (11, 31, 7), (511, -17, 50), (256, 1, -1)):
        x_i, x_q = model.synth_window([model.User(offset, amp_i, amp_q)])
        acc_i, acc_q = model.correlate(x_i, x_q, offset)
        # Half-level samples round, so allow half a unit on each chip edge sample.
        assert abs(acc_i - model.GAIN * amp_i) <= 994
        assert abs(acc_q - model.GAIN * amp_q) <= 994
        if amp_i % 2 == 0 and amp_q % 2 == 0:
            assert (acc_i, acc_q) == (model.GAIN * amp_i, model.GAIN * amp_q)


def test_scale_is_arithmetic_shift():
    assert model.regen_scale(model.GAIN * 40) == 39
    assert model.regen_scale(-model.GAIN * 40) == -40
    assert model.regen_scale(0) == 0
    assert model.regen_scale(-1) == -1


def test_magnitude():
    assert model.magnitude(100, -40) == 120
    assert model.magnitude(-7, 7) == 10


# REBUILD AND SIGN RULE

def rebuild_user(user, decision):
    x_i, x_q = model.synth_window([user])
    acc_i, acc_q = model.correlate(x_i, x_q, user.offset)
    a_i, a_q = model.regen_amplitude(acc_i, acc_q, decision)
    rebuilt = model.rebuild(user.offset, a_i, a_q)
    return model.cancel(x_i, x_q, [rebuilt]), (x_i, x_q)


def test_rebuild_single_user_leaves_residual_near_zero():
    for user in (model.User(6, 40, 20), model.User(13, -30, 50), model.User(400, 22, -22, -1)):
        x_i, x_q = model.synth_window([user])
        acc_i, _ = model.correlate(x_i, x_q, user.offset)
        (res_i, res_q), _ = rebuild_user(user, model.sign_decision(acc_i))
        assert np.abs(res_i).max() <= 2
        assert np.abs(res_q).max() <= 2
        res_acc_i, res_acc_q = model.correlate(res_i, res_q, user.offset)
        assert model.magnitude(res_acc_i, res_acc_q) < 0.05 * model.GAIN * 50


def test_symbol_minus_one_is_removed_not_doubled():
    user = model.User(20, 30, 10, symbol=-1)
    x_i, x_q = model.synth_window([user])
    acc_i, acc_q = model.correlate(x_i, x_q, user.offset)
    assert acc_i < 0
    # The decoder agrees with the sent sign, so the amplitude is used as it stands.
    (res_i, res_q), _ = rebuild_user(user, 1)
    assert np.abs(res_i).max() <= 2
    # A decision against the sent sign negates, which doubles the user.
    (res_i, res_q), _ = rebuild_user(user, 0)
    doubled_i, _ = model.correlate(res_i, res_q, user.offset)
    assert abs(doubled_i - 2 * acc_i) < 0.05 * abs(acc_i)


def test_sign_rule_negation():
    assert model.regen_amplitude(model.GAIN * 10, model.GAIN * 4, 0) == (9, 3)
    assert model.regen_amplitude(model.GAIN * 10, model.GAIN * 4, 1) == (-9, -3)
    assert model.regen_amplitude(-model.GAIN * 10, model.GAIN * 4, 1) == (-10, 3)
    assert model.regen_amplitude(-model.GAIN * 10, model.GAIN * 4, 0) == (10, -3)
    # Zero counts as positive.
    assert model.regen_amplitude(0, model.GAIN * 4, 0) == (0, 3)
    assert model.regen_amplitude(0, model.GAIN * 4, 1) == (0, -3)


def test_half_level_uses_shift_of_negated_amplitude():
    shaped = model.shape_wave(3)
    a_i, a_q = -5, 5
    r_i, r_q = model.rebuild(3, a_i, a_q)
    half = np.abs(shaped) == 1
    assert set(r_i[half & (shaped > 0)]) == {-3}
    assert set(r_i[half & (shaped < 0)]) == {3}
    assert set(r_q[half & (shaped > 0)]) == {2}


def test_canceller_saturates():
    x = np.array([127, -128, 100, -100])
    r = np.array([-10, 10, -40, 40])
    out, _ = model.cancel(x, x, [(r, r)])
    assert list(out) == [127, -128, 127, -128]


# TABLE

def test_search_neighbour_rule_keeps_peak():
    table = model.Table()
    assert table.search_hit(9, 2108, 2108, 0)
    assert table.search_hit(10, 3102, 3102, 0)
    assert not table.search_hit(11, 2108, 2108, 0)
    entries = table.sorted_list()
    assert [entry.offset for entry in entries] == [10]


def test_search_neighbour_equal_magnitude_dropped():
    table = model.Table()
    assert table.search_hit(9, 500, 500, 0)
    assert not table.search_hit(10, 500, 500, 0)


def test_table_order_and_overflow():
    table = model.Table()
    mags = [100 + 10 * k for k in range(24)]
    for k, mag in enumerate(mags):
        assert table.search_hit(3 * k, mag, mag, 0)
    entries = table.sorted_list()
    assert [entry.mag for entry in entries] == sorted(mags, reverse=True)
    # Equal magnitude goes after the existing one.
    assert table.search_hit(200, 250, 1, 0)
    entries = table.sorted_list()
    positions = [entry.offset for entry in entries if entry.mag == 250]
    assert positions == [3 * 15, 200]
    assert len(entries) == 24
    assert entries[-1].mag == 110
    # No stronger than all 24 entries: dropped.
    assert not table.search_hit(300, 110, 1, 0)
    assert table.search_hit(303, 111, 1, 0)
    assert table.sorted_list()[-1].offset == 303


def test_search_insertion_records_shifts():
    table = model.Table()
    assert table.search_hit(3, 100, 100, 0)
    assert table.search_hit(9, 90, 90, 0)
    assert table.search_hit(20, 300, 300, 0)
    assert table.shifts == [(0, 1, 100), (1, 2, 90)]
    # A stronger neighbour replaces its entry, so only the entries above it move.
    assert table.search_hit(10, 200, 200, 0)
    assert table.shifts[2:] == [(1, 2, 100)]
    assert [entry.offset for entry in table.sorted_list()] == [20, 10, 3]


def single_symbol(users, config, sigma=0.0, seed=3, lanes=16):
    x_i, x_q = model.synth_window(users, sigma, seed)
    receiver = model.Receiver(lanes=lanes)
    return receiver, receiver.run_symbol(x_i, x_q, config)


def test_half_chip_neighbours_give_one_entry_per_user():
    users = [model.User(10, 20, 8), model.User(23, 16, -8)]
    _, info = single_symbol(users, model.SymbolConfig(2, 0, 40000))
    offsets = [soft.offset for soft in info["soft"]]
    assert offsets == [10, 23]


@pytest.mark.parametrize("lanes", [14, 16, 24])
def test_lane_offsets_cover_the_search_once(lanes):
    s = model.search_passes_max(lanes)
    seen = []
    for g in range(s):
        seen.extend(model.lane_offsets(g, lanes))
    assert seen == list(range(model.OFFSETS))
    assert model.lane_offsets(s, lanes) == model.lane_offsets(0, lanes)


@pytest.mark.parametrize("lanes", [14, 16, 24])
def test_cancellation_user_rebuilt_three_passes_later(lanes):
    # The search covers lane pass 0, so the user in lane pass 2 is found by the pass of g = 2.
    late = 2 * lanes + 8
    users = [model.User(4, 20, 0), model.User(late, 20, 0)]
    _, info = single_symbol(users, model.SymbolConfig(1, 6, 45000), lanes=lanes)
    found = [soft for soft in info["soft"] if soft.offset == late]
    assert len(found) == 1
    assert found[0].pass_index == 3
    assert found[0].rebuilt_pass == 5


@pytest.mark.parametrize("lanes", [14, 16, 24])
def test_rebuilt_user_measured_in_same_pass_is_ignored(lanes):
    # Cancellation passes restart the sweep at offset 0 when the search was full.
    s = model.search_passes_max(lanes)
    users = [model.User(511, 30, 0), model.User(2, 25, 0), model.User(8, 22, 0)]
    _, info = single_symbol(users, model.SymbolConfig(s, 3, 45000), lanes=lanes)
    assert [soft.offset for soft in info["soft"]] == [511, 2, 8]
    assert [entry[2] for entry in info["rebuilt"]] == [511, 2, 8]
    assert [entry[0] for entry in info["rebuilt"]] == [s, s, s + 1]
    assert info["rule1"] >= 1


def test_tag_counts_load_passes():
    receiver = model.Receiver()
    x_i, x_q = model.synth_window([model.User(4, 20, 0)])
    tags = [receiver.run_symbol(x_i, x_q, model.SymbolConfig(1, 0, 45000))["tag"] for _ in range(17)]
    assert tags[:3] == [1, 2, 3]
    assert tags[15] == 0
    assert tags[16] == 1


# COMMITTED VECTORS

@pytest.mark.parametrize("lanes", range(14, 25))
def test_scenarios_hold_at_every_lane_count(lanes, tmp_path):
    import subprocess
    script = os.path.join(os.path.dirname(__file__), "..", "model", "gen_cases.py")
    result = subprocess.run([sys.executable, script, "--lanes", str(lanes), "--out", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_committed_vectors_are_current(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    script = os.path.join(root, "model", "gen_cases.py")
    subprocess.run([sys.executable, script, "--out", str(tmp_path)], check=True, capture_output=True)
    for name in sorted(os.listdir(tmp_path)):
        with open(os.path.join(tmp_path, name)) as fresh, \
                open(os.path.join(root, "tests", "cases", name)) as committed:
            assert fresh.read() == committed.read(), name
