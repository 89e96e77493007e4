#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
HEADER = ("Edge", "Layer", "Ports", "Direction", "Span (um)", "Pins", "Bit order")
NUMBER = r"-?\d+(?:\.\d*)?"


def fail(message):
    sys.exit(f"pin_spans: {message}")


# LEF READER
def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read()).replace("\\", "")
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO block (MACRO name to END name) in {path}")
    if len(re.findall(r"^\s*MACRO\s", text, re.M)) > 1:
        fail(f"more than one MACRO in {path}")
    body = macro.group(2)
    size = re.search(rf"\bSIZE\s+({NUMBER})\s+BY\s+({NUMBER})", body)
    if not size:
        fail(f"MACRO {macro.group(1)} has no SIZE")
    origin = re.search(rf"\bORIGIN\s+({NUMBER})\s+({NUMBER})", body)
    shift = [float(value) for value in origin.groups()] if origin else [0.0, 0.0]

    pins = []
    blocks = re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
    for name, block in [match.groups() for match in blocks]:
        if re.search(r"^\s*PIN\s", block, re.M):
            fail(f"PIN {name} holds another PIN")
        layer = None
        rects = []
        for keyword, values in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", block):
            if keyword == "LAYER":
                layer = values.split()[0]
                continue
            corners = [float(value) for value in re.findall(rf"(?<![\w.]){NUMBER}", values)][-4:]
            if layer is None or len(corners) != 4:
                fail(f"PIN {name} has a RECT without a layer or four coordinates")
            rects.append((layer, [corner + shift[index % 2] for index, corner in enumerate(corners)]))
        if not rects:
            fail(f"PIN {name} has no RECT")
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        pins.append({"name": name, "rects": rects, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1) if use else "SIGNAL"})

    # Every PIN header must have closed as a block
    parsed = {pin["name"] for pin in pins}
    for name in re.findall(r"^\s*PIN\s+(\S+)", body, re.M):
        if name not in parsed:
            fail(f"PIN {name} could not be parsed (no matching END {name})")
    if not pins:
        fail(f"MACRO {macro.group(1)} has no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


# EDGE AND POSITION
def locate(pin, size):
    xs = [value for _, rect in pin["rects"] for value in rect[0::2]]
    ys = [value for _, rect in pin["rects"] for value in rect[1::2]]
    gaps = {"west": min(xs), "east": size[0] - max(xs), "south": min(ys), "north": size[1] - max(ys)}
    edge = min(EDGES, key=gaps.get)
    along = (min(ys) + max(ys)) / 2 if edge in ("west", "east") else (min(xs) + max(xs)) / 2
    return edge, along


def bit_order(bits):
    positions = [along for _, along in sorted(bits)]
    if positions == sorted(set(positions)):
        return "ascending"
    if positions == sorted(set(positions), reverse=True):
        return "descending"
    return "not in order"


# PORT GROUPS
def port_groups(size, pins):
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along = locate(pin, size)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base = match.group(1) if match else pin["name"]
        group = groups.setdefault((edge, base), {"layers": set(), "directions": set(), "bits": [], "bus": bool(match)})
        group["layers"].update(layer for layer, _ in pin["rects"])
        group["directions"].add(pin["direction"])
        group["bits"].append((int(match.group(2)) if match else 0, along))

    rows = []
    for (edge, base), group in groups.items():
        bits = sorted(group["bits"])
        positions = sorted(along for _, along in bits)
        label = f"{base}[{bits[-1][0]}:{bits[0][0]}]" if group["bus"] else base
        span = f"{positions[0]:.3f} to {positions[-1]:.3f}" if len(bits) > 1 else f"{positions[0]:.3f}"
        cells = (edge, ",".join(sorted(group["layers"])), label, ",".join(sorted(group["directions"])), span,
                 str(len(bits)), bit_order(bits) if group["bus"] else "")
        rows.append((EDGES.index(edge), positions[0], label, cells))
    return [row[-1] for row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description="Pin groups along each edge of a block's abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    arguments = parser.parse_args()

    try:
        rows = port_groups(*read_lef(arguments.lef))
    except OSError as error:
        fail(str(error))

    # TABLE
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [HEADER] + [cells[:2] + (f"``{cells[2]}``",) + cells[3:] for cells in rows]:
            print("\n".join((f"   * - {cell}" if column == 0 else f"     - {cell}").rstrip()
                            for column, cell in enumerate(line)))
    else:
        table = [HEADER] + rows
        widths = [max(len(line[column]) for line in table) for column in range(len(HEADER))]
        for line in table:
            print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())

    # EDGE TOTALS
    print()
    for edge in EDGES:
        print(f"{edge}: {sum(int(cells[5]) for cells in rows if cells[0] == edge)} pins")


if __name__ == "__main__":
    main()
