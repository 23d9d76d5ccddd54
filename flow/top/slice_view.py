import argparse
import re

parser = argparse.ArgumentParser(
    description="Copy a block's abstract LEF with its obstructions opened over its pins, "
    "so that the top's router can reach them.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
parser.add_argument("--also", nargs="*", default=[], metavar="LOW=HIGH",
                    help="pins on LOW also open the obstruction on HIGH, for the vias that reach them")
parser.add_argument("--join", type=float, default=0.2, help="openings closer than this (um) become one")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Room beside a wire and beyond its end, by layer. The router takes an obstruction for wide
# metal, so the spacing table's widest entry binds, or the reach of the end-of-line rule.
spacing = {}
end_spacing = {}
with open(args.tech) as text:
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text.read(), re.M | re.S):
        body = re.sub(r"#[^\n]*", "", body)
        side = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not side:
            continue
        end = re.search(r"ENDTOEND\s+([\d.]+)", body)
        within = re.search(r"ENDOFLINE\s+[\d.]+\s+WITHIN\s+([\d.]+)", body)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*((?:WIDTH[\s\d.]+)+);", body)
        wide = max((float(row.split()[-1]) for row in re.findall(r"WIDTH[\s\d.]+", table.group(1))), default=0.0) if table else 0.0
        spacing[name] = max(float(side.group(1)), float(within.group(1)) if within else 0.0, wide)
        end_spacing[name] = max(float(end.group(1)) if end else float(side.group(1)), wide)

with open(args.lef) as text:
    lef = text.read()
width, height = (float(value) for value in re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M).groups())

# pin shapes by layer
pins = {}
for body in re.findall(r"^\s*PIN \S+\n(.*?)^\s*END \S+", lef, re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            pins.setdefault(layer, []).append([float(value) for value in words[1:5]])

obs_match = re.search(r"^(\s*OBS\n)(.*?)(^\s*END\n)", lef, re.M | re.S)
obstructions = []
layer = None
for line in obs_match.group(2).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        obstructions.append((layer, [float(value) for value in words[1:5]]))


def opening(pin, layer, reach):
    """The pin grown by the spacing beside it and beyond its ends; it runs past the
    obstruction where it meets the block's edge."""
    x0, y0, x1, y1 = pin
    side = spacing.get(layer, 0.0)
    end = end_spacing.get(layer, side)
    grown = [x0 - side, y0 - end, x1 + side, y1 + end]
    edges = [x0 <= 0.0, y0 <= 0.0, x1 >= width, y1 >= height]
    far = [-reach, -reach, width + reach, height + reach]
    return [far[index] if edges[index] else grown[index] for index in range(4)]


def joined(holes):
    """Openings in one row that lie closer than --join merge, since the slivers of
    obstruction between them break the end-of-line rules at every pin."""
    rows = {}
    for hole in holes:
        rows.setdefault((hole[1], hole[3]), []).append(hole)
    merged = []
    for row in rows.values():
        row.sort()
        current = list(row[0])
        for hole in row[1:]:
            if hole[0] - current[2] < args.join:
                current[2] = max(current[2], hole[2])
            else:
                merged.append(current)
                current = list(hole)
        merged.append(current)
    return merged


extra = [entry.split("=") for entry in args.also]


def subtract(box, holes):
    """Rectangles that cover box less the holes, merged along x within each band of y."""
    xs = sorted({box[0], box[2]} | {value for hole in holes for value in (hole[0], hole[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for hole in holes for value in (hole[1], hole[3]) if box[1] < value < box[3]})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        run = None
        for left, right in zip(xs, xs[1:]):
            middle_x, middle_y = (left + right) / 2, (low + high) / 2
            covered = any(hole[0] <= middle_x <= hole[2] and hole[1] <= middle_y <= hole[3] for hole in holes)
            if covered:
                if run:
                    pieces.append(run)
                run = None
            elif run:
                run[2] = right
            else:
                run = [left, low, right, high]
        if run:
            pieces.append(run)
    return pieces


lines = []
opened = 0
for layer, box in obstructions:
    reach = max(box[2] - box[0], box[3] - box[1])
    holes = [opening(pin, layer, reach) for pin in pins.get(layer, [])]
    for low, high in extra:
        if high == layer:
            holes += [opening(pin, layer, reach) for pin in pins.get(low, [])]
    holes = joined(holes)
    holes = [hole for hole in holes if hole[0] < box[2] and hole[2] > box[0] and hole[1] < box[3] and hole[3] > box[1]]
    opened += len(holes)
    lines.append(f"    LAYER {layer} ;")
    for piece in subtract(box, holes) if holes else [box]:
        lines.append("     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in piece) + " ;")

text = lef[:obs_match.start(2)] + "\n".join(lines) + "\n" + lef[obs_match.end(2):]
with open(args.out, "w") as out:
    out.write(text)
print(f"{args.out}: {opened} pin openings in the obstructions of {len(obstructions)} layers")
