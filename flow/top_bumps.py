#!/usr/bin/env python3
# ==========================================================================
# top_bumps.py
# Puts the bump feed points into the sign-off configuration
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

sources = open(args.sources).read()
blocks = re.findall(r"^sources\.\w+ = \[\n.*?^\]\n", sources, re.M | re.S)
if len(blocks) != 2:
    sys.exit(f"top_bumps: {args.sources} holds {len(blocks)} source lists, not 2")

config = open(args.config).read()
pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.M | re.S)
if len(pattern.findall(config)) != 1:
    sys.exit(f"top_bumps: {args.config} has no single VDD and VSS source list to replace")
updated = pattern.sub(lambda match: "".join(blocks), config)

if updated == config:
    print(f"top_bumps: {args.config} holds the feed points of {args.sources}")
elif args.check:
    sys.exit(f"top_bumps: {args.config} differs from {args.sources}; run make LEVEL=alunite_rc bumps")
else:
    open(args.config, "w").write(updated)
    print(f"top_bumps: {args.config} takes the feed points of {args.sources}")
