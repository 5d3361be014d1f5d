# ---------------------------------------------------------------------------
# signoff_steps.py
# Every level from RTL to GDS, sign-off and own checks
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import os
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Build both levels to GDS and run sign-off and the own checks.")
parser.add_argument("--release", choices=["1.4", "compact", "1.2", "1.1"], default="1.4",
                    help="the release whose steps run (compact: the compact derivative beside 1.2)")
parser.add_argument("--jobs", type=int, default=6, help="parallel checks of each sign-off run")
parser.add_argument("--cores", type=int, default=len(os.sched_getaffinity(0)),
                    help="cores for all running steps together (default: the cores of this machine)")
parser.add_argument("--out", help="folder for the logs and the summary (default build/signoff_steps for 1.4, "
                                  "else build/signoff_steps_RELEASE)")
parser.add_argument("--only", help="comma-separated step names")
parser.add_argument("--list", action="store_true", help="print the steps and stop")
parser.add_argument("--selftest", action="store_true",
                    help="check the rule for an accepted OPEN verdict on good and bad pending lists, and stop")
args = parser.parse_args()

make = ["make", "--no-print-directory"]
pyroad = ["openroad", "-python", "-exit"]
build = os.path.join(PROJECT, "build")
signoff_out = os.path.join(build, "signoff")
block = os.path.join(build, "selenga_cfe")
eco1 = os.path.join(build, "selenga_cfe_eco1")
power1 = os.path.join(build, "selenga_cfe_power1")
compact = os.path.join(build, "selenga_cfe_compact")
fix1 = os.path.join(build, "selenga_cfe_fix1")
fix1_base = os.path.join(build, "selenga_cfe_fix1_base")


def signoff_run(name, *extra, out=None):
    return ["signoff", "run", f"signoff/{name}.toml", "-j", str(args.jobs),
            "--out", os.path.join(signoff_out, out or name), *extra]


def sources_check(odb):
    return pyroad + ["flow/power_sources.py", odb, "signoff/selenga_cfe_sources.toml", "--check"]


def pair_make(target, settings):
    return make + ["-C", "flow/pair", target, *settings]


# ===========================================================================
# Steps
# ===========================================================================
# Each step names the steps that it needs and the cores that it keeps busy.
# A step starts once its needs have passed and its cores are free, in the
# order of the list; a step whose need failed is not run, and counts as a
# failure. While a step whose needs have passed waits for cores, no later
# step starts, so that a row of short checks cannot keep a flow or a sign-off
# waiting. The flows, the ECO and the views run at their own pinned thread
# counts, and a sign-off run of -j 6 is counted as 5 cores, since most of its
# checks wait on one tool at a time. The antenna deck asks for 8 threads but
# keeps about one core busy, so a probe counts 2.

# Release 1.2
# The 1.2 flow copies the tie cells of the block flow, so a step of its own
# builds them before the two flows go on side by side. Release 1.2 keeps the
# floorplan and scan chains of the block flow, and its sign-off starts from
# the database of ECO 1. Both flows are pinned at 8 threads but spend much of
# their time in single-threaded steps, so each counts 7 cores and the two run
# side by side.
scan_odb = os.path.join(block, "3_scan.odb")
final_1_2 = os.path.join(power1, "7_final.odb")

