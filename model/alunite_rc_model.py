#!/usr/bin/env python3
# ==========================================================================
# alunite_rc_model.py
# Bit-exact reference model of the Alunite-RC datapath
# ==========================================================================

import argparse
import hashlib
import os
import random
import sys

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
REVISION         = 0x01
WINDOWS          = 4
LANES            = 8
SAMPLES          = 4
TRIBUTARIES      = 4
TAPS_PER_WINDOW  = 8
REFERENCE_OFFSET = 128
MARKER_PERIOD    = 128
ALIGN_MARGIN     = 16
DESKEW_MAX       = 71
DELAY_MAX        = 3999
DELAY_MASK       = 4095
LMS_LOOP         = 10
CONFIG_TO_OUT    = 16
OUTAGE_WORDS     = 32
GAP_ENTRIES      = 4
GAP_REACH        = 1040
FIRST_TX_EDGE    = 3
SETTLE_WORDS     = 32
MAGNITUDE_MAX    = 65535
ACC_MIN          = -(1 << 27)
ACC_MAX          = (1 << 27) - 1

# A restart reaches the output words between these offsets from its run
# start through the pipeline, so either history start is accepted there.
RESTART_EARLY    = 10
RESTART_LATE     = 32

# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------
REG_ID           = 0x0000
REG_CTRL         = 0x0004
REG_MU           = 0x0008
REG_STATUS       = 0x000C
REG_TARGET       = 0x0010
REG_TAP_SELECT   = 0x0014
REG_TAP_VALUE    = 0x0018
REG_WIN_DELAY    = 0x0020
REG_PROBE_START  = 0x0040
REG_PROBE_COUNT  = 0x0044
REG_PROBE_CTRL   = 0x0048
REG_PROBE_STATUS = 0x004C
REG_LANE_STATUS  = 0x0100
REG_PROFILE      = 0x4000

# Gray PAM4 code to level
LEVELS = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}


# ==========================================================================
# Arithmetic
# ==========================================================================
def level(code):
    return LEVELS[code & 3]


def tributary_code(tx_word, symbol, tributary):
    return (tx_word >> (8 * symbol + 2 * tributary)) & 3


def clamp(value, low, high):
    return max(low, min(high, value))


def sat9(value):
    return clamp(value, -256, 255)


def sat28(value):
    return clamp(value, ACC_MIN, ACC_MAX)


def add28(accumulator, update):
    # Sum as 28-bit two's complement, clamped where the carries into and
    # out of bit 27 differ.
    mask = (1 << 28) - 1
    a = accumulator & mask
    b = update & mask
    low = (a & ((1 << 27) - 1)) + (b & ((1 << 27) - 1))
    carry_in = (low >> 27) & 1
    total = a + b
    carry_out = (total >> 28) & 1
    if carry_in != carry_out:
        return ACC_MAX if carry_in else ACC_MIN
    total &= mask
    return total - (1 << 28) if total >> 27 else total


def coefficient(accumulator):
    return accumulator >> 16


