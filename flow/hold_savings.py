#!/usr/bin/env python3
# ==========================================================================
# hold_savings.py
# Clock gating estimate of the enabled register banks
# ==========================================================================
# A gated bank saves, in each held cycle, the clock-pin internal power of
# its flops and the switching of their clock pins. A gate costs the internal
# power of the design's own clock gate and the switching of its clock pin,
# every cycle. Leaf buffers that would move behind a gate and the hold
# multiplexers that gating removes are left out, so the saving is low.

import argparse
import collections
import re
from pathlib import Path

VOLTS = 0.7
HERTZ = 1.0e9
FLOP_CLOCK_FF = 0.4915
GATE_CLOCK_FF = 2.2738
FLOP = "SDFHx1_ASAP7_75t_L"

# ---------------------------------------------------------------- banks
# level, unit, bank, monitor bank, monitor path, instances, words, enable,
# synchronous reset, register pattern ({word} for a bank of one word)
BANKS = [
    ("rc_lane", "u_buffer", "storage[k]", "storage", r"\.u_buffer\.", 8, 8,
     "write_reset_n && write_pointer[2:0] == k", "no", r"^u_buffer\.storage\[{word}\]\["),
    ("rc_lane", "u_probe", "magnitude", "magnitude", r"\.u_probe\.", 8, 1,
     "pair_ready", "reset_n, over enable", r"^u_probe\.magnitude\["),
    ("alunite_rc", "g_window[k].u_readout", "u_aligner words", "aligner_words", r"\.g_window\[\d\]\.", 4, 1,
     "load (slot_phase[0])", "no", r"^g_window\[\d\]\.u_readout\.u_aligner\.\w+_word\["),
    ("alunite_rc", "u_probe_readout", "u_aligner words", "aligner_words", r"\.u_probe_readout\.", 1, 1,
     "load (slot_phase[0])", "no", r"^u_probe_readout\.u_aligner\.\w+_word\["),
    ("alunite_rc", "u_history_write", "low_word, write_data", "low_word_write_data", r"\.u_history_write\.", 1, 1,
     "odd_edge (!cycle[0])", "no", r"^u_history_write\.(low_word|write_data)\["),
    ("alunite_rc", "u_history_write", "pair_word", "pair_word", r"\.u_history_write\.", 1, 1,
     "!odd_edge (cycle[0])", "no", r"^u_history_write\.pair_word\["),
    ("alunite_rc", "u_alignment", "offset", "offset", r"\.u_alignment\.", 1, 1,
     "start_target", "reporting, under enable", r"^u_alignment\.offset\["),
    ("alunite_rc", "u_probe_sweep", "probe_delay, steps_left", "probe_delay_steps_left", r"\.u_probe_sweep\.", 1, 1,
     "go_request || step_done && !sweep_done", "reset_n, over enable", r"^u_probe_sweep\.(probe_delay\[([3-9]|1[01])\]|steps_left\[)"),
    ("alunite_rc", "u_probe_sweep", "step_sum", "step_sum", r"\.u_probe_sweep\.", 1, 1,
     "collecting && lane_sum_ready", "probe_dump, over enable", r"^u_probe_sweep\.step_sum\["),
    ("alunite_rc", "u_probe_sweep", "write_data[k]", "write_data", r"\.u_probe_sweep\.", 1, 8,
     "collect_end && write_delay[2:0] == k", "no", r"^u_probe_sweep\.write_data\[({word})\]"),
    ("alunite_rc", "u_profile_store", "read_data", "read_data", r"\.u_profile_store\.", 1, 1,
     "read_done", "no", r"^u_profile_store\.read_data\["),
    ("alunite_rc", "u_axi_regs", "sweep settings", "sweep_settings", r"\.u_axi_regs\.", 1, 1,
     "go_accept", "reset_n, over enable",
     r"^u_axi_regs\.(go_toggle|sweep_start|sweep_count|sweep_dwell_log2|sweep_shift)\b"),
    ("alunite_rc", "u_axi_regs", "axi_rdata, axi_rresp", "read_data", r"\.u_axi_regs\.", 1, 1,
     "read_accept ? !is_profile(axi_araddr) : profile_pending && profile_done", "reset_n, over enable",
     r"^u_axi_regs\.axi_r(data|resp)\["),
    # Smaller banks, for the break-even
    ("rc_lane", "u_deskew", "word_delay, rotation", "word_delay_rotation", r"\.u_deskew\.", 8, 1,
     "load_pending[2]", "reset_n, over enable", r"^u_deskew\.(word_delay|rotation)\["),
    ("rc_lane", "u_marker", "position", "position", r"\.u_marker\.", 8, 1,
     "state != LOCKED && marked && !(expected && matched)", "reset_n, over enable", r"^u_marker\.position\["),
    ("rc_lane", "u_buffer", "read_pointer", "read_pointer", r"\.u_buffer\.", 8, 1,
     "read_now", "!reset_n || !lane_active, over enable", r"^u_buffer\.read_pointer\["),
    ("alunite_rc", "g_window_delay[k]", "delay", "delay", r"\.g_window_delay\[\d\]\.", 4, 1,
     "count == DELAY_SWITCH", "reset_n, over enable", r"^g_window_delay\[\d\]\.u_window_delay\.delay\["),
]