STEPS_1_2 = [
    # name              needs                         cores  command
    ("ties",            [],                           8,     make + ["-C", "flow", "ties"]),
    ("power1",          ["ties"],                     7,     make + ["power1"]),
    ("block",           ["ties"],                     7,     make + ["-C", "flow", "all"]),
    ("eco1",            ["block"],                    4,     make + ["eco1"]),
    ("power_sources",   ["power1"],                   1,     sources_check(final_1_2)),
    ("floorplan",       ["power1"],                   1,     pyroad + ["flow/check_floorplan.py", scan_odb, final_1_2, "--routed",
                                                                       "--chains", os.path.join(block, "scan_chains.txt")]),
    ("floorplan_self",  ["power1"],                   1,     pyroad + ["flow/check_floorplan_selftest.py", scan_odb, final_1_2,
                                                                       "--scratch", os.path.join(build, "checks", "floorplan_power1")]),
    ("scan_shift",      ["power1"],                   1,     make + ["scan-shift", "scan-shift-selftest",
                                                                     "SCAN_NETLIST=" + os.path.join(power1, "7_final.v")]),
    ("xcheck",          [],                           1,     make + ["xcheck", "xcheck-selftest"]),
    ("formal",          [],                           1,     make + ["formal", "formal-selftest"]),
    ("clock_slew",      ["power1"],                   1,     make + ["-C", "flow/power1", "clock-slew", "clock-slew-selftest"]),
    ("vote_loop",       ["power1"],                   1,     make + ["-C", "flow/power1", "vote-loop"]),
    ("power1_signoff",  ["eco1", "power1"],           5,     signoff_run("selenga_cfe_power1")),
    ("views",           ["power1"],                   3,     make + ["views"]),
    ("liberty_self",    ["views"],                    3,     make + ["-C", "flow/views", "check-liberty-selftest",
                                                                     "BLOCK_RESULTS=" + power1]),
    ("power1_antenna",  ["power1"],                   2,     make + ["antenna-probe-power1"]),
    ("antenna_release", ["block"],                    2,     make + ["antenna-probe-release"]),
    ("pair",            ["views"],                    3,     make + ["-C", "flow/pair", "all"]),
    ("pair_self",       ["pair"],                     3,     make + ["-C", "flow/pair", "selftest"]),
    ("flat_timing",     ["pair"],                     1,     make + ["-C", "flow/pair", "flat-timing"]),
    ("pair_antenna",    ["pair"],                     2,     make + ["antenna-probe-pair-power1"]),
    ("pair_signoff",    ["pair", "power1_signoff"],   5,     signoff_run("selenga_cfe_pair", out="selenga_cfe_pair-1.2")),
]

# Release 1.1
# The views and the pair of 1.1 have folders of their own, and the pair's
# sign-off reads them and the run of ECO 1 through its [vars].
VIEWS_1_1 = ["BLOCK_RESULTS=" + eco1, "VIEWS_RESULTS=" + os.path.join(build, "selenga_cfe_views_1.1"),
             "VIEWS_SCRATCH=" + os.path.join(build, "views_scratch_1.1")]
PAIR_1_1 = ["BLOCK_VIEWS=" + os.path.join(build, "selenga_cfe_views_1.1"),
            "RESULTS_DIR=" + os.path.join(build, "selenga_cfe_pair_1.1"),
            "SCRATCH_DIR=" + os.path.join(build, "pair_scratch_1.1")]
PAIR_VARS_1_1 = ["-D", "release=1.1", "-D", "results=build/selenga_cfe_pair_1.1",
                 "-D", "block_views=build/selenga_cfe_views_1.1",
                 "-D", "block_report=build/signoff/selenga_cfe_eco1/report.json"]

STEPS_1_1 = [
    # name              needs                       cores  command
    ("block",           [],                         8,     make + ["-C", "flow", "all"]),
    ("floorplan",       ["block"],                  1,     make + ["-C", "flow", "check-floorplan", "ROUTED=1"]),
    ("floorplan_self",  ["block"],                  1,     make + ["-C", "flow", "check-floorplan-selftest", "ROUTED=1",
                                                            "SELFTEST_DIR=" + os.path.join(build, "checks", "floorplan")]),
    ("power_sources",   ["block"],                  1,     sources_check(os.path.join(block, "7_final.odb"))),
    ("scan_shift",      ["block"],                  1,     make + ["scan-shift", "scan-shift-selftest", "SCAN_NETLIST="]),
    ("xcheck",          [],                         1,     make + ["xcheck", "xcheck-selftest"]),
    ("formal",          [],                         1,     make + ["formal", "formal-selftest"]),
    ("eco1",            ["block"],                  4,     make + ["eco1"]),
    ("block_signoff",   ["block"],                  5,     signoff_run("selenga_cfe")),
    ("eco1_sources",    ["eco1"],                   1,     sources_check(os.path.join(eco1, "7_final.odb"))),
    ("eco1_signoff",    ["eco1"],                   5,     signoff_run("selenga_cfe_eco1")),
    ("views",           ["eco1"],                   3,     make + ["views-1.1"]),
    ("liberty_self",    ["views"],                  3,     make + ["-C", "flow/views", "check-liberty-selftest", *VIEWS_1_1]),
    ("eco1_antenna",    ["eco1"],                   2,     make + ["antenna-probe-eco1"]),
    ("antenna_release", ["block"],                  2,     make + ["antenna-probe-release"]),
    ("pair",            ["views"],                  3,     make + ["-C", "flow/pair", "all", *PAIR_1_1]),
    ("pair_self",       ["pair"],                   3,     make + ["-C", "flow/pair", "selftest", *PAIR_1_1]),
    ("flat_timing",     ["pair"],                   1,     make + ["-C", "flow/pair", "flat-timing", *PAIR_1_1]),
    ("pair_antenna",    ["pair"],                   2,     make + ["antenna-probe-pair-eco1"]),
    ("pair_signoff",    ["pair", "eco1_signoff"],   5,     signoff_run("selenga_cfe_pair", *PAIR_VARS_1_1,
                                                                       out="selenga_cfe_pair-1.1")),
]

