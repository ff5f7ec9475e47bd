#!/usr/bin/env python3
# ==========================================================================
# eqcheck_job.py
# Job file of eqcheck, placed netlist against the RTL
# ==========================================================================

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    # Against RTL that the netlist was not synthesized from: no hints, and
    # registers related from a reset, with clock gates read as enables
    parser.add_argument("--resets", default="")
    parser.add_argument("--reset-cycles", type=int, default=24)
    args = parser.parse_args()

    constants = dict(item.split("=") for item in args.constants.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "mode: reset" if args.resets else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
    ]
    if args.resets:
        resets = dict(item.split("=") for item in args.resets.split())
        lines += [
            "clock_gates: as_enables",
            "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
            f"reset_cycles: {args.reset_cycles}",
        ]
    else:
        lines += ["hints: ['in/stages']"]
    lines += [
        # Several clocks: glitches and crossings are left to sign-off.
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "report_json: report.json",
        "log_file: job.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
