#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# activation_probe.py
# Activation delay against the vote entry, under the testbench
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The probe watches the vote entry. A result whose generation bit differs
# from the previous result's must meet the activation or the owed flag
# (late), and an activation that meets a result alone must meet one of the
# new generation (early). Neither can be seen at the outputs unless the
# record of complete lines differs, so the testbench alone misses a delay
# that is one cycle off.
PROBE = """
  // activation probe
  logic probe_generation;
  logic probe_waiting;
  int   probe_events = 0;
  int   probe_late   = 0;
  int   probe_early  = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_generation <= 1'b0;
      probe_waiting    <= 1'b0;
    end else begin
      if (activation) probe_events <= probe_events + 1;
      if (candidate_valid) begin
        probe_generation <= candidate_generation;
        probe_waiting    <= 1'b0;
        if (candidate_generation != probe_generation && !entry_new_generation) probe_late <= probe_late + 1;
        if (activation && !probe_waiting && candidate_generation == probe_generation) probe_early <= probe_early + 1;
      end else if (activation) begin
        probe_waiting <= 1'b1;
      end
    end
  end

  final $display("ACTIVATION PROBE events %0d late %0d early %0d", probe_events, probe_late, probe_early);

"""
ANCHOR = "  // Results one, two and three places earlier\n"
DELAY = re.compile(r"localparam int ACTIVATION_DELAY = (\d+);")
SUMMARY = re.compile(r"^ACTIVATION PROBE events (\d+) late (\d+) early (\d+)$", re.M)


def fail(message):
    print(f"activation_probe: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/selenga_cfe_fix1.json")
parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks", "activation_probe"))
parser.add_argument("--delay", type=int, help="simulate with this ACTIVATION_DELAY in place of the RTL's")
parser.add_argument("--expect-fail", action="store_true", help="pass only when the probe finds a late or early activation")
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

# ===========================================================================
# Inputs
# ===========================================================================
for tool in ("verilator", "make"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
sram_models = [os.path.join(sram_dir, f"{name}.v") for name in MACROS]
sram_models.append(os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))

with open(os.path.join(PROJECT, args.design)) as handle:
    design = json.load(handle)
rtl = [os.path.join(PROJECT, name) for name in design["files"]]
bench = design["bench"]
tb_files = [os.path.join(PROJECT, name) for name in bench["files"]]
for path in rtl + sram_models + tb_files:
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# ===========================================================================
# Probed copy of the RTL
# ===========================================================================
shutil.rmtree(args.out, ignore_errors=True)
copy_dir = os.path.join(args.out, "rtl")
os.makedirs(copy_dir)
copies = []
delays = 0
for path in rtl:
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    if name == "cfe_vote.sv":
        if text.count(ANCHOR) != 1:
            fail(f"{path}: no single place for the probe")
        text = text.replace(ANCHOR, PROBE + ANCHOR)
    found = DELAY.findall(text)
    delays += len(found)
    if found and args.delay is not None:
        text = DELAY.sub(f"localparam int ACTIVATION_DELAY = {args.delay};", text)
    copy = os.path.join(copy_dir, name)
    with open(copy, "w") as handle:
        handle.write(text)
    copies.append(copy)
if delays != 1:
    fail(f"{delays} ACTIVATION_DELAY parameters in the RTL, expected one")

# ===========================================================================
# Testbench build
# ===========================================================================
obj = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
           "--x-initial", "unique", "--x-assign", "unique", "-j", "8", "--Mdir", obj,
           "--top-module", bench["top"], "-o", "bench"]
command += ["-I" + os.path.join(PROJECT, path) for path in bench.get("inc", [])]
command += sram_models + copies + tb_files
log = os.path.join(args.out, "build.log")
with open(log, "w") as handle:
    result = subprocess.run(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT)
executable = os.path.join(obj, "bench")
if result.returncode != 0 or not os.path.isfile(executable):
    fail(f"the testbench did not build (log {log})")

# ===========================================================================
# Runs
# ===========================================================================
period = design["clocks"][0]["period_ns"]
totals = [0, 0, 0]
print(f"{'run':24s} {'events':>7s} {'late':>5s} {'early':>6s}")
for plusargs in bench["plusargs"]:
    name = plusargs.lstrip("+").replace(" +", ",")
    run_log = os.path.join(args.out, f"run.{name}.log")
    run_command = [executable, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    try:
        with open(run_log, "w") as handle:
            subprocess.run(run_command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"run {name} timed out after {args.timeout} s")
    with open(run_log) as handle:
        found = SUMMARY.findall(handle.read())
    if len(found) != 1:
        fail(f"run {name} printed {len(found)} probe summaries (log {run_log})")
    counts = [int(value) for value in found[0]]
    totals = [total + count for total, count in zip(totals, counts)]
    print(f"{name:24s} {counts[0]:7d} {counts[1]:5d} {counts[2]:6d}")
print(f"{'total':24s} {totals[0]:7d} {totals[1]:5d} {totals[2]:6d}")

if totals[0] == 0:
    fail("no activation reached the vote")
missed = totals[1] + totals[2]
label = f"ACTIVATION_DELAY {args.delay}" if args.delay is not None else "the RTL's ACTIVATION_DELAY"
if args.expect_fail:
    if not missed:
        fail(f"{label} was expected to miss the vote entry, and the probe found nothing")
    print(f"activation_probe: PASS: {label} misses the vote entry {missed} times, as expected")
elif missed:
    fail(f"{label} misses the vote entry {missed} times")
else:
    print(f"activation_probe: PASS: {totals[0]} activations met the vote entry with the first result of their generation")
