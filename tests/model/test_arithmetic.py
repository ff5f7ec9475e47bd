# ==========================================================================
# test_arithmetic.py
# Reference model against cases worked by hand
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
import alunite_rc_model as model  # noqa: E402

ALL_PLUS_THREE = 0xAAAAAAAA


# --------------------------------------------------------------------------
# Symbols
# --------------------------------------------------------------------------
def test_gray_levels():
    assert [model.level(code) for code in (0b00, 0b01, 0b11, 0b10)] == [-3, -1, 1, 3]


def test_symbol_bits():
    word = 0b10 << (8 * 2 + 2 * 3)
    assert model.tributary_code(word, 2, 3) == 0b10
    assert model.tributary_code(word, 2, 2) == 0b00
    assert model.tributary_code(word, 3, 3) == 0b00


# --------------------------------------------------------------------------
# Cancel and accumulate
# --------------------------------------------------------------------------
def test_error_sample():
    assert model.error_sample(10, 0) == 40
    assert model.error_sample(-64, 0) == -256
    assert model.error_sample(63, -200) == 255
    assert model.error_sample(0, 8) == 0
    assert model.error_sample(0, 9) == -1
    assert model.error_sample(0, 24) == -1
    assert model.error_sample(0, 25) == -2
    for x in range(-64, 64):
        assert model.error_sample(x, 0) == 4 * x


def test_accumulator_saturation():
    top = (1 << 27) - 1
    bottom = -(1 << 27)
    assert model.add28(-1, 1) == 0
    assert model.add28(1, -2) == -1
    assert model.add28(top, 1) == top
    assert model.add28(top - 5, 3) == top - 2
    assert model.add28(bottom, -1) == bottom
    assert model.add28(bottom + 1, -393216) == bottom
    for a in (top, top - 1, bottom, bottom + 1, -1, 0, 1, 12345678):
        for b in (-393216, -1, 1, 393216):
            assert model.add28(a, b) == model.sat28(a + b)


def test_coefficient():
    assert model.coefficient(65535) == 0
    assert model.coefficient(65536) == 1
    assert model.coefficient(-1) == -1
    assert model.coefficient(-65536) == -1
    assert model.coefficient(-65537) == -2


# --------------------------------------------------------------------------
# Alignment
# --------------------------------------------------------------------------
def test_alignment_at_wrap():
    positions = dict(enumerate([118, 122, 125, 127, 2, 6, 10, 20]))
    target, delays, errors = model.alignment(positions)
    assert target == 36
    assert [delays[k] for k in range(8)] == [46, 42, 39, 37, 34, 30, 26, 16]
    assert not any(errors.values())


def test_alignment_error():
    positions = dict(enumerate([0] * 7 + [60]))
    target, delays, errors = model.alignment(positions)
    assert target == 76
    assert [errors[k] for k in range(8)] == [True] * 7 + [False]
    assert model.rejoin_delay(36, 20) == (16, False)
    assert model.rejoin_delay(36, 90) == (74, True)


# --------------------------------------------------------------------------
# History, gaps and windows
# --------------------------------------------------------------------------
def history_with_gaps(runs, end=2000):
    words = {}
    for edge in range(model.FIRST_TX_EDGE, end):
        words[edge] = (1, ALL_PLUS_THREE)
    for first, last in runs:
        for edge in range(first, last + 1):
            words[edge] = (0, ALL_PLUS_THREE)
    return words


def test_gap_record():
    four_and_reuse = [(300, 300), (400, 401), (500, 500), (600, 600), (1360, 1360)]
    assert model.TransmitHistory(history_with_gaps(four_and_reuse)).restarts == []
    fifth = four_and_reuse + [(1400, 1401)]
    assert model.TransmitHistory(history_with_gaps(fifth)).restarts == [1400]


def test_single_idle_edge():
    canceler = model.Canceler(history_with_gaps([(100, 100)]))
    valid = [t for t in range(125, 140) if canceler.window_state(0, t)[1]]
    assert valid == [125, 126, 127, 128, 129, 130, 131, 134, 135, 136, 137, 138, 139]


def test_history_start_and_range():
    canceler = model.Canceler(history_with_gaps([]))
    assert not canceler.window_state(0, 35)[1]
    assert canceler.window_state(0, 36)[1]
    canceler.registers.write(0, model.REG_WIN_DELAY, 4000)
    canceler.registers.write(2, model.REG_WIN_DELAY + 4, 3999)
    assert not canceler.window_state(0, 1200)[1]
    assert canceler.window_state(1, 1200)[1]


def test_window_delay_outage():
    canceler = model.Canceler(history_with_gaps([]))
    canceler.registers.write(100, model.REG_WIN_DELAY, 7)
    assert canceler.window_state(0, 115)[0] == 0
    assert canceler.window_state(0, 116)[0] is None
    assert canceler.window_state(0, 147)[0] is None
    assert canceler.window_state(0, 148)[0] == 7


# --------------------------------------------------------------------------
# LMS loop
# --------------------------------------------------------------------------
def constant_run(writes, words, sample=10):
    canceler = model.Canceler(history_with_gaps([]))
    for edge, address, data in writes:
        canceler.write(edge, address, data)
    errors = {}
    for t in range(20, words):
        outputs, _, _ = canceler.word(t, [[sample] * 4] * 8, [1] * 8)
        errors[t] = outputs[0][0]
    return canceler, errors


def test_lms_loop_is_ten_words():
    _, errors = constant_run([(0, model.REG_MU, 15), (0, model.REG_CTRL, 1)], 50)
    assert errors[36] == 40
    assert errors[45] == 40
    assert errors[46] == 4
    assert errors[47] == -32


def test_tap_clear():
    canceler, errors = constant_run([(0, model.REG_MU, 15), (0, model.REG_CTRL, 1),
                                     (44, model.REG_CTRL, 3)], 80)
    assert errors[59] != 40
    assert all(errors[t] == 40 for t in range(60, 70))
    assert errors[70] == 4


def test_lms_enable_timing():
    _, errors = constant_run([(0, model.REG_MU, 15), (40, model.REG_CTRL, 1)], 70)
    assert all(errors[t] == 40 for t in range(36, 66))
    assert errors[66] == 4


# --------------------------------------------------------------------------
# Probe
# --------------------------------------------------------------------------
def test_sweep_timing():
    sweep = model.Sweep(100, 8, 0, 2, 0)
    assert sweep.dwell == 16
    assert sweep.steps == 8
    assert sweep.step_of(147) is None
    assert sweep.step_of(148) == (0, 148)
    assert sweep.step_of(163) == (0, 148)
    assert sweep.step_of(164) is None
    assert sweep.step_of(196) == (1, 196)
    assert sweep.last_accumulated(7) == 100 + 16 + 8 * 48 - 1
    assert model.Sweep(0, 4088, 1, 15, 0).delay(9) == 1
    assert model.Sweep(0, 0, 0, 15, 0).dwell == 4096


def test_profile_entry():
    canceler = model.Canceler(history_with_gaps([]))
    canceler.write(100, model.REG_PROBE_CTRL, (0 << 16) | (4 << 8) | 1)
    sweep = canceler.sweeps[0]
    for t in range(100, sweep.busy_until() + 1):
        canceler.word(t, [[63] * 4] * 8, [1] * 8)
    # Each accumulated word adds 63 x 3 for each tributary and lane.
    assert canceler.profile[0] == min(65535, 16 * 63 * 3 * 4 * 8)
    assert canceler.profile_written[0] == sweep.busy_until()