parser = argparse.ArgumentParser()
parser.add_argument("--monitor", required=True, help="log of the workload run with sim/hold_monitor.sv bound in")
parser.add_argument("--lane", required=True, help="power/instances.tsv of rc_lane")
parser.add_argument("--top", required=True, help="power/instances.tsv of alunite_rc")
args = parser.parse_args()

# ---------------------------------------------------------------- hold shares
# HOLD path bank word bits cycles holds unknown
counts = []
for line in Path(args.monitor).read_text().splitlines():
    if line.startswith("HOLD "):
        _, path, bank, word, bits, cycles, holds, unknown = line.split()
        counts.append((path, bank, int(word), int(cycles), int(holds)))
if not counts:
    raise SystemExit(f"no HOLD line in {args.monitor}")


def share(scope, bank, word, instances):
    """(hold share, cycles of one instance) of a bank word."""
    found = [(cycles, holds) for path, name, index, cycles, holds in counts
             if name == bank and index == word and re.search(scope, path)]
    if len(found) != instances:
        raise SystemExit(f"{len(found)} monitor counts of {bank} word {word} under {scope}, not {instances}")
    return sum(holds for _, holds in found) / sum(cycles for cycles, _ in found), found[0][0]


# ---------------------------------------------------------------- register power
def table(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        rows.append((name, cell, float(internal), float(total)))
    return rows


levels = {"rc_lane": table(args.lane), "alunite_rc": table(args.top)}

# A flop whose data, scan and output pins never toggle shows its clock pin
# alone. The lane's flops all run at the full rate; a bank on a slower clock
# is scaled by its own count of cycles.
clock_pin = min(internal for name, cell, internal, _ in levels["rc_lane"] if cell == FLOP and "$_" in name)
gate = [internal for name, cell, internal, _ in levels["alunite_rc"] if cell.startswith("ICG")]
if len(gate) != 1:
    raise SystemExit(f"expected the top's one clock gate in {args.top}, found {len(gate)}")
full_rate = max(cycles for _, _, _, cycles, _ in counts)
pin_watts = FLOP_CLOCK_FF * 1e-15 * VOLTS ** 2 * HERTZ
gate_watts = gate[0] + GATE_CLOCK_FF * 1e-15 * VOLTS ** 2 * HERTZ

print(f"flop clock pin {clock_pin * 1e6:.3f} uW internal and {pin_watts * 1e6:.3f} uW switching, gate {gate_watts * 1e6:.3f} uW,"
      f" at {full_rate} cycles of the workload")
print(f"\n{'level':<11} {'unit':<22} {'bank':<22} {'bits':>4} {'inst':>4} {'hold':>6} {'flop_uW':>8}"
      f" {'save_uW':>8} {'cost_uW':>8} {'net_uW':>8}  enable")

totals = collections.Counter()
for level, unit, bank, monitor, scope, instances, words, enable, reset, pattern in BANKS:
    # The lane's table holds one lane; the top's holds every instance
    copies = 1 if level == "rc_lane" else instances
    bits = 0
    flop_watts = save = 0.0
    holds = []
    for word in range(words):
        if words == 8 and "({word})" in pattern:
            regex = re.compile(pattern.replace("{word}", "|".join(str(16 * word + bit) for bit in range(16))))
        else:
            regex = re.compile(pattern.format(word=word))
        flops = [internal for name, cell, internal, _ in levels[level] if regex.search(name)]
        if not flops:
            raise SystemExit(f"no register of {unit} {bank} word {word} in the {level} power table")
        hold, cycles = share(scope, monitor, word, instances)
        rate = cycles / full_rate
        holds.append(hold)
        bits += len(flops)
        flop_watts += sum(flops)
        save += hold * len(flops) * (clock_pin + pin_watts) * rate
    bits, flop_watts, save = bits // copies, flop_watts / copies, save / copies
    cost = words * gate_watts * rate
    net = (save - cost) * instances
    totals[level] += net
    hold = sum(holds) / len(holds)
    print(f"{level:<11} {unit:<22} {bank:<22} {bits:>4} {instances:>4} {hold:>6.3f} {flop_watts * 1e6:>8.1f}"
          f" {save * 1e6:>8.1f} {cost * 1e6:>8.1f} {net * 1e6:>8.1f}  {enable} [{reset}]")

print(f"\nnet saving: rc_lane {totals['rc_lane'] * 1e3:.3f} mW over 8 lanes, alunite_rc {totals['alunite_rc'] * 1e3:.3f} mW")
print(f"break-even: hold share x bits > {gate_watts / (clock_pin + pin_watts):.2f}")
