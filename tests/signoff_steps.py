# ---------------------------------------------------------------------------
# signoff_steps.py
# Every level from RTL to GDS, sign-off and own checks
# ---------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Build both levels to GDS and run sign-off and the own checks.")
parser.add_argument("--jobs", type=int, default=6, help="parallel sign-off checks")
parser.add_argument("--out", default=os.path.join(PROJECT, "build", "signoff_steps"))
parser.add_argument("--only", help="comma-separated step names")
parser.add_argument("--list", action="store_true", help="print the steps and stop")
args = parser.parse_args()

make = ["make", "--no-print-directory"]
signoff_out = os.path.join(PROJECT, "build", "signoff")
block = os.path.join(PROJECT, "build", "selenga_cfe")

# Steps
# Each step names the steps that it needs. A step whose need failed is not
# run, and counts as a failure.
STEPS = [
    ("block",           [],                 make + ["-C", "flow", "all"]),
    ("floorplan",       ["block"],          make + ["-C", "flow", "check-floorplan", "ROUTED=1"]),
    ("floorplan_self",  ["block"],          make + ["-C", "flow", "check-floorplan-selftest", "ROUTED=1",
                                             "SELFTEST_DIR=" + os.path.join(PROJECT, "build", "checks", "floorplan")]),
    ("power_sources",   ["block"],          ["openroad", "-python", "-exit", "flow/power_sources.py",
                                             os.path.join(block, "7_final.odb"), "signoff/selenga_cfe.toml",
                                             "--check"]),
    ("scan_shift",      ["block"],          make + ["scan-shift", "scan-shift-selftest"]),
    ("xcheck",          [],                 make + ["xcheck", "xcheck-selftest"]),
    ("formal",          [],                 make + ["formal", "formal-selftest"]),
    ("block_signoff",   ["block"],          ["signoff", "run", "signoff/selenga_cfe.toml", "-j", str(args.jobs),
                                             "--out", os.path.join(signoff_out, "selenga_cfe")]),
    ("views",           ["block"],          make + ["views"]),
    ("liberty_self",    ["views"],          make + ["-C", "flow/views", "check-liberty-selftest"]),
    ("pair",            ["views"],          make + ["-C", "flow/pair", "all"]),
    ("pair_self",       ["pair"],           make + ["-C", "flow/pair", "selftest"]),
    ("flat_timing",     ["pair"],           make + ["-C", "flow/pair", "flat-timing"]),
    ("pair_signoff",    ["pair"],           ["signoff", "run", "signoff/selenga_cfe_pair.toml", "-j", str(args.jobs),
                                             "--out", os.path.join(signoff_out, "selenga_cfe_pair")]),
]

if args.list:
    for name, needs, command in STEPS:
        print(f"{name:16s} needs {','.join(needs) or '-':20s} {' '.join(command)}")
    sys.exit(0)

chosen = set(args.only.split(",")) if args.only else {name for name, _, _ in STEPS}
unknown = chosen - {name for name, _, _ in STEPS}
if unknown:
    sys.exit(f"signoff_steps: unknown steps {sorted(unknown)}")

os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
results = {}
for name, needs, command in STEPS:
    if name not in chosen:
        continue
    missing = [need for need in needs if results.get(need, ("pass",))[0] != "pass"]
    if missing:
        results[name] = ("not run", f"after {','.join(missing)}", 0.0)
        print(f"{name}: not run, after {','.join(missing)}", flush=True)
        continue
    log = os.path.join(args.out, "logs", name + ".log")
    start = time.time()
    print(f"{name}: {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    verdict = ""
    if command[0] == "signoff":
        with open(log) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
    if code == 0 and verdict.startswith("SIGNOFF OPEN"):
        results[name] = ("open", verdict, seconds)
    elif code == 0 and (verdict == "" or verdict.startswith("SIGNOFF PASS")):
        results[name] = ("pass", verdict, seconds)
    elif code == 0:
        results[name] = ("fail", verdict, seconds)
    else:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle.readlines()[-12:]]
        results[name] = ("fail", f"exit {code}, {verdict or 'see ' + os.path.relpath(log, PROJECT)}", seconds)
        print("\n".join("    " + line for line in tail), flush=True)
    print(f"{name}: {results[name][0]} ({seconds:.0f} s)", flush=True)

# Summary
lines = [f"{'step':16s} {'result':8s} {'seconds':>8s}  note"]
for name, (result, note, seconds) in results.items():
    lines.append(f"{name:16s} {result:8s} {seconds:8.0f}  {note}")
failed = [name for name, (result, _, _) in results.items() if result != "pass"]
lines.append(f"signoff_steps: {len(results) - len(failed)} of {len(results)} steps pass")
summary = "\n".join(lines) + "\n"
with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write(summary)
print(summary, end="")
sys.exit(1 if failed else 0)
