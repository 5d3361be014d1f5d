# ---------------------------------------------------------------------------
# check_views.py
# Completeness of the released selenga_cfe view set
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Every file of the view set is present, not empty and of its kind.")
parser.add_argument("views", help="folder of the released views")
parser.add_argument("--selftest", metavar="SCRATCH",
                    help="judge copies of the set with one file removed, emptied or swapped, in this folder")
args = parser.parse_args()


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"check_views: the environment variable {name} is not set")
    return value


design = env("DESIGN")
corners = {"slow": env("SLOW_CORNER"), "typ": env("TYP_CORNER"), "fast": env("FAST_CORNER")}
die = [float(value) for value in env("DIE_UM").split()]
sources = {f"{design}.sdc": env("VIEW_SDC"),
           f"{design}_func.sdc": env("SDC_FUNC"),
           f"{design}_shift.sdc": env("SDC_SHIFT")}


# ===========================================================================
# The set
# ===========================================================================
def view_set():
    """{file name: kind} of the hand-off set."""
    files = {f"{design}.gds": "gds", f"{design}.lef": "lef", f"{design}.v": "netlist",
             f"{design}_pins.txt": "pins"}
    for corner in corners.values():
        files[f"{design}_{corner}.lib"] = "liberty"
        files[f"{design}_{corner}.spef"] = "spef"
    for name in sources:
        files[name] = "sdc"
    return files


def corner_of(name):
    """Voltage and temperature of a kit corner name such as fast_1p32V_m40C."""
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", name)
    if match is None:
        sys.exit(f"check_views: cannot read the corner name {name}")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    degrees = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, degrees


def head(path, size=4096):
    with open(path, "rb") as source:
        return source.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as source:
        source.seek(max(0, os.path.getsize(path) - size))
        return source.read().decode("latin-1")


# ===========================================================================
# Contents by kind
# ===========================================================================
def judge(path, name, kind):
    """The problems of one file, as sentences."""
    if kind == "gds":
        start = open(path, "rb").read(4)
        if start != b"\x00\x06\x00\x02":
            return ["does not begin with a GDSII header record"]
        with open(path, "rb") as source:
            if f"{design}".encode() not in source.read():
                return [f"has no structure {design}"]
        return []

    if kind == "lef":
        text = open(path).read()
        missing = [line for line in (f"MACRO {design}", f"END {design}", "END LIBRARY", "PIN VDD", "PIN VSS")
                   if line not in text]
        return [f"has no '{line}'" for line in missing]

    if kind == "netlist":
        text = open(path).read()
        if not re.search(rf"^module {design}\b", text, re.M) or not text.rstrip().endswith("endmodule"):
            return [f"is not a complete netlist of module {design}"]
        return []

    if kind == "liberty":
        corner = name[len(design) + 1:-len(".lib")]
        text = head(path, 8192)
        problems = []
        if not re.match(rf"\s*library\s*\(\s*{design}_{corner}\s*\)", text):
            problems.append(f"does not begin with library ({design}_{corner})")
        volts, degrees = corner_of(corner)
        for attribute, expected in (("nom_voltage", volts), ("nom_temperature", degrees)):
            match = re.search(rf"\b{attribute}\s*:\s*([-\d.]+)\s*;", text)
            if match is None:
                problems.append(f"has no {attribute}")
            elif abs(float(match.group(1)) - expected) > 1e-6:
                problems.append(f"has {attribute} {match.group(1)}, expected {expected:g} for {corner}")
        if not re.search(rf'^\s*cell\s*\(\s*"?{design}"?\s*\)', open(path).read(), re.M):
            problems.append(f"has no cell ({design})")
        return problems

    if kind == "spef":
        text = head(path)
        if not text.startswith("*SPEF") or f'*DESIGN "{design}"' not in text:
            return [f"is not a SPEF of {design}"]
        if "*END" not in tail(path):
            return ["does not end with a net (*END)"]
        return []

    if kind == "sdc":
        with open(path, "rb") as copy, open(sources[name], "rb") as source:
            if copy.read() != source.read():
                return [f"differs from {sources[name]}"]
        return []

    if kind == "pins":
        lines = open(path).read().splitlines()
        if len(lines) < 4 or not lines[0].startswith(f"# {design} pin order"):
            return ["is not a pin-order file"]
        match = re.fullmatch(r"# outline ([\d.]+) x ([\d.]+) um", lines[1])
        if match is None or [round(float(value), 3) for value in match.groups()] != [round(value, 3) for value in die]:
            return [f"gives the outline '{lines[1]}', expected {die[0]:.3f} x {die[1]:.3f} um"]
        for edge in ("west", "east", "south"):
            if not any(line.split()[1:2] == [edge] for line in lines[3:]):
                return [f"has no pin on the {edge} edge"]
        return []

    return [f"is of the unknown kind {kind}"]


def check(folder, quiet=False):
    """Problems of the set in folder, as lines naming the file."""
    problems = []
    for name, kind in view_set().items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{name}: empty")
            continue
        found = judge(path, name, kind)
        problems += [f"{name}: {problem}" for problem in found]
        if not quiet:
            print(f"{name:<40} {kind:<8} {size:>12,d} bytes  {'ok' if not found else 'FAIL'}")
    return problems


# ===========================================================================
# Selftest
# ===========================================================================
# The copies are links to the released files, so that a removed or emptied
# copy leaves the release itself untouched.
def scratch_copy(folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in view_set():
        source = os.path.abspath(os.path.join(args.views, name))
        if not os.path.isfile(source):
            sys.exit(f"check_views selftest: the released set has no {name}")
        os.symlink(source, os.path.join(folder, name))
    return folder


def expect_failure(case, folder, name, words):
    problems = check(folder, quiet=True)
    if not any(problem.startswith(f"{name}: ") and words in problem for problem in problems):
        sys.exit(f"check_views selftest: the set with {case} passes ({problems or 'no problem found'})")
    print(f"check_views selftest: {case} is caught: {problems[0]}")


if args.selftest:
    good = scratch_copy(os.path.join(args.selftest, "good"))
    if check(good, quiet=True):
        sys.exit(f"check_views selftest: the unmodified copy fails: {check(good, quiet=True)}")

    for name in view_set():
        folder = scratch_copy(os.path.join(args.selftest, "removed"))
        os.remove(os.path.join(folder, name))
        expect_failure(f"{name} removed", folder, name, "missing")

    folder = scratch_copy(os.path.join(args.selftest, "emptied"))
    spef = f"{design}_{corners['fast']}.spef"
    os.remove(os.path.join(folder, spef))
    open(os.path.join(folder, spef), "w").close()
    expect_failure(f"{spef} emptied", folder, spef, "empty")

    # The slow model under the fast name, as one session of several corners
    # would leave it
    folder = scratch_copy(os.path.join(args.selftest, "swapped"))
    fast = os.path.join(folder, f"{design}_{corners['fast']}.lib")
    os.remove(fast)
    text = open(os.path.join(args.views, f"{design}_{corners['slow']}.lib")).read()
    with open(fast, "w") as target:
        target.write(text.replace(f"{design}_{corners['slow']}", f"{design}_{corners['fast']}", 1))
    expect_failure("the slow model in the fast file", folder, os.path.basename(fast), "nom_voltage")

    print(f"check_views selftest: {len(view_set()) + 2} bad sets caught, the released set passes")
    sys.exit(0)

problems = check(args.views)
for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(f"check_views: {len(problems)} problems in the view set {args.views}")
print(f"check_views: {len(view_set())} files, every one present and complete, in {args.views}")
