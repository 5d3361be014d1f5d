# ---------------------------------------------------------------------------
# gate_fit.py
# Clock gate copies and leaf buffers held to their load bound after
# legalization
# ---------------------------------------------------------------------------
# The groups of clock_gates.py are bounded with each driver at its group's
# centre. Legalization can push a driver away from a crowded group: a gate
# copy beside the east port registers moved 49 um, and its seven registers
# read 155.7 ps of clock slew at typical against 150 ps (run 24), at 31.6 fF
# estimated from its legalized place. Each driver whose load, estimated from
# its legalized position, exceeds its bound by more than a tolerance has its
# registers halved along the longer side of their box, the second half on a
# copy of its own, and is legalized again, for a few rounds.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from cfe_layout import pin_location, place_at_centre, settings  # noqa: E402
from clock_plan import PinCaps, setting, spanning_length  # noqa: E402

ROUNDS = 3

config = settings()
results = config["RESULTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "6_6_detail_place.odb"))
block = design.getBlock()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
wire_cap = float(config["CLOCK_WIRE_CAP"])
tolerance = 1 + float(setting("CLOCK_FIT_TOLERANCE_PCT")) / 100
pin_cap = PinCaps(config, "TYP_CORNER")
kinds = {
    config["CLOCK_GATE_CELL"]: ("GCLK", ("CLK", "GATE", "SCE"), float(setting("CLOCK_GATE_MAX_LOAD"))),
    config["CLOCK_LEAF_CELL"]: ("X", ("A",), float(setting("CLOCK_LEAF_MAX_LOAD"))),
}


def driver_load(inst):
    """Sinks (iterm, x, y, cap) and the load estimate of a driver at its present place, in pF."""
    output = inst.findITerm(kinds[inst.getMaster().getName()][0])
    net = output.getNet()
    if net is None:
        return [], 0.0
    sinks = [(iterm, *pin_location(iterm),
              pin_cap(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()))
             for iterm in net.getITerms() if iterm.isInputSignal()]
    points = [item[1:3] for item in sinks] + [pin_location(output)]
    return sinks, sum(item[3] for item in sinks) + wire_cap * spanning_length(points) / dbu


def split(inst, sinks, number):
    """Moves the far half of the sinks to a copy of the driver; returns the copy."""
    output_pin, inputs, _ = kinds[inst.getMaster().getName()]
    xs = [item[1] for item in sinks]
    ys = [item[2] for item in sinks]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(sinks, key=lambda item: (item[axis], item[3 - axis]))
    half = len(ordered) // 2
    first, second = ordered[:half], ordered[half:]
    name = f"{inst.getName()}_fit{number}"
    copy = odb.dbInst_create(block, inst.getMaster(), name)
    for pin in inputs:
        net = inst.findITerm(pin).getNet()
        if net is None:
            sys.exit(f"{inst.getName()}/{pin} is not connected")
        copy.findITerm(pin).connect(net)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    copy.findITerm(output_pin).connect(net)
    for item in second:
        item[0].disconnect()
        item[0].connect(net)
    place_at_centre(inst, [item[:3] for item in first], core)
    place_at_centre(copy, [item[:3] for item in second], core)
    return copy




def is_clock_driver(inst):
    """A clock gate copy, or a leaf buffer on a clock net (repair buffers share its master)."""
    master = inst.getMaster().getName()
    if master == config["CLOCK_GATE_CELL"]:
        return True
    if master != config["CLOCK_LEAF_CELL"]:
        return False
    net = inst.findITerm(kinds[master][0]).getNet()
    return net is not None and net.getSigType() == "CLOCK"


drivers = [inst for inst in block.getInsts() if is_clock_driver(inst)]
print(f"Clock drivers: {len(drivers)}")
copies = 0
for round_number in range(1, ROUNDS + 2):
    over = []
    for inst in drivers:
        sinks, load = driver_load(inst)
        if len(sinks) > 1 and load > tolerance * kinds[inst.getMaster().getName()][2]:
            over.append((inst, sinks, load))
    print(f"Round {round_number}: {len(over)} drivers over their load bound"
          + (f", worst {1e3 * max(item[2] for item in over):.1f} fF" if over else ""))
    if not over:
        break
    if round_number > ROUNDS:
        sys.exit(f"{len(over)} clock drivers still over their load bound after {ROUNDS} rounds")
    for inst, sinks, load in over:
        print(f"  {inst.getName()}: {len(sinks)} sinks, {1e3 * load:.1f} fF")
        drivers.append(split(inst, sinks, round_number))
        copies += 1
    design.evalTclString("detailed_placement")
    design.evalTclString("optimize_mirroring")

design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")
worst = max(driver_load(inst)[1] for inst in drivers)
print(f"Clock driver copies added: {copies}; worst estimated load {1e3 * worst:.1f} fF")
design.writeDb(os.path.join(results, "6_7_gate_fit.odb"))