# The compact derivative
# Every step of 1.2 and the compact derivative's own. The derivative starts
# from the block flow's synthesized netlist, which the ties step leaves, and
# its sign-off starts from the final database of 1.2. Three flows of 7 cores
# do not fit on 15, so the 1.2 and derivative flows go first and the block
# flow takes the cores of the first to end. With the step times of run 26
# and about 45 minutes for each of the derivative's flow and sign-off, the
# run then ends after about 116 minutes, on the chain from the block flow
# through ECO 1 and the two sign-offs of 1.2, within a minute of the best
# order of the three flows. The sign-offs and the pairs are listed before the
# short checks, so that they take the cores first.
views_compact = os.path.join(build, "selenga_cfe_views_compact")
VIEWS_COMPACT = ["BLOCK_RESULTS=" + compact, "VIEWS_RESULTS=" + views_compact,
                 "VIEWS_SCRATCH=" + os.path.join(build, "views_scratch_compact")]
PAIR_COMPACT = ["BLOCK_VIEWS=" + views_compact,
                "RESULTS_DIR=" + os.path.join(build, "selenga_cfe_pair_compact"),
                "SCRATCH_DIR=" + os.path.join(build, "pair_scratch_compact")]
PAIR_VARS_COMPACT = ["-D", "release=compact", "-D", "results=build/selenga_cfe_pair_compact",
                     "-D", "block_views=build/selenga_cfe_views_compact",
                     "-D", "block_report=build/signoff/selenga_cfe_compact/report.json"]

# The derivative has chains of its own, so the scan shift reads its chain
# list from base/, and both runs write to folders of their own to run beside
# those of 1.2
SCAN_COMPACT = ["--results", os.path.join(compact, "base"), "--netlist", os.path.join(compact, "7_final.v")]

