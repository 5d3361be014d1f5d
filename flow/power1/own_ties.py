# ---------------------------------------------------------------------------
# own_ties.py
# Own tie cells for SRAM pins gated on Metal3
# ---------------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from cfe_layout import pin_location, place_at_centre, settings  # noqa: E402

config = settings()
results = config["RESULTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "6_3_ties.odb"))
db = design.getDb()
block = design.getBlock()
core = block.getCoreArea()


# SRAM inputs whose gate the abstract declares on Metal3 only
def metal3_gated_pins(path):
    pins = set()
    gates = {}
    name = None
    for line in open(path):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            name = start.group(1)
            gates[name] = set()
        gate = re.match(r"\s*ANTENNAGATEAREA\s+[\d.]+\s+LAYER\s+(\S+)", line)
        if gate and name:
            gates[name].add(gate.group(1))
    for pin, layers in gates.items():
        if layers and "Metal1" not in layers and "Metal2" not in layers:
            pins.add(pin)
    return pins


gated = {macro: metal3_gated_pins(os.path.join(config["SRAM_DIR"], "lef", f"{macro}.lef"))
         for macro in config["SRAM_MACROS"].split()}
if not all(gated.values()):
    sys.exit("no Metal3-gated pin found in an SRAM abstract")

# A Metal2 link from such a pin to a pin gated on Metal2 puts the first pin's
# own Metal2 on the second gate before the tie cell joins, so each one on a
# tie net gets a tie cell of its own beside it
ties = {config["TIEHI_CELL"].split()[0]: config["TIEHI_CELL"].split()[1],
        config["TIELO_CELL"].split()[0]: config["TIELO_CELL"].split()[1]}
moved = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.getName() not in ties:
        continue
    net = inst.findITerm(ties[master.getName()]).getNet()
    if net is None:
        continue
    for iterm in list(net.getITerms()):
        load = iterm.getInst()
        pins = gated.get(load.getMaster().getName(), set())
        if iterm.getMTerm().getName() not in pins:
            continue
        own = odb.dbInst_create(block, master, f"tie_own_{moved}")
        own_net = odb.dbNet_create(block, f"tie_own_{moved}_net")
        own.findITerm(ties[master.getName()]).connect(own_net)
        location = pin_location(iterm)
        iterm.disconnect()
        iterm.connect(own_net)
        place_at_centre(own, [(iterm, *location)], core)
        moved += 1
    if not [iterm for iterm in net.getITerms() if iterm.getInst() != inst] and not net.getBTerms():
        odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)

print(f"Own tie cells: {moved}")
design.writeDb(os.path.join(results, "6_3_1_own_ties.odb"))
