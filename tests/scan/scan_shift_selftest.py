#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_selftest.py
# Scan shift check on a miswired netlist
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(PROJECT, "build", "checks", "scan_selftest")

# Two neighbours of chain 2 change places, which keeps every length, and
# the scan input of one flop of chain 5 is cut
FAULTS = {2: "swap:2:300", 5: "cut:5:400"}

# Options such as --netlist go on to the check
command = [sys.executable, os.path.join(PROJECT, "tests", "scan", "scan_shift.py"), "--out", WORK, *sys.argv[1:]]
for fault in FAULTS.values():
    command += ["--fault", fault]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout, end="")

missed = {int(chain): int(count) for chain, count in
          re.findall(r"^scan-shift: chain (\d+), \w+, \d+ flops, (\d+) misses", result.stdout,
                     re.MULTILINE)}
if result.returncode == 0:
    sys.exit("scan-shift-selftest: FAIL: the check passed on a miswired netlist")
if len(missed) != 9:
    sys.exit("scan-shift-selftest: FAIL: the check did not run to the end")
for chain, count in sorted(missed.items()):
    if (count > 0) != (chain in FAULTS):
        sys.exit(f"scan-shift-selftest: FAIL: chain {chain} has {count} misses")
print("scan-shift-selftest: PASS (the swap and the cut were caught, other chains clean)")