STEPS_COMPACT = [
    # name                    needs                                cores  command
    ("compact",                ["ties"],                            7,     make + ["compact"]),
    ("compact_signoff",        ["compact", "power1"],               5,     signoff_run("selenga_cfe_compact")),
    ("compact_views",          ["compact"],                         3,     make + ["views-compact"]),
    ("compact_pair",           ["compact_views"],                   3,     make + ["-C", "flow/pair", "all", *PAIR_COMPACT]),
    ("compact_pair_signoff",   ["compact_pair", "compact_signoff"], 5,     signoff_run("selenga_cfe_pair", *PAIR_VARS_COMPACT,
                                                                                       out="selenga_cfe_pair-compact")),
    ("compact_floorplan",      ["compact"],                         1,     make + ["-C", "flow/compact", "check-floorplan", "ROUTED=1"]),
    ("compact_floorplan_self", ["compact"],                         1,     make + ["-C", "flow/compact", "check-floorplan-selftest", "ROUTED=1"]),
    ("compact_stages",         ["compact"],                         1,     make + ["-C", "flow/compact", "check-stages"]),
    ("compact_stages_self",    ["compact"],                         1,     make + ["-C", "flow/compact", "check-stages-selftest"]),
    ("compact_grid_self",      ["compact"],                         1,     make + ["-C", "flow/compact", "grid-selftest"]),
    ("compact_held_self",      ["compact"],                         1,     make + ["-C", "flow/compact", "held-nets-selftest"]),
    ("compact_sources",        ["compact"],                         1,     make + ["power-sources-check", "power-sources-selftest"]),
    ("compact_scan_shift",     ["compact"],                         1,     ["python3", "tests/scan/scan_shift.py", *SCAN_COMPACT,
                                                                             "--out", os.path.join(build, "checks", "scan_compact")]),
    ("compact_scan_self",      ["compact"],                         1,     ["python3", "tests/scan/scan_shift_selftest.py", *SCAN_COMPACT,
                                                                             "--out", os.path.join(build, "checks", "scan_selftest_compact")]),
    ("compact_clock_slew",     ["compact"],                         1,     make + ["-C", "flow/compact", "clock-slew", "clock-slew-selftest"]),
    ("compact_vote_loop",      ["compact"],                         1,     make + ["-C", "flow/compact", "vote-loop"]),
    ("compact_liberty_self",   ["compact_views"],                   3,     make + ["-C", "flow/views", "check-liberty-selftest", *VIEWS_COMPACT]),
    ("compact_pair_self",      ["compact_pair"],                    3,     make + ["-C", "flow/pair", "selftest", *PAIR_COMPACT]),
    ("compact_flat_timing",    ["compact_pair"],                    1,     make + ["-C", "flow/pair", "flat-timing", *PAIR_COMPACT]),
    ("compact_antenna",        ["compact"],                         2,     make + ["antenna-probe-compact"]),
    ("compact_pair_antenna",   ["compact_pair"],                    2,     make + ["antenna-probe-pair-compact"]),
]

ORDER_COMPACT = [
    "ties", "power1", "compact", "block", "eco1", "power1_signoff", "compact_signoff",
    "views", "compact_views", "pair", "compact_pair", "pair_signoff", "compact_pair_signoff",
    "xcheck", "formal", "power_sources", "floorplan", "floorplan_self", "scan_shift", "clock_slew", "vote_loop",
    "compact_floorplan", "compact_floorplan_self", "compact_stages", "compact_stages_self", "compact_grid_self",
    "compact_held_self", "compact_sources", "compact_scan_shift", "compact_scan_self", "compact_clock_slew",
    "compact_vote_loop", "liberty_self", "compact_liberty_self", "pair_self", "flat_timing", "compact_pair_self",
    "compact_flat_timing", "power1_antenna", "antenna_release", "pair_antenna", "compact_antenna",
    "compact_pair_antenna",
]
steps_by_name = {step[0]: step for step in STEPS_1_2 + STEPS_COMPACT}
if sorted(ORDER_COMPACT) != sorted(steps_by_name):
    sys.exit("signoff_steps: the order of the compact set does not list every step of 1.2 and the derivative once")
STEPS_COMPACT_SET = [steps_by_name[name] for name in ORDER_COMPACT]

# Release 1.4
# The repaired RTL through the flow of 1.2, its sign-off, views, pair and
# own checks. Its [frozen] table starts from the final database of 1.2, so
# release 1.2 is built and signed off again beside it, from the block flow
# through ECO 1. The repair flow has a base of its own and starts at once.
# The 1.2 flow, which the sign-off of 1.4 waits for, takes the cores that
# the tie cells leave, and the block flow those of the first flow to end.
views_fix1 = os.path.join(build, "selenga_cfe_views_1.4")
VIEWS_FIX1 = ["BLOCK_RESULTS=" + fix1, "VIEWS_RESULTS=" + views_fix1,
              "VIEWS_SCRATCH=" + os.path.join(build, "views_scratch_1.4")]
PAIR_FIX1 = ["BLOCK_VIEWS=" + views_fix1,
             "RESULTS_DIR=" + os.path.join(build, "selenga_cfe_pair_1.4"),
             "SCRATCH_DIR=" + os.path.join(build, "pair_scratch_1.4"),
             "DESIGN_JSON=" + os.path.join(PROJECT, "designs", "selenga_cfe_pair_fix1.json")]
PAIR_VARS_FIX1 = ["-D", "release=1.4", "-D", "results=build/selenga_cfe_pair_1.4",
                  "-D", "block_views=build/selenga_cfe_views_1.4",
                  "-D", "block_report=build/signoff/selenga_cfe_fix1/report.json",
                  "-D", "pair_design=designs/selenga_cfe_pair_fix1.json"]