def error_sample(sample, estimate):
    return sat9((64 * sample - estimate + 8) // 16)


def sign(value):
    return (value > 0) - (value < 0)


def clamp_dwell(dwell_log2):
    return clamp(dwell_log2, 4, 12)


# ==========================================================================
# Alignment
# ==========================================================================
def alignment(positions, reference=0):
    """positions: lane -> marker position; returns target, delays, errors"""
    base = positions[reference]
    differences = [((p - base + 63) % MARKER_PERIOD) - 63
                   for p in positions.values()]
    target = (base + max(differences) + ALIGN_MARGIN) % MARKER_PERIOD
    delays = {lane: (target - p) % MARKER_PERIOD
              for lane, p in positions.items()}
    errors = {lane: d > DESKEW_MAX for lane, d in delays.items()}
    return target, delays, errors


def rejoin_delay(target, position):
    delay = (target - position) % MARKER_PERIOD
    return delay, delay > DESKEW_MAX


# ==========================================================================
# Transmit history and gap record
# ==========================================================================
class TransmitHistory:
    """Words taken from tx_data since a core reset, edge numbered"""

    def __init__(self, words):
        self.words = words
        self.restarts = []
        self._record_gaps()

    def _record_gaps(self):
        entries = [None] * GAP_ENTRIES
        current = None
        last = max(self.words) if self.words else FIRST_TX_EDGE
        for edge in range(FIRST_TX_EDGE, last + 1):
            valid = self.words.get(edge, (0, 0))[0]
            if not valid and current is None:
                free = [i for i, run in enumerate(entries)
                        if run is None or run < edge - GAP_REACH]
                if free:
                    current = free[0]
                    entries[current] = edge
                else:
                    entries = [None] * GAP_ENTRIES
                    self.restarts.append(edge)
                    current = 'restart'
            elif not valid and current != 'restart':
                entries[current] = edge
            elif valid:
                current = None

    def start_for_word(self, word):
        """(history start, alternative) for an output word"""
        primary = FIRST_TX_EDGE
        alternative = FIRST_TX_EDGE
        for edge in self.restarts:
            if word >= edge + RESTART_LATE:
                primary = edge
                alternative = edge
            elif word >= edge + RESTART_EARLY:
                alternative = edge
        return primary, alternative

    def symbol_code(self, index, tributary):
        valid, data = self.words.get(index >> 2, (0, 0))
        return tributary_code(data, index & 3, tributary)

    def symbol_valid(self, index, start):
        edge = index >> 2
        if edge < start:
            return False
        return bool(self.words.get(edge, (0, 0))[0])


# ==========================================================================
# Configuration timeline
# ==========================================================================
class Timeline:
    """Value of a field per output word"""

    def __init__(self, initial):
        self.changes = [(-1 << 40, initial)]

    def set(self, word, value):
        self.changes.append((word, value))
        self.changes.sort(key=lambda change: change[0])

    def at(self, word):
        value = self.changes[0][1]
        for start, new in self.changes:
            if start <= word:
                value = new
        return value


class Registers:
    """Read-write fields and their effect on output words"""

    def __init__(self, windows=WINDOWS):
        self.windows = windows
        self.values = {REG_CTRL: 0, REG_MU: 0, REG_TAP_SELECT: 0,
                       REG_PROBE_START: 0, REG_PROBE_COUNT: 0,
                       REG_PROBE_CTRL: 0}
        for w in range(windows):
            self.values[REG_WIN_DELAY + 4 * w] = 0
        self.lms_enable = Timeline(0)
        self.mu = Timeline(0)
        self.delay = [Timeline(0) for _ in range(windows)]
        self.outages = [[] for _ in range(windows)]
        self.clears = []
        self.go = []

    def write(self, edge, address, data, strobe=0xF):
        address &= 0xFFFC
        if address not in self.values:
            return
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        value = (self.values[address] & ~mask) | (data & mask)
        effective = edge + CONFIG_TO_OUT
        if address == REG_CTRL:
            value &= 0x1
            self.lms_enable.set(effective, value & 1)
            if data & mask & 0x2:
                self.clears.append(effective)
        elif address == REG_MU:
            value &= 0xF
            self.mu.set(effective, value)
        elif address == REG_TAP_SELECT:
            value &= 0x3F07
        elif address == REG_PROBE_START:
            value &= 0xFF8
        elif address == REG_PROBE_COUNT:
            value &= 0x1FF
        elif address == REG_PROBE_CTRL:
            if data & mask & 0x1:
                self.go.append(edge)
            value &= 0xF0F00
        else:
            w = (address - REG_WIN_DELAY) // 4
            value &= 0xFFF
            self.outages[w].append((effective, effective + OUTAGE_WORDS - 1))
            self.delay[w].set(effective + OUTAGE_WORDS, value)
        self.values[address] = value

    def window_delay(self, w, word):
        for first, last in self.outages[w]:
            if first <= word <= last:
                return None
        return self.delay[w].at(word)


# ==========================================================================
# Canceler
# ==========================================================================
class LaneState:
    def __init__(self, windows):
        self.accumulators = [0] * (windows * TAPS_PER_WINDOW)
        self.pending = {}
        self.correlation = [0] * TRIBUTARIES


class Sweep:
    def __init__(self, go_edge, start, count, dwell_log2, shift):
        self.go_edge = go_edge
        self.start = start
        self.steps = 8 * (count + 1)
        self.dwell = 1 << clamp_dwell(dwell_log2)
        self.shift = shift

    def step_of(self, word):
        """(step, first accumulated word) or None"""
        offset = word - (self.go_edge + CONFIG_TO_OUT)
        if offset < 0:
            return None
        step = offset // (SETTLE_WORDS + self.dwell)
        if step >= self.steps:
            return None
        first = (self.go_edge + CONFIG_TO_OUT
                 + step * (SETTLE_WORDS + self.dwell) + SETTLE_WORDS)
        if word < first:
            return None
        return step, first

    def delay(self, step):
        return (self.start + step) % 4096

    def last_accumulated(self, step):
        return (self.go_edge + CONFIG_TO_OUT
                + (step + 1) * (SETTLE_WORDS + self.dwell) - 1)

    def busy_until(self):
        return self.last_accumulated(self.steps - 1)


class Canceler:
    """Core reset epoch of the block, word by word"""

    def __init__(self, tx_words, windows=WINDOWS):
        self.windows = windows
        self.history = TransmitHistory(tx_words)
        self.registers = Registers(windows)
        self.lanes = [LaneState(windows) for _ in range(LANES)]
        self.sweeps = []
        self.profile = {}
        self.profile_written = {}

    # ----------------------------------------------------------------------
    # Configuration
    # ----------------------------------------------------------------------
    def write(self, edge, address, data, strobe=0xF):
        before = len(self.registers.go)
        self.registers.write(edge, address, data, strobe)
        if len(self.registers.go) > before:
            busy = [s for s in self.sweeps if edge <= s.busy_until()]
            if not busy:
                values = self.registers.values
                control = values[REG_PROBE_CTRL]
                self.sweeps.append(Sweep(edge, values[REG_PROBE_START],
                                         values[REG_PROBE_COUNT],
                                         (control >> 8) & 0xF,
                                         (control >> 16) & 0xF))

    # ----------------------------------------------------------------------
    # Window validity
    # ----------------------------------------------------------------------
    def window_symbols_valid(self, word, delay, start):
        first = 4 * word - REFERENCE_OFFSET - delay - 1
        return all(self.history.symbol_valid(first + i, start)
                   for i in range(5))

    def window_state(self, w, word):
        """(delay or None, valid, alternative valid)"""
        delay = self.registers.window_delay(w, word)
        if delay is None or delay > DELAY_MAX:
            return delay, False, False
        primary, alternative = self.history.start_for_word(word)
        return (delay, self.window_symbols_valid(word, delay, primary),
                self.window_symbols_valid(word, delay, alternative))

    # ----------------------------------------------------------------------
    # Estimate, error and update of one lane
    # ----------------------------------------------------------------------
    def estimate(self, lane, word, sample, windows):
        n = 4 * word + sample
        coefficients = self.lanes[lane].accumulators
        total = 0
        for w, delay in windows:
            for k in range(2):
                index = n - REFERENCE_OFFSET - delay - k
                for q in range(TRIBUTARIES):
                    c = coefficient(coefficients[8 * w + 4 * k + q])
                    total += c * level(self.history.symbol_code(index, q))
        return total

    def gradient(self, word, errors, w, delay):
        updates = []
        for k in range(2):
            for q in range(TRIBUTARIES):
                g = 0
                for j in range(SAMPLES):
                    index = 4 * word + j - REFERENCE_OFFSET - delay - k
                    g += sign(errors[j]) * level(
                        self.history.symbol_code(index, q))
                updates.append((8 * w + 4 * k + q, g))
        return updates

    def advance_taps(self, lane, word):
        state = self.lanes[lane]
        if word in self.registers.clears:
            state.accumulators = [0] * len(state.accumulators)
            state.pending = {s: u for s, u in state.pending.items()
                             if s >= word}
        updates = state.pending.pop(word - LMS_LOOP, None)
        if updates:
            for index, value in updates:
                state.accumulators[index] = add28(
                    state.accumulators[index], value)

    # ----------------------------------------------------------------------
    # One output word of all lanes
    # ----------------------------------------------------------------------
    def word(self, word, samples, aligned):
        """samples[lane][j], aligned[lane]; returns outputs and alternatives"""
        for lane in range(LANES):
            self.advance_taps(lane, word)

        states = [self.window_state(w, word) for w in range(self.windows)]
        primary = [(w, s[0]) for w, s in enumerate(states) if s[1]]
        alternative = [(w, s[0]) for w, s in enumerate(states) if s[2]]
        ambiguous = primary != alternative

        lms = self.registers.lms_enable.at(word)
        mu = self.registers.mu.at(word)
        outputs = []
        alternatives = []
        for lane in range(LANES):
            if not aligned[lane]:
                outputs.append(None)
                alternatives.append(None)
                continue
            errors = [error_sample(samples[lane][j],
                                   self.estimate(lane, word, j, primary))
                      for j in range(SAMPLES)]
            outputs.append(errors)
            if ambiguous:
                alternatives.append([
                    error_sample(samples[lane][j],
                                 self.estimate(lane, word, j, alternative))
                    for j in range(SAMPLES)])
            else:
                alternatives.append(errors)
            if lms:
                if ambiguous:
                    raise ValueError('LMS update on an overflow restart word')
                updates = []
                for w, delay in primary:
                    for index, g in self.gradient(word, errors, w, delay):
                        updates.append((index, g * (1 << mu)))
                if updates:
                    self.lanes[lane].pending[word] = updates

        self.probe(word, samples, aligned)
        return outputs, alternatives, ambiguous

    # ----------------------------------------------------------------------
    # Probe correlation and profile
    # ----------------------------------------------------------------------
    def probe(self, word, samples, aligned):
        for sweep in self.sweeps:
            found = sweep.step_of(word)
            if found is None:
                continue
            step, _ = found
            delay = sweep.delay(step)
            valid = False
            if delay <= DELAY_MAX:
                primary, alternative = self.history.start_for_word(word)
                valid = self.window_symbols_valid(word, delay, primary)
                if valid != self.window_symbols_valid(word, delay,
                                                      alternative):
                    raise ValueError('probe word on an overflow restart')
            index = 4 * word - REFERENCE_OFFSET - delay
            for lane in range(LANES):
                state = self.lanes[lane]
                if valid and aligned[lane]:
                    for q in range(TRIBUTARIES):
                        state.correlation[q] += samples[lane][0] * level(
                            self.history.symbol_code(index, q))
            if word == sweep.last_accumulated(step):
                total = 0
                for state in self.lanes:
                    total += sum(abs(c) for c in state.correlation)
                    state.correlation = [0] * TRIBUTARIES
                self.profile[delay] = min(MAGNITUDE_MAX, total >> sweep.shift)
                if step % 8 == 7:
                    for i in range(8):
                        self.profile_written[sweep.delay(step - 7 + i)] = word


def pack_outputs(outputs):
    """(out_valid, out_data) as integers"""
    valid = 0
    data = 0
    for lane, errors in enumerate(outputs):
        if errors is None:
            continue
        valid |= 1 << lane
        for j, e in enumerate(errors):
            data |= (e & 0x1FF) << (36 * lane + 9 * j)
    return valid, data


# ==========================================================================
# Scenario inputs
# ==========================================================================
def random_tx_word(generator):
    return generator.getrandbits(32)


def reflected_sample(history_words, n, reflections, noise):
    total = noise
    for delay, weights in reflections:
        for k, row in enumerate(weights):
            index = n - REFERENCE_OFFSET - delay - k
            valid, data = history_words.get(index >> 2, (0, 0))
            if not valid:
                continue
            for q, weight in enumerate(row):
                total += weight * level(tributary_code(data, index & 3, q))
    return clamp(total, -64, 63)


class Scenario:
    """Inputs of one core reset epoch, in the output frame"""

    def __init__(self, name, first_word, end_word, windows=WINDOWS):
        self.name = name
        self.first_word = first_word
        self.end_word = end_word
        self.windows = windows
        self.tx = {}
        self.samples = {}
        self.aligned = {}
        self.writes = []
        self.settings = {}

    def run(self):
        model = Canceler(self.tx, self.windows)
        for edge, address, data, strobe in sorted(self.writes):
            model.write(edge, address, data, strobe)
        results = {}
        for word in range(self.first_word, self.end_word):
            outputs, alternatives, ambiguous = model.word(
                word, self.samples[word], self.aligned[word])
            results[word] = (outputs, alternatives, ambiguous)
        return model, results


def workload_scenario(seed=1):
    """Sustained traffic with four reflections and LMS on"""
    generator = random.Random(seed)
    first_word = 300
    end_word = 2600
    tx_start = 320
    delays = [24, 517, 1290, 3020]
    scenario = Scenario('workload', first_word, end_word)
    scenario.settings = {'first_word': first_word, 'end_word': end_word,
                         'tx_start': tx_start, 'mu': 13,
                         'delays': delays, 'flip_word': 2200}
    for edge in range(FIRST_TX_EDGE, end_word):
        if edge < tx_start:
            scenario.tx[edge] = (0, 0)
        else:
            scenario.tx[edge] = (1, random_tx_word(generator))
    weights = []
    for lane in range(LANES):
        lane_weights = []
        for r, delay in enumerate(delays):
            top = 3 if r == 0 else 2
            rows = [[generator.randint(-top, top) for _ in range(4)],
                    [generator.randint(-1, 1) for _ in range(4)]]
            lane_weights.append((delay, rows))
        weights.append(lane_weights)
    for word in range(first_word, end_word):
        scenario.aligned[word] = [1] * LANES
        scenario.samples[word] = []
        for lane in range(LANES):
            row = []
            for j in range(SAMPLES):
                n = 4 * word + j
                value = reflected_sample(scenario.tx, n, weights[lane],
                                         generator.randint(-2, 2))
                if word >= scenario.settings['flip_word']:
                    value = clamp(-value, -64, 63)
                row.append(value)
            scenario.samples[word].append(row)
    scenario.writes = workload_writes(scenario.settings)
    return scenario


def workload_writes(settings):
    # The testbench completes these right after reset, far ahead of the
    # first valid window, so their exact edges do not change any output.
    edge = 10
    writes = []
    for w, delay in enumerate(settings['delays']):
        writes.append((edge, REG_WIN_DELAY + 4 * w, delay, 0xF))
        edge += 2
    writes.append((edge, REG_MU, settings['mu'], 0xF))
    writes.append((edge + 2, REG_CTRL, 1, 0xF))
    return writes


def features_scenario(seed=2):
    """Gaps, a restart, outages, clears, step changes, lane drops, a sweep"""
    generator = random.Random(seed)
    first_word = 100
    end_word = 2600
    scenario = Scenario('features', first_word, end_word)
    gaps = set(range(FIRST_TX_EDGE, 40))
    gaps.update([700, 701, 760])
    # Five runs within 1040 edges: the fifth overflows the record.
    gaps.update([2000, 2030, 2031, 2060, 2100, 2120, 2121, 2122])
    for edge in range(FIRST_TX_EDGE, end_word):
        valid = 0 if edge in gaps else 1
        scenario.tx[edge] = (valid, random_tx_word(generator))
    delays = [0, 33, 250, 900]
    reflections = [(delays[0], [[3, -2, 1, 0], [1, 0, -1, 1]]),
                   (delays[2], [[-2, 2, 0, 1], [0, 1, 0, -1]]),
                   (300, [[2, 2, -2, -2], [0, 0, 0, 0]])]
    writes = []
    for w, delay in enumerate(delays):
        writes.append((20 + 2 * w, REG_WIN_DELAY + 4 * w, delay, 0xF))
    writes += [(30, REG_MU, 15, 0xF), (32, REG_CTRL, 1, 0xF),
               (400, REG_MU, 12, 0xF),
               (500, REG_CTRL, 3, 0xF),
               (602, REG_WIN_DELAY + 4, 40, 0xF),
               (610, REG_WIN_DELAY + 12, 4000, 0xF),
               (640, REG_WIN_DELAY + 12, 3999, 0xF),
               (720, REG_WIN_DELAY + 8, 0x1FF, 0x1),
               (900, REG_CTRL, 0, 0xF),
               (950, REG_CTRL, 1, 0xE),
               (1000, REG_CTRL, 1, 0xF),
               (1200, REG_PROBE_START, 296, 0xF),
               (1202, REG_PROBE_COUNT, 1, 0xF),
               (1204, REG_PROBE_CTRL, (4 << 16) | (4 << 8) | 1, 0xF),
               (1210, REG_PROBE_CTRL, 1, 0xF),
               (1700, REG_CTRL, 0, 0xF),
               (2300, REG_CTRL, 1, 0xF)]
    scenario.writes = writes
    for word in range(first_word, end_word):
        aligned = [1] * LANES
        if 300 <= word < 360:
            aligned[3] = 0
        if 1000 <= word < 1015:
            aligned = [0] * LANES
        if 1270 <= word < 1310:
            aligned[6] = 0
        scenario.aligned[word] = aligned
        scenario.samples[word] = []
        for lane in range(LANES):
            row = []
            for j in range(SAMPLES):
                n = 4 * word + j
                value = reflected_sample(scenario.tx, n, reflections,
                                         generator.randint(-3, 3))
                if 1800 <= word < 1900:
                    value = clamp(-2 * value, -64, 63)
                row.append(value)
            scenario.samples[word].append(row)
    scenario.settings = {'first_word': first_word, 'end_word': end_word}
    return scenario


# ==========================================================================
# Vector files
# ==========================================================================
GENERATOR_LINE = ('// Generated by model/alunite_rc_model.py vectors; '
                  'regenerate, do not edit')


def hex_line(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), '0%dx' % digits)


