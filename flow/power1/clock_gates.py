# ---------------------------------------------------------------------------
# clock_gates.py
# Clock gate copies and leaf buffers sized by load
# ---------------------------------------------------------------------------
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from cfe_layout import pin_location, place_at_centre, settings  # noqa: E402
from clock_plan import PinCaps, group_load, groups_by_growth, setting  # noqa: E402

config = settings()
results = config["RESULTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "6_3_1_own_ties.odb"))
block = design.getBlock()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
gate_cell = config["CLOCK_GATE_CELL"]
leaf_cell = config["CLOCK_LEAF_CELL"]
wire_cap = float(config["CLOCK_WIRE_CAP"])
pin_cap = PinCaps(config, "TYP_CORNER")
limits = {
    "gate": (int(setting("CLOCK_GATE_MAX_FANOUT")), float(setting("CLOCK_GATE_MAX_LOAD")),
             round(float(setting("CLOCK_GATE_MAX_SPAN")) * dbu)),
    "leaf": (int(setting("CLOCK_LEAF_MAX_FANOUT")), float(setting("CLOCK_LEAF_MAX_LOAD")),
             round(float(setting("CLOCK_LEAF_MAX_SPAN")) * dbu)),
}


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getName() not in (gate_cell, leaf_cell)


# Each gate copy drives its registers directly, so a group is bounded by the
# gate's slew at the typical corner through its load, and by the fanout limit.
# Groups grow from a corner of the gate's registers by nearest neighbours,
# which packs scattered registers far better than halving their box.
def split_sinks(driver_pin, leaf_master, name, kind):
    net = driver_pin.getNet()
    sinks = [(iterm, *pin_location(iterm),
              pin_cap(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()))
             for iterm in net.getITerms()
             if iterm.isInputSignal() and is_register(iterm.getInst())]
    if not sinks:
        return []
    inputs = {pin: driver_pin.getInst().findITerm(pin).getNet()
              for pin in ("CLK", "GATE", "SCE")} if leaf_master is None else {"A": net}
    groups = groups_by_growth(sinks, *limits[kind][:2], limits[kind][2], wire_cap, dbu)
    first = 0
    if leaf_master is None:
        place_at_centre(driver_pin.getInst(), [item[:3] for item in groups[0]], core)
        first = 1
    for number, group in enumerate(groups[first:], first):
        master = leaf_master or driver_pin.getInst().getMaster()
        inst = odb.dbInst_create(block, master, f"{name}_{number}")
        for pin, input_net in inputs.items():
            inst.findITerm(pin).connect(input_net)
        leaf_net = odb.dbNet_create(block, f"{name}_{number}_net")
        leaf_net.setSigType("CLOCK")
        inst.findITerm("GCLK" if leaf_master is None else "X").connect(leaf_net)
        for item in group:
            item[0].disconnect()
            item[0].connect(leaf_net)
        place_at_centre(inst, [item[:3] for item in group], core)
    return groups


gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == gate_cell]
gate_groups = []
for gate in gates:
    gate_groups += split_sinks(gate.findITerm("GCLK"), None, gate.getName(), "gate")

leaf_master = design.getDb().findMaster(leaf_cell)
leaf_groups = []
for clock in config["CLOCK_PORTS"].split():
    leaf_groups += split_sinks(block.findBTerm(clock), leaf_master, f"{clock}_leaf", "leaf")

# Summary
for kind, groups in (("Clock gate copies", gate_groups), ("Leaf buffers", leaf_groups)):
    sizes = [len(group) for group in groups]
    loads = [group_load(group, wire_cap, dbu) for group in groups]
    print(f"{kind}: {len(groups)}, {sum(sizes)} registers, fanout {min(sizes)} to {max(sizes)} "
          f"(mean {sum(sizes) / len(sizes):.2f}), estimated load up to {1e3 * max(loads):.1f} fF")
print(f"Clock gates from synthesis: {len(gates)}")
design.writeDb(os.path.join(results, "6_4_clock_leaves.odb"))
