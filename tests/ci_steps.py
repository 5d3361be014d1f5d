# ---------------------------------------------------------------------------
# ci_steps.py
# The make ci steps, run side by side
# ---------------------------------------------------------------------------
import argparse
import contextlib
import os
import signal
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Run the steps of make ci side by side within a number of cores.")
parser.add_argument("--cores", type=int, default=len(os.sched_getaffinity(0)),
                    help="cores for all running steps together (default: the cores of this machine)")
parser.add_argument("--out", default=os.path.join(PROJECT, "build", "ci"), help="folder for the step logs")
parser.add_argument("--list", action="store_true", help="print the steps and stop")
args = parser.parse_args()

make = ["make", "--no-print-directory"]

# ===========================================================================
# Steps
# ===========================================================================
# Each step is a target of the top Makefile, with the steps that it needs and
# the cores that it keeps busy. flow-ci builds the block flow through its tie
# cells and release 1.2 through detailed placement, flow-ci-fix1 release 1.4
# from its repaired RTL, and flow-ci-compact the compact derivative, each
# through detailed placement at THREADS = 8 from their settings. The flows
# spend much of their time in single-threaded steps, so each counts 7 cores
# and two run side by side. The derivative starts from the block flow's
# netlist, so it follows flow-ci. A signoff step is given its cores as
# SIGNOFF_CORES. Steps start in this order once their needs have passed and
# their cores are free.
STEPS = [
    # name                      needs                             cores  signoff
    ("fix1-rtl",                [],                               1,     False),
    ("flow-ci",                 [],                               7,     False),
    ("flow-ci-fix1",            ["fix1-rtl"],                     7,     False),
    ("flow-ci-compact",         ["flow-ci"],                      7,     False),
    ("check-floorplan",         ["flow-ci"],                      1,     False),
    ("check-floorplan-fix1",    ["flow-ci-fix1"],                 1,     False),
    ("check-floorplan-compact", ["flow-ci-compact"],              1,     False),
    ("function-fix1",           ["fix1-rtl"],                     4,     True),
    ("function-block",          [],                               4,     True),
    ("function-pair",           [],                               3,     True),
    ("early-fix1",              ["flow-ci-fix1"],                 3,     True),
    ("early-block",             ["flow-ci"],                      3,     True),
    ("early-compact",           ["flow-ci-compact"],              3,     True),
    ("early-pair",              [],                               2,     True),
    ("formal-fix1",             ["fix1-rtl"],                     1,     False),
    ("formal-fix1-selftest",    ["fix1-rtl"],                     1,     False),
    ("activation-probe",        ["fix1-rtl"],                     1,     False),
    ("activation-probe-selftest", ["fix1-rtl"],                   1,     False),
    ("xcheck-fix1",             ["fix1-rtl"],                     1,     False),
    ("xcheck",                  [],                               1,     False),
    ("xcheck-selftest",         [],                               1,     False),
    ("model-test",              [],                               1,     False),
    ("cases-check",             [],                               1,     False),
    ("power-sources-check",     ["flow-ci", "flow-ci-compact"],   1,     False),
    ("power-sources-selftest",  ["flow-ci", "flow-ci-compact"],   1,     False),
    ("signoff-steps-selftest",  [],                               1,     False),
]


def command_of(name, cores, signoff):
    return make + [name] + ([f"SIGNOFF_CORES={cores}"] if signoff else [])


if args.list:
    for name, needs, cores, signoff in STEPS:
        print(f"{name:24s} needs {','.join(needs) or '-':24s} {cores:2d} cores  {' '.join(command_of(name, cores, signoff))}")
    sys.exit(0)

if args.cores < 1:
    sys.exit("ci_steps: --cores must be at least 1")

# A need must be an earlier step, so that no step can wait forever
for number, (name, needs, _, _) in enumerate(STEPS):
    earlier = {step[0] for step in STEPS[:number]}
    if set(needs) - earlier:
        sys.exit(f"ci_steps: {name} needs {sorted(set(needs) - earlier)}, which are not earlier steps")

# ===========================================================================
# Run
# ===========================================================================
os.makedirs(args.out, exist_ok=True)
begin = time.time()
waiting = list(STEPS)
running = {}
results = {}
free = args.cores


def stop(number, _frame):
    for process in running:
        with contextlib.suppress(ProcessLookupError):
            os.killpg(process.pid, signal.SIGTERM)
    print(f"ci_steps: stopped by signal {number}, {len(running)} running step(s) ended", flush=True)
    os._exit(128 + number)


signal.signal(signal.SIGINT, stop)
signal.signal(signal.SIGTERM, stop)


def finish(name, result, note, started, seconds, cores):
    results[name] = (result, note, started - begin, seconds, cores)


while waiting or running:
    # Start what is ready
    for step in list(waiting):
        name, needs, cores, signoff = step
        failed = [need for need in needs if need in results and results[need][0] != "pass"]
        if failed:
            waiting.remove(step)
            finish(name, "not run", f"after {','.join(failed)}", time.time(), 0.0, 0)
            print(f"{name}: not run, after {','.join(failed)}", flush=True)
            continue
        # A step wider than all the cores given runs once it fits alone.
        taken = min(cores, args.cores)
        if any(need not in results for need in needs) or taken > free:
            continue
        command = command_of(name, cores, signoff)
        log = open(os.path.join(args.out, name + ".log"), "w")
        process = subprocess.Popen(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        running[process] = (name, command, taken, time.time(), log)
        waiting.remove(step)
        free -= taken
        print(f"{name}: started at {time.time() - begin:.0f} s on {taken} core(s): {' '.join(command)}", flush=True)

    time.sleep(1)

    # Report what has ended
    for process in [process for process in running if process.poll() is not None]:
        name, command, taken, started, log = running.pop(process)
        log.close()
        free += taken
        seconds = time.time() - started
        result = "pass" if process.returncode == 0 else "fail"
        note = "" if result == "pass" else f"exit {process.returncode}, log {os.path.relpath(log.name, PROJECT)}"
        finish(name, result, note, started, seconds, taken)
        with open(log.name, errors="replace") as handle:
            text = handle.read()
        print(f"==== {name}: {' '.join(command)}", flush=True)
        print(text, end="" if text.endswith("\n") or not text else "\n")
        print(f"==== {name}: {result} ({seconds:.0f} s){', ' + note if note else ''}", flush=True)

# ===========================================================================
# Summary
# ===========================================================================
lines = [f"{'step':24s} {'result':8s} {'cores':>5s} {'start':>6s} {'seconds':>8s}  note"]
for name, _, _, _ in STEPS:
    result, note, start, seconds, cores = results[name]
    lines.append(f"{name:24s} {result:8s} {cores:5d} {start:6.0f} {seconds:8.0f}  {note}")
failed = [name for name, (result, *_) in results.items() if result != "pass"]
lines.append(f"ci: {len(results) - len(failed)} of {len(results)} steps pass in {time.time() - begin:.0f} s"
             + (f", failed or not run: {', '.join(failed)}" if failed else ""))
summary = "\n".join(lines) + "\n"
with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write(summary)
print(summary, end="", flush=True)
sys.exit(1 if failed else 0)