SCAN_FIX1 = ["--results", fix1_base, "--netlist", os.path.join(fix1, "7_final.v")]

STEPS_FIX1 = [
    # name                  needs                              cores  command
    ("fix1_rtl",            [],                                1,     make + ["fix1-rtl"]),
    ("ties",                [],                                8,     make + ["-C", "flow", "ties"]),
    ("fix1",                ["fix1_rtl"],                      7,     make + ["fix1"]),
    ("power1",              ["ties"],                          7,     make + ["power1"]),
    ("block",               ["ties"],                          7,     make + ["-C", "flow", "all"]),
    ("eco1",                ["block"],                         4,     make + ["eco1"]),
    ("fix1_signoff",        ["fix1", "power1"],                5,     signoff_run("selenga_cfe_fix1")),
    ("power1_signoff",      ["eco1", "power1"],                5,     signoff_run("selenga_cfe_power1")),
    ("fix1_views",          ["fix1"],                          3,     make + ["views-1.4"]),
    ("fix1_pair",           ["fix1_views"],                    3,     pair_make("all", PAIR_FIX1)),
    ("fix1_pair_signoff",   ["fix1_pair", "fix1_signoff"],     5,     signoff_run("selenga_cfe_pair", *PAIR_VARS_FIX1,
                                                                                  out="selenga_cfe_pair-1.4")),
    ("fix1_formal",         ["fix1_rtl"],                      1,     make + ["formal", "formal-selftest", "formal-fix1",
                                                                             "formal-fix1-selftest"]),
    ("fix1_xcheck",         ["fix1_rtl"],                      1,     make + ["xcheck-fix1", "xcheck-fix1-selftest"]),
    ("fix1_activation",     ["fix1_rtl"],                      1,     make + ["activation-probe", "activation-probe-selftest"]),
    ("fix1_sources",        ["fix1"],                          1,     sources_check(os.path.join(fix1, "7_final.odb"))),
    ("fix1_floorplan",      ["fix1"],                          1,     make + ["-C", "flow/fix1", "check-floorplan", "ROUTED=1"]),
    ("fix1_floorplan_self", ["fix1"],                          1,     make + ["-C", "flow/fix1", "check-floorplan-selftest", "ROUTED=1"]),
    ("fix1_scan_shift",     ["fix1"],                          1,     ["python3", "tests/scan/scan_shift.py", *SCAN_FIX1,
                                                                       "--out", os.path.join(build, "checks", "scan_fix1")]),
    ("fix1_scan_self",      ["fix1"],                          1,     ["python3", "tests/scan/scan_shift_selftest.py", *SCAN_FIX1,
                                                                       "--out", os.path.join(build, "checks", "scan_selftest_fix1")]),
    ("fix1_clock_slew",     ["fix1"],                          1,     make + ["-C", "flow/fix1", "clock-slew", "clock-slew-selftest"]),
    ("fix1_vote_loop",      ["fix1"],                          1,     make + ["-C", "flow/fix1", "vote-loop"]),
    ("fix1_liberty_self",   ["fix1_views"],                    3,     make + ["-C", "flow/views", "check-liberty-selftest", *VIEWS_FIX1]),
    ("fix1_pair_self",      ["fix1_pair"],                     3,     pair_make("selftest", PAIR_FIX1)),
    ("fix1_flat_timing",    ["fix1_pair"],                     1,     pair_make("flat-timing", PAIR_FIX1)),
    ("fix1_antenna",        ["fix1"],                          2,     make + ["antenna-probe-fix1"]),
    ("fix1_pair_antenna",   ["fix1_pair"],                     2,     make + ["antenna-probe-pair-fix1"]),
]

STEP_SETS = {"1.4": STEPS_FIX1, "compact": STEPS_COMPACT_SET, "1.2": STEPS_1_2, "1.1": STEPS_1_1}

# A need must be an earlier step of its set, so that no step can wait forever
for release, steps in STEP_SETS.items():
    for number, (name, needs, _, _) in enumerate(steps):
        later = set(needs) - {step[0] for step in steps[:number]}
        if later:
            sys.exit(f"signoff_steps: {name} of release {release} needs {sorted(later)}, which are not earlier steps")

