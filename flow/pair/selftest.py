# ---------------------------------------------------------------------------
# selftest.py
# Pair layout and timing checks against good and broken inputs
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
check_name, source, scratch = sys.argv[1:4]
os.makedirs(scratch, exist_ok=True)
if not os.path.isfile(source):
    sys.exit(f"selftest: missing {source}")
failures = []


def run(arguments, expect_pass, says="", label=None, environment=None):
    label = label or os.path.basename(arguments[-1])
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=900,
                                env=dict(os.environ, **(environment or {})))
    except (OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"{label}: could not run ({error})")
        return ""
    output = result.stdout + result.stderr
    shown = [line for line in output.splitlines() if line.startswith(("FAIL", "Error", "check_", "endpoints"))]
    print(f"--- {label}: exit {result.returncode}")
    print("\n".join(shown[:8]))
    if expect_pass and result.returncode != 0:
        failures.append(f"{label}: the check failed on the good input")
    if not expect_pass and (result.returncode == 0 or says not in output):
        failures.append(f"{label}: the check did not fail with '{says}'")
    return output


def python_check(script, path):
    return [os.environ.get("PYTHON", "python3"), os.path.join(here, script), path]


def odb_check(script, path):
    return ["openroad", "-python", "-exit", os.path.join(here, script), path]


# ===========================================================================
# check_twins.py: one bm_out pin a track off its twin
# ===========================================================================
if check_name == "twins":
    text = open(source).read()
    pin = re.search(r"(  PIN bm_out_data\[5\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
    if pin is None:
        sys.exit("selftest: no shape of bm_out_data[5] in the LEF")
    moved = "{}{} {:.3f} {} {:.3f}{}".format(pin.group(1), pin.group(2), float(pin.group(3)) + 0.42,
                                             pin.group(4), float(pin.group(5)) + 0.42, pin.group(6))
    bad = os.path.join(scratch, "bm_out_moved.lef")
    with open(bad, "w") as target:
        target.write(text[:pin.start()] + moved + text[pin.end():])
    run(python_check("check_twins.py", source), True)
    run(python_check("check_twins.py", bad), False, "FAIL: bm_out_data[5] at y")

# ===========================================================================
# check_abutment.py: a gap at the seam, and a wire on an abutted net
# ===========================================================================
elif check_name == "abutment":
    import odb

    def load():
        db = odb.dbDatabase.create()
        odb.read_db(db, source)
        return db, db.getChip().getBlock()

    db, block = load()
    east = block.findInst("u_east")
    x, y = east.getLocation()
    east.setPlacementStatus("PLACED")
    east.setLocation(x + int(0.48 * block.getDbUnitsPerMicron()), y)
    east.setPlacementStatus("FIRM")
    gap = os.path.join(scratch, "seam_gap.odb")
    odb.write_db(db, gap)

    db, block = load()
    net = block.findInst("u_west").findITerm("bm_out_valid").getNet()
    box = block.findInst("u_east").findITerm("bm_in_valid").getBBox()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("Metal5"), "ROUTED")
    middle = (box.yMin() + box.yMax()) // 2
    encoder.addPoint(box.xMin() - 2000, middle)
    encoder.addPoint(box.xMin() + 2000, middle)
    encoder.end()
    routed = os.path.join(scratch, "abutted_net_routed.odb")
    odb.write_db(db, routed)

    run(odb_check("check_abutment.py", source), True)
    run(odb_check("check_abutment.py", gap), False, "does not touch")
    run(odb_check("check_abutment.py", routed), False, "has added routing")

# ===========================================================================
# check_tm2_spacing.py: a wide line 3 um beside a strap
# ===========================================================================
elif check_name == "tm2_spacing":
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer("TopMetal2")
    straps = [box for swire in block.findNet("VDD").getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer() == layer and box.getDX() > 100 * dbu]
    if not straps:
        sys.exit("selftest: no VDD strap on TopMetal2")
    strap = max(straps, key=lambda box: box.yMin())
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    low = strap.yMin() - 3 * dbu - 6 * dbu
    odb.dbSBox_create(swire, layer, strap.xMin(), low, strap.xMin() + 100 * dbu, low + 6 * dbu, "STRIPE")
    bad = os.path.join(scratch, "tm2_close_line.odb")
    odb.write_db(db, bad)
    run(odb_check("check_tm2_spacing.py", source), True)
    run(odb_check("check_tm2_spacing.py", bad), False, "FAIL: TM2.bR")

# ===========================================================================
# flat_timing.tcl: a hold margin just above the worst endpoint
# ===========================================================================
# Fast corner only. The margin is set 1 ps above the worst hold slack of the
# good run, so that exactly this endpoint must then fail.
elif check_name == "flat_timing":
    results = os.path.dirname(os.path.abspath(source))
    script = os.path.join(here, "flat_timing.tcl")
    timing = ["sta", "-no_init", "-exit", script]
    good_dir = os.path.join(scratch, "flat_timing_good")
    bad_dir = os.path.join(scratch, "flat_timing_hold_margin")
    for folder in (good_dir, bad_dir):
        os.makedirs(folder, exist_ok=True)
    settings = {"RESULTS_DIR": results, "CORNER": "fast"}

    output = run(timing, True, label="good input", environment=dict(settings, FLAT_TIMING_DIR=good_dir))
    worst = re.search(r"^endpoints hold +fast +func +timed +\d+  worst slack +(-?\d+\.\d+) ns  at (\S+)$",
                      output, re.M)
    if worst is None:
        failures.append("good input: no endpoint hold line for func at fast")
    else:
        slack, pin = float(worst.group(1)), worst.group(2)
        margin = f"{slack + 0.001:.3f}"
        print(f"worst hold {slack:.3f} ns at {pin}, margin {margin} ns")
        run(timing, False, f"FAIL: hold func at fast: endpoint {pin} slack {slack:.3f} ns",
            label=f"hold margin {margin} ns",
            environment=dict(settings, FLAT_TIMING_DIR=bad_dir, FLAT_HOLD_MARGIN=margin))

else:
    sys.exit(f"selftest: unknown check {check_name}")

for failure in failures:
    print(f"SELFTEST FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"selftest {check_name}: passes the good input and fails the broken ones")
