#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xcheck_selftest.py
# Four-state check on RTL with a lost reset
# ---------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/selenga_cfe.json", help="design file that lists the RTL")
parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks", "xcheck_selftest"))
args = parser.parse_args()
WORK = args.out

with open(os.path.join(PROJECT, args.design)) as design_file:
    matches = [name for name in json.load(design_file)["files"] if os.path.basename(name) == "cfe_iq_input.sv"]
if len(matches) != 1:
    sys.exit(f"xcheck-selftest: FAIL: {args.design} does not list cfe_iq_input.sv once")
ORIGINAL = matches[0]

# The configured flag of the IQ input keeps its value through the core
# reset, so it powers up unknown
RESET_LINE = "      configured   <= 1'b0;\n"
BROKEN_LINE = "      configured   <= configured;\n"

os.makedirs(WORK, exist_ok=True)
with open(os.path.join(PROJECT, ORIGINAL)) as source:
    text = source.read()
if text.count(RESET_LINE) != 1:
    sys.exit(f"xcheck-selftest: FAIL: the reset of configured is not found once in {ORIGINAL}")
copy = os.path.join(WORK, os.path.basename(ORIGINAL))
with open(copy, "w") as broken:
    broken.write(text.replace(RESET_LINE, BROKEN_LINE))

result = subprocess.run([sys.executable, os.path.join(PROJECT, "tests", "xcheck", "xcheck.py"),
                         "--design", args.design, "--out", WORK, "--replace", f"{ORIGINAL}={copy}"],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout, end="")

if result.returncode == 0:
    sys.exit("xcheck-selftest: FAIL: the check passed on RTL with a lost reset")
if "is unknown" not in result.stdout:
    sys.exit("xcheck-selftest: FAIL: the check failed, but not on an unknown output")
print("xcheck-selftest: PASS (the lost reset was caught)")
