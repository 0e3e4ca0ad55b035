"""Spare groups: their grid on the routed layout, and the check of the placed spares."""
import argparse
import math
import re
import sys

PITCH = 18.9
MACRO_CLEARANCE = 3.0
STEP = 0.27
KINDS = ["flop", "hold", "inv", "nand", "nor", "and", "mux", "buf"]
GROUP = ["flop", "hold", "inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "and", "mux", "buf", "tiehi", "tielo"]
LARGEST_DISTANCE = 33.0
GROUP_SPREAD = {"flop": 30.0}
CELL_SPREAD = 8.0


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def read_def(path, masters):
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    macros = []
    cells = []
    spares = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        width, height, kind = masters[master]
        x, y = int(x) / scale, int(y) / scale
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        elif name.startswith("spare_"):
            spares.append((name, x + width / 2, y + height / 2))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cells.append((name, x + width / 2, y + height / 2))
    return rows, macros, cells, spares


def free(x, y, rows, keepouts):
    spans = rows.get(math.floor(y / STEP + 1e-6), ())
    if not any(row_x <= x <= row_end for row_x, row_end in spans):
        return False
    return not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in keepouts)


def plan(rows, macros):
    keepouts = [(x1 - MACRO_CLEARANCE, y1 - MACRO_CLEARANCE, x2 + MACRO_CLEARANCE, y2 + MACRO_CLEARANCE) for x1, y1, x2, y2 in macros]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x_end = max(row[2] for row in rows)
    y_end = max(row[1] for row in rows) + STEP
    columns = int((x_end - x0) // PITCH) + 1
    lines = int((y_end - y0) // PITCH) + 1
    x_margin = (x_end - x0 - (columns - 1) * PITCH) / 2
    y_margin = (y_end - y0 - (lines - 1) * PITCH) / 2
    reach = int(PITCH / 2 / STEP)
    spans = {}
    for row_x, row_y, row_end in rows:
        spans.setdefault(math.floor(row_y / STEP + 1e-6), []).append((row_x, row_end))
    groups = []
    for line in range(lines):
        for column in range(columns):
            x = x0 + x_margin + column * PITCH
            y = y0 + y_margin + line * PITCH
            best = None
            for dy in range(-reach, reach + 1):
                for dx in range(-reach + abs(dy), reach - abs(dy) + 1):
                    if free(x + dx * STEP, y + dy * STEP, spans, keepouts):
                        distance = abs(dx) + abs(dy)
                        if best is None or distance < best[0]:
                            best = (distance, x + dx * STEP, y + dy * STEP)
            if best:
                groups.append((f"spare_r{line:02d}_c{column:02d}", round(best[1], 3), round(best[2], 3), round(best[0] * STEP, 2)))
    return groups


def largest_distance(cells, points):
    """Largest and mean Manhattan distance from the cells to the nearest of the points, by buckets."""
    size = PITCH
    buckets = {}
    for x, y in points:
        buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))
    worst = (0.0, "")
    total = 0.0
    for name, x, y in cells:
        column, line = int(x // size), int(y // size)
        best = math.inf
        reach = 0
        while reach * size - size < best:
            for i in range(column - reach, column + reach + 1):
                for j in range(line - reach, line + reach + 1):
                    if max(abs(i - column), abs(j - line)) != reach:
                        continue
                    for px, py in buckets.get((i, j), ()):
                        best = min(best, abs(x - px) + abs(y - py))
            reach += 1
        total += best
        if best > worst[0]:
            worst = (best, name)
    return worst, total / len(cells)


def read_plan(path):
    with open(path) as file:
        return [(fields[0], float(fields[1]), float(fields[2])) for fields in
                (line.rstrip("\n").split("\t") for line in file if not line.startswith("#"))]


def make_plan(args):
    masters = read_lef(args.lef)
    rows, macros, cells, _ = read_def(args.def_file, masters)
    groups = plan(rows, macros)
    if not groups:
        sys.exit("spare plan: no grid point on the standard-cell area")
    with open(args.plan_file, "w") as file:
        file.write("# group\tx_um\ty_um\tmoved_um\n")
        for group in groups:
            file.write("\t".join(str(value) for value in group) + "\n")
    moved = [group for group in groups if group[3] > 0]
    (worst, worst_cell), mean = largest_distance(cells, [(x, y) for _, x, y, _ in groups])
    spares = len(GROUP) - 2
    print(f"spare plan: {len(groups)} groups at a pitch of {PITCH} um, {len(moved)} moved off a macro by up to {max(g[3] for g in groups):.2f} um")
    print(f"spare plan: {len(groups) * spares} spare and {len(groups) * 2} tie cells for {len(cells)} standard cells ({100.0 * len(groups) * spares / len(cells):.2f}% spares)")
    print(f"spare plan: largest distance from a standard cell to a group point {worst:.2f} um ({worst_cell}), mean {mean:.2f} um")


def check(args):
    masters = read_lef(args.lef)
    _, _, cells, spares = read_def(args.def_file, masters)
    groups = read_plan(args.plan_file)
    placed = {name: (x, y) for name, x, y in spares}
    with open(args.spare_list) as file:
        listed = {fields[0]: fields for fields in (line.rstrip("\n").split("\t") for line in file if not line.startswith("#"))}
    failures = []
    expected = {f"{group}_{cell}": (x, y) for group, x, y in groups for cell in GROUP}
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected))
    if missing or extra:
        failures.append(f"{len(missing)} planned spares missing ({' '.join(missing[:4])}), {len(extra)} unplanned ({' '.join(extra[:4])})")
    if set(listed) != set(placed):
        failures.append(f"the spare list names {len(listed)} cells, the layout holds {len(placed)}")
    far = [name for name, (x, y) in placed.items() if name in expected and abs(x - expected[name][0]) + abs(y - expected[name][1]) >
           GROUP_SPREAD.get(re.sub(r"^spare_r\d+_c\d+_([a-z]+)\d*$", r"\1", name), CELL_SPREAD)]
    if far:
        failures.append(f"{len(far)} spares farther from their grid point than the plan allows ({' '.join(far[:4])})")
    print(f"spare check: {len(placed)} spare and tie cells in {len(groups)} groups, {len(cells)} standard cells of the routed layout")
    for kind in KINDS:
        points = [placed[name] for name in placed if re.fullmatch(rf"spare_r\d+_c\d+_{kind}\d?", name)]
        if not points:
            failures.append(f"no spare of kind {kind}")
            continue
        (worst, worst_cell), mean = largest_distance(cells, points)
        print(f"spare check: {kind:5} {len(points):4} cells, largest distance {worst:6.2f} um ({worst_cell}), mean {mean:5.2f} um")
        if worst > LARGEST_DISTANCE:
            failures.append(f"a standard cell lies {worst:.2f} um from the nearest {kind}, over the plan's {LARGEST_DISTANCE} um")
    for failure in failures:
        print(f"spare check: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("spare check: passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan")
    planning.add_argument("def_file")
    planning.add_argument("plan_file")
    planning.add_argument("lef", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("def_file")
    checking.add_argument("plan_file")
    checking.add_argument("spare_list")
    checking.add_argument("lef", nargs="+")
    args = parser.parse_args()
    make_plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    main()