def pack_lane_samples(rows):
    value = 0
    for lane, row in enumerate(rows):
        for j, x in enumerate(row):
            value |= (x & 0x7F) << (28 * lane + 7 * j)
    return value


def write_lines(path, header, lines):
    with open(path, 'w') as handle:
        handle.write(GENERATOR_LINE + '\n')
        for line in header:
            handle.write('// ' + line + '\n')
        for line in lines:
            handle.write(line + '\n')


def write_scenario(scenario, folder, results=None, model=None):
    if results is None:
        model, results = scenario.run()
    name = scenario.name
    first = scenario.first_word
    end = scenario.end_word

    # Setup words
    settings = scenario.settings
    setup = [first, end, settings.get('tx_start', 0), settings.get('mu', 0),
             settings.get('flip_word', 0), len(scenario.writes)]
    delays = settings.get('delays', [0] * WINDOWS)
    setup += list(delays) + [0] * (8 - len(delays))
    write_lines(os.path.join(folder, name + '_setup.hex'),
                ['first word, end word, tx start, MU, flip word, writes,',
                 'then eight window delays'],
                [hex_line(v, 8) for v in setup])

    # Transmit words
    lines = []
    for edge in range(end):
        valid, data = scenario.tx.get(edge, (0, 0))
        lines.append(hex_line((valid << 32) | data, 9))
    write_lines(os.path.join(folder, name + '_tx.hex'),
                ['tx_valid and tx_data for core edges 0 on'], lines)

    # Register writes
    lines = []
    for edge, address, data, strobe in sorted(scenario.writes):
        lines.append(hex_line((edge << 52) | (strobe << 48)
                              | (address << 32) | data, 16))
    write_lines(os.path.join(folder, name + '_writes.hex'),
                ['completion edge [63:52], strobe [51:48], address [47:32],',
                 'data [31:0]'], lines)

    # Received samples in the output frame
    lines = []
    for word in range(first, end):
        aligned = 0
        for lane, bit in enumerate(scenario.aligned[word]):
            aligned |= bit << lane
        lines.append(hex_line((aligned << 224)
                              | pack_lane_samples(scenario.samples[word]), 58))
    write_lines(os.path.join(folder, name + '_lane.hex'),
                ['lane aligned [231:224], then lane k sample j at',
                 '[28k+7j+6:28k+7j], for output words from the first word'],
                lines)

    # Expected output, and the other reading where a restart leaves it open
    lines = []
    alternatives = []
    for word in range(first, end):
        outputs, other, ambiguous = results[word]
        valid, data = pack_outputs(outputs)
        lines.append(hex_line((valid << 288) | data, 74))
        alternatives.append(hex_line((int(ambiguous) << 288)
                                     | pack_outputs(other)[1], 73))
    write_lines(os.path.join(folder, name + '_out.hex'),
                ['out_valid [295:288] and out_data [287:0] for output words',
                 'from the first word'], lines)
    kinds = ['setup', 'tx', 'writes', 'lane', 'out', 'profile', 'taps']
    if any(results[word][2] for word in range(first, end)):
        kinds.append('alt')
        write_lines(os.path.join(folder, name + '_alt.hex'),
                    ['restart word [288] and its other out_data [287:0], for',
                     'output words from the first word'], alternatives)

    # Profile entries and final taps
    lines = []
    for delay in sorted(model.profile):
        lines.append(hex_line((1 << 48) | (model.profile_written[delay] << 28)
                              | (delay << 16) | model.profile[delay], 13)
                     if delay in model.profile_written else
                     hex_line((delay << 16) | model.profile[delay], 13))
    lines.append('f' * 13)
    write_lines(os.path.join(folder, name + '_profile.hex'),
                ['written [48], write word [47:28], delay [27:16], entry',
                 '[15:0]; all ones ends the list'], lines)
    lines = []
    for lane in range(LANES):
        for accumulator in model.lanes[lane].accumulators:
            lines.append(hex_line(accumulator, 7))
    write_lines(os.path.join(folder, name + '_taps.hex'),
                ['accumulators after the end word, lane by lane, tap index',
                 'order'], lines)
    write_build(folder, name, sorted('%s_%s.hex' % (name, kind) for kind in kinds))
    return model, results


