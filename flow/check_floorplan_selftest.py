# ---------------------------------------------------------------------------
# check_floorplan_selftest.py
# check_floorplan.py against layouts that break its rules
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Show that check_floorplan.py rejects bad layouts.")
parser.add_argument("floorplan", help="database after scan replacement (3_scan.odb)")
parser.add_argument("layout", help="placed or routed database (.odb) of the block")
parser.add_argument("--scratch", help="folder for the test layouts (default beside the layout)")
args = parser.parse_args()

scratch = args.scratch or os.path.join(os.path.dirname(os.path.abspath(args.layout)),
                                       "check_floorplan_selftest")
os.makedirs(scratch, exist_ok=True)
check = ["openroad", "-python", "-exit",
         os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"), args.floorplan]

tech = Tech()
design = Design(tech)
design.readDb(args.layout)
block = design.getBlock()
routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
good = os.path.join(scratch, "good.def")
design.writeDef(good)
with open(good) as source:
    text = source.read()


def run(def_file, *options):
    result = subprocess.run(check + [def_file, *options], capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def expect_failure(name, message, def_file, *options):
    code, output = run(def_file, *options)
    print("\n".join(line for line in output.splitlines() if line.startswith(("FAIL", "check_floorplan"))))
    if code == 0 or message.replace("\\", "") not in output.replace("\\", ""):
        sys.exit(f"selftest: check_floorplan accepts a layout with {name}")
    print(f"check_floorplan selftest: {name} is caught")


def write(name, content):
    path = os.path.join(scratch, name)
    with open(path, "w") as target:
        target.write(content)
    return path


# ===========================================================================
# Unmodified layout
# ===========================================================================
code, output = run(good, *(["--routed"] if routed else []))
if code != 0:
    print(output)
    sys.exit("selftest: check_floorplan rejects the unmodified layout")

# ===========================================================================
# Rotated macro
# ===========================================================================
# u_state0 is R0 (DEF N). Turned to R180 (DEF S), it breaks the orientation rule.
bad_text, count = re.subn(r"(- u_state0\.u_macro RM_IHPSG13_\w+ \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )N ",
                          r"\1S ", text)
if count != 1:
    sys.exit("selftest: u_state0 not found as an R0 macro in the DEF")
expect_failure("u_state0 rotated", "u_state0.u_macro has orientation R180",
               write("u_state0_rotated.def", bad_text))

# ===========================================================================
# Die off the fixed outline
# ===========================================================================
# A die 48 um wider than the fixed one, as a netlist-derived outline would give.
match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
if match is None:
    sys.exit("selftest: no DIEAREA ( 0 0 ) ( x y ) line in the DEF")
wider = int(match.group(1)) + 48 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
bad_text = text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {wider} {match.group(2)} ) ;")
expect_failure("a die off the fixed outline", "die is ", write("die_wider.def", bad_text))

# ===========================================================================
# Scan flop left out of its chain
# ===========================================================================
# For a link A -> B -> C the SCD pin of C moves to the Q net of A, and the SCD
# pin of B is left open, so B is on no chain.
def scan_flop_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("sg13g2_sdf"):
        return drivers[0]
    return None


skipped = None
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    previous = scan_flop_driver(inst.findITerm("SCD").getNet())
    output = inst.findITerm("Q").getNet()
    following = [iterm for iterm in output.getITerms() if iterm.getMTerm().getName() == "SCD"
                 and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")] if output else []
    if previous is not None and len(following) == 1:
        skipped = inst
        inst.findITerm("SCD").disconnect()
        following[0].disconnect()
        following[0].connect(previous.getNet())
        break
if skipped is None:
    sys.exit("selftest: no scan flop found between two scan flops")
skipped_def = os.path.join(scratch, "scan_flop_skipped.def")
design.writeDef(skipped_def)
expect_failure(f"{skipped.getName()} left out of its chain",
               f"scan flop(s) on no chain, e.g. {skipped.getName()}", skipped_def)

# ===========================================================================
# Routed layers
# ===========================================================================
if routed:
    # One routed Metal3 segment of the NETS section moves to TopMetal2
    nets = text.find("\nNETS ")
    moved, count = re.subn(r"(\n\s+NEW )Metal3( \( -?\d+ -?\d+ \) \( )", r"\1TopMetal2\2", text[nets:],
                           count=1)
    bad_text = text[:nets] + moved
    if nets < 0 or count != 1:
        sys.exit("selftest: no routed Metal3 segment found in the DEF")
    expect_failure("a signal wire on TopMetal2", "via(s) on TopMetal2",
                   write("topmetal2_wire.def", bad_text), "--routed")
else:
    expect_failure("a placed layout checked as routed", "the layout has no signal wiring", good, "--routed")
