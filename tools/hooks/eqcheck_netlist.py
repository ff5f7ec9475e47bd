#!/usr/bin/env python3
# ==========================================================================
# eqcheck_netlist.py
# Copy of a netlist without scan outputs, for eqcheck
# ==========================================================================

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_netlist: no module {args.top} in {args.netlist}")

    # Port list and declarations
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.remove_port]
    if len(ports) - len(kept) != len(args.remove_port):
        sys.exit(f"eqcheck_netlist: {args.netlist} lacks one of {args.remove_port}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in args.remove_port:
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no single output declaration of {port}")

    # Cells without function
    lines = []
    dropping = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not dropping and len(words) >= 2 and any(fnmatch.fnmatchcase(words[0], cell) for cell in args.drop_cells):
            dropping = True
        if dropping:
            if line.rstrip().endswith(");"):
                dropping = False
            continue
        lines.append(line)

    with open(args.output, "w") as output:
        output.write("".join(lines))


if __name__ == "__main__":
    main()