# The vector files carry no revision or window count of their own, so a
# side file names both, with the digest of every file written beside it.
def write_build(folder, name, file_names):
    lines = ['revision 0x%02x' % REVISION, 'windows %d' % WINDOWS]
    for file_name in file_names:
        with open(os.path.join(folder, file_name), 'rb') as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append('sha256 %s %s' % (digest, file_name))
    write_lines(os.path.join(folder, name + '_build.txt'),
                ['revision and window count of the model, then the digest',
                 'of each vector file'], lines)


# ==========================================================================
# Command line
# ==========================================================================
def generate(folder, names):
    os.makedirs(folder, exist_ok=True)
    builders = {'workload': workload_scenario, 'features': features_scenario}
    for name in names:
        scenario = builders[name]()
        write_scenario(scenario, folder)
        print('wrote %s vectors to %s' % (name, folder))


def main(argv=None):
    parser = argparse.ArgumentParser(description='Alunite-RC reference model')
    commands = parser.add_subparsers(dest='command', required=True)
    vectors = commands.add_parser('vectors', help='write test vectors')
    vectors.add_argument('folder', nargs='?', default='tests/cases')
    vectors.add_argument('--scenario', action='append',
                         choices=['workload', 'features'])
    align = commands.add_parser('align', help='target and delays')
    align.add_argument('positions', type=int, nargs='+')
    arguments = parser.parse_args(argv)
    if arguments.command == 'vectors':
        generate(arguments.folder, arguments.scenario or ['workload'])
    else:
        positions = dict(enumerate(arguments.positions))
        target, delays, errors = alignment(positions)
        print('target %d' % target)
        for lane in positions:
            print('lane %d position %3d delay %3d%s'
                  % (lane, positions[lane], delays[lane],
                     ' alignment error' if errors[lane] else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
