#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xcheck.py
# Four-state simulation of selenga_cfe under Icarus
# ---------------------------------------------------------------------------
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(PROJECT, "tests", "xcheck", "xcheck_tb.sv")
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    cwd=PROJECT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode, time.time() - start


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/selenga_cfe.json", help="design file that lists the RTL")
parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks", "xcheck"))
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="simulate COPY in place of the RTL file RTL")
parser.add_argument("--timeout", type=int, default=60)
args = parser.parse_args()

# ===========================================================================
# Inputs
# ===========================================================================
for tool in ("yosys", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
sram_models = [os.path.join(sram_dir, f"{name}.v") for name in MACROS]
sram_models.append(os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))

with open(os.path.join(PROJECT, args.design)) as design_file:
    design = json.load(design_file)
rtl = [os.path.join(PROJECT, name) for name in design["files"]]

for entry in args.replace:
    original, copy = entry.split("=", 1)
    original = os.path.join(PROJECT, original)
    if original not in rtl:
        fail(f"{original} is not an RTL file of the design")
    rtl[rtl.index(original)] = os.path.abspath(copy)

for path in rtl + sram_models + [BENCH]:
    if not os.path.isfile(path):
        fail(f"missing file {path}")
os.makedirs(args.out, exist_ok=True)

# ===========================================================================
# Elaboration
# ===========================================================================
# Icarus does not read every construct of the RTL (named assignment
# patterns, function output ports, member selects on arrays of structs), so
# the RTL is elaborated as synthesis reads it and written out as plain
# Verilog, with processes but no optimization. Muxes then carry X as gates
# do, where an RTL if or case would pick one branch.
netlist = os.path.join(args.out, "selenga_cfe_rtl.v")
stubs = " ".join(sram_models[:2])
script = (f"read_verilog -lib -DFUNCTIONAL {stubs}; "
          f"read_slang --top {design['top']} --compat=vcs --ignore-assertions {' '.join(rtl)}; "
          f"hierarchy -check -top {design['top']}; proc; bwmuxmap; opt_clean; "
          f"write_verilog -noattr {netlist}")
code, seconds = run(["yosys", "-q", "-p", script], os.path.join(args.out, "yosys.log"), 300)
if code != 0 or not os.path.isfile(netlist):
    fail(f"yosys stopped with code {code} (log {args.out}/yosys.log)")
print(f"xcheck: elaborated in {seconds:.1f} s")

# ===========================================================================
# Simulation
# ===========================================================================
image = os.path.join(args.out, "xcheck.vvp")
compile_log = os.path.join(args.out, "iverilog.log")
code, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image,
                     BENCH, netlist] + sram_models, compile_log, 300)
if code != 0:
    with open(compile_log) as log:
        print(log.read()[-3000:])
    fail(f"iverilog stopped with code {code}")
print(f"xcheck: compiled in {seconds:.1f} s")

simulation_log = os.path.join(args.out, "simulation.log")
code, seconds = run(["vvp", "-n", image], simulation_log, args.timeout)
with open(simulation_log) as log:
    lines = log.read().splitlines()
for line in lines:
    if line.startswith("xcheck:"):
        print(line)
print(f"xcheck: simulated in {seconds:.1f} s")

failures = [line for line in lines if line.startswith("XCHECK FAIL")]
if failures:
    fail(failures[0][len("XCHECK FAIL "):])
if code != 0:
    fail(f"vvp stopped with code {code} (log {simulation_log})")
if "XCHECK PASS" not in lines:
    fail(f"the bench ended without a verdict (log {simulation_log})")
print("xcheck: PASS")
