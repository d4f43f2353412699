#!/usr/bin/env python3
"""Summarize yosys stat output of the synthesized top level in LUT-site terms."""
import re
import sys

text = open(sys.argv[1]).read()
section = text[text.rfind("=== emulator_top ==="):] if "=== emulator_top ===" in text else ""
if not section:
    sys.exit("no emulator_top section in the stat report")
counts = {name: int(value) for value, name in re.findall(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", section, re.M)}
if "LUT4" not in counts:
    sys.exit("no LUT4 count in the stat report")

luts = counts.get("LUT4", 0)
carries = counts.get("CCU2C", 0)
rams = counts.get("TRELLIS_DPR16X4", 0)
sites = luts + 2 * carries + 6 * rams
rows = [
    ("LUT4", luts, ""),
    ("CCU2C (two LUT sites each)", carries, ""),
    ("DPR16X4 (six LUT sites each)", rams, ""),
    ("LUT sites in all", sites, f"{100 * sites / 83640:.1f}% of 83,640"),
    ("TRELLIS_FF", counts.get("TRELLIS_FF", 0), f"{100 * counts.get('TRELLIS_FF', 0) / 83640:.1f}% of 83,640"),
    ("DP16KD", counts.get("DP16KD", 0), f"of 208"),
    ("MULT18X18D", counts.get("MULT18X18D", 0), f"of 156"),
]
for name, value, note in rows:
    print(f"{name:<30} {value:>7}  {note}")
