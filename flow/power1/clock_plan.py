# ---------------------------------------------------------------------------
# clock_plan.py
# Load estimates and grouping for the clock structure of 1.2
# ---------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from cfe_layout import settings  # noqa: E402


def setting(name):
    """A setting of 1.2, which make exports from flow/power1/config.mk."""
    if name not in os.environ:
        sys.exit(f"{name} is not set: run the stage from flow/power1/Makefile")
    return os.environ[name]


class PinCaps:
    """Input pin capacitance in pF from one corner's Liberty views."""

    def __init__(self, config, corner):
        paths = [os.path.join(config["CELL_LIB_DIR"], f"sg13g2_stdcell_{config[corner]}.lib")]
        paths += [os.path.join(config["SRAM_DIR"], "lib", f"{macro}_{config[corner]}.lib")
                  for macro in config["SRAM_MACROS"].split()]
        self.text = "".join(open(path).read() for path in paths)
        self.found = {}

    def __call__(self, master, pin):
        key = (master, pin)
        if key not in self.found:
            cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(master), self.text)
            match = cell and re.compile(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)'
                                        % re.escape(pin), re.S).search(self.text, cell.end())
            if not match:
                sys.exit(f"no capacitance for {master}/{pin}")
            self.found[key] = float(match.group(1))
        return self.found[key]


def spanning_length(points):
    """Rectilinear minimum spanning tree length over (x, y) points."""
    if len(points) < 2:
        return 0
    distance = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
                for index in range(1, len(points))}
    total = 0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        x, y = points[nearest]
        for index in distance:
            distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
    return total


def centre(items):
    return (sum(item[1] for item in items) // len(items), sum(item[2] for item in items) // len(items))


def group_load(items, wire_cap, dbu):
    """Pins plus spanning wire from the group's centre, in pF; items are (obj, x, y, cap)."""
    points = [(item[1], item[2]) for item in items] + [centre(items)]
    return sum(item[3] for item in items) + wire_cap * spanning_length(points) / dbu


def macro_keepouts(block, halo):
    """Boxes of the macros grown by their halo, in dbu."""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    return boxes


def channel_point(x, y, keepouts, core):
    """The point itself, or the nearest point outside every keep-out box and inside the core."""
    for x0, y0, x1, y1 in keepouts:
        if x0 < x < x1 and y0 < y < y1:
            moves = [(x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)]
            moves = [move for move in moves
                     if core.xMin() <= move[1] <= core.xMax() and core.yMin() <= move[2] <= core.yMax()]
            _, x, y = min(moves)
    return x, y


def groups_by_growth(items, max_count, max_load, max_span, wire_cap, dbu):
    """Items (obj, x, y, cap) in groups grown from the lowest-left free item
    by its nearest neighbours while the group stays within the limits."""
    free = sorted(items, key=lambda item: (item[1] + item[2], item[1]))
    groups = []
    while free:
        seed = free.pop(0)
        group = [seed]
        for item in sorted(free, key=lambda item: abs(item[1] - seed[1]) + abs(item[2] - seed[2])):
            if len(group) == max_count:
                break
            if abs(item[1] - seed[1]) + abs(item[2] - seed[2]) > 2 * max_span:
                break
            trial = group + [item]
            xs = [member[1] for member in trial]
            ys = [member[2] for member in trial]
            if (max(max(xs) - min(xs), max(ys) - min(ys)) <= max_span
                    and group_load(trial, wire_cap, dbu) <= max_load):
                group = trial
        for item in group[1:]:
            free.remove(item)
        groups.append(group)
    return groups