# An OPEN verdict
# signoff ends OPEN when all that failed is on the pending list. For the pair,
# whose hold, parasitics and port buffers the command cannot judge through the
# block models, that is accepted only while every pending row of the pair is a
# 'tool:' row. Rows narrowed to one release of the pair (selenga_cfe_pair-1.1)
# count for every release. The releases that keep the frozen RTL fail run
# test=apply on its two faults, which release 1.4 repairs, and the coverage
# and mutant checks that need every run to pass, so their runs are accepted
# OPEN while every other row of theirs is a 'tool:' row. Any other
# OPEN verdict fails the step, and the runs of release 1.4 must pass.
OPEN_ACCEPTED = {"pair_signoff": "selenga_cfe_pair", "compact_pair_signoff": "selenga_cfe_pair",
                 "fix1_pair_signoff": "selenga_cfe_pair", "power1_signoff": "selenga_cfe_power1",
                 "eco1_signoff": "selenga_cfe_eco1", "block_signoff": "selenga_cfe"}
FROZEN_RTL_ITEMS = ["bench:run/test=apply", "gatesim:*/test=apply", "mutants:run", "coverage:run"]


def pending_rows(path, design):
    """Return the (item, reason) rows of a pending list that name design."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: a row needs an item and a reason")
            item, reason = parts[0], parts[1].strip()
            name = item.split(":", 1)[0]
            if fnmatch.fnmatchcase(design, name) or name.startswith(design + "-"):
                rows.append((item, reason))
    return rows


def open_accepted(step, path):
    """Return (accepted, note) for an OPEN verdict of step under the pending list at path."""
    design = OPEN_ACCEPTED.get(step)
    if design is None:
        return False, "OPEN is not accepted for this step"
    rows = pending_rows(path, design)
    if not rows:
        return False, f"no pending row names {design}"
    frozen = set()
    if design != "selenga_cfe_pair":
        frozen = {f"{design}:{item}" for item in FROZEN_RTL_ITEMS}
    others = [item for item, reason in rows if not reason.startswith("tool:") and item not in frozen]
    if others:
        return False, f"pending rows of {design} without 'tool:': {', '.join(others)}"
    kept = len([item for item, _ in rows if item in frozen])
    return True, f"{len(rows)} pending rows of {design}, " + (f"{kept} of the frozen RTL, the rest 'tool:'" if kept
                                                               else "all 'tool:'")


if args.selftest:
    import tempfile
    pending = os.path.join(PROJECT, "signoff", "pending")
    good = True
    for step in OPEN_ACCEPTED:
        accepted, note = open_accepted(step, pending)
        print(f"signoff_steps selftest: signoff/pending for {step}: {'accepted' if accepted else 'refused'} ({note})")
        good = good and accepted
    bad_cases = {
        "a row without tool:": "{design}:size                the design plans no cell count\n",
        "no row of the design": "lock_cells  the locked limits plan 64000 cells\n",
        "a row with no reason": "{design}:size\n",
        "a row of one release without tool:": "{design}-compact:size  the design plans no cell count\n",
        "a row of another bench run": "{design}:bench:run/test=workload  the workload fails\n",
    }
    caught = 0
    for label, extra in bad_cases.items():
        for step, design in OPEN_ACCEPTED.items():
            with tempfile.NamedTemporaryFile("w", suffix=".pending", delete=False) as handle:
                if label != "no row of the design":
                    handle.write(open(pending).read())
                handle.write(extra.format(design=design))
            try:
                accepted, why = open_accepted(step, handle.name)
            except ValueError as error:
                accepted, why = False, str(error)
            os.unlink(handle.name)
            print(f"signoff_steps selftest: {label}, {step}: {'accepted, NOT caught' if accepted else 'refused'} ({why})")
            caught += not accepted
    # The block's runs of every release must never end OPEN
    block_runs = sorted({name for steps in STEP_SETS.values() for name, _, _, command in steps
                         if command[0] == "signoff" and name not in OPEN_ACCEPTED})
    for name in block_runs:
        block_ok, why = open_accepted(name, pending)
        print(f"signoff_steps selftest: OPEN of {name}: {'accepted, NOT caught' if block_ok else 'refused'} ({why})")
        caught += not block_ok
    if not good or not block_runs or caught != len(bad_cases) * len(OPEN_ACCEPTED) + len(block_runs):
        sys.exit("signoff_steps selftest: FAIL")
    print(f"signoff_steps selftest: {caught} bad cases refused, the project's list accepted")
    sys.exit(0)

STEPS = STEP_SETS[args.release]
WIDTH = max(16, *(len(step[0]) for step in STEPS))
if args.out is None:
    args.out = os.path.join(build, "signoff_steps" + ("" if args.release == "1.4" else "_" + args.release))

if args.list:
    print(f"release {args.release}")
    for name, needs, cores, command in STEPS:
        print(f"{name:{WIDTH}s} needs {','.join(needs) or '-':34s} {cores:2d} cores  {' '.join(command)}")
    sys.exit(0)

chosen = set(args.only.split(",")) if args.only else {name for name, _, _, _ in STEPS}
unknown = chosen - {name for name, _, _, _ in STEPS}
if unknown:
    sys.exit(f"signoff_steps: unknown steps {sorted(unknown)}")

os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
results = {}
waiting = [step for step in STEPS if step[0] in chosen]
running = {}
free = args.cores


def verdict_of(name, command, code, log, seconds):
    verdict = ""
    if command[0] == "signoff":
        with open(log) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
    if code == 0 and verdict.startswith("SIGNOFF OPEN"):
        accepted, note = open_accepted(name, os.path.join(PROJECT, "signoff", "pending"))
        return ("open" if accepted else "fail", f"{verdict}; {note}", seconds)
    if code == 0 and (verdict == "" or verdict.startswith("SIGNOFF PASS")):
        return ("pass", verdict, seconds)
    if code == 0:
        return ("fail", verdict, seconds)
    with open(log) as handle:
        tail = [line.rstrip() for line in handle.readlines()[-12:]]
    print("\n".join("    " + line for line in tail), flush=True)
    return ("fail", f"exit {code}, {verdict or 'see ' + os.path.relpath(log, PROJECT)}", seconds)


while waiting or running:
    held = False
    for step in list(waiting):
        name, needs, cores, command = step
        missing = [need for need in needs if need in chosen and need in results and results[need][0] != "pass"]
        if missing:
            waiting.remove(step)
            results[name] = ("not run", f"after {','.join(missing)}", 0.0)
            print(f"{name}: not run, after {','.join(missing)}", flush=True)
            continue
        taken = min(cores, args.cores)
        if any(need in chosen and need not in results for need in needs):
            continue
        if held or taken > free:
            held = True
            continue
        log = os.path.join(args.out, "logs", name + ".log")
        handle = open(log, "w")
        process = subprocess.Popen(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL)
        running[process] = (name, command, taken, time.time(), log, handle)
        waiting.remove(step)
        free -= taken
        print(f"{name}: {' '.join(command)}", flush=True)
    if not running:
        break
    time.sleep(2)
    for process in [process for process in running if process.poll() is not None]:
        name, command, taken, start, log, handle = running.pop(process)
        handle.close()
        free += taken
        results[name] = verdict_of(name, command, process.returncode, log, time.time() - start)
        print(f"{name}: {results[name][0]} ({results[name][2]:.0f} s)", flush=True)

# Summary
lines = [f"{'step':{WIDTH}s} {'result':8s} {'seconds':>8s}  note"]
for name, (result, note, seconds) in sorted(results.items(), key=lambda item: [step[0] for step in STEPS].index(item[0])):
    lines.append(f"{name:{WIDTH}s} {result:8s} {seconds:8.0f}  {note}")
failed = [name for name, (result, _, _) in results.items() if result not in ("pass", "open")]
opened = [name for name, (result, _, _) in results.items() if result == "open"]
lines.append(f"signoff_steps: {len(results) - len(failed) - len(opened)} of {len(results)} steps pass"
             + (f", {len(opened)} open on accepted pending rows ({', '.join(opened)})" if opened else "")
             + (f", {len(failed)} failed" if failed else ""))
summary = "\n".join(lines) + "\n"
with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write(summary)
print(summary, end="")
sys.exit(1 if failed else 0)
