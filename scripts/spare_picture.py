import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

import numpy

from unit_picture import colour, read_def, read_lef

SPARE = ("spare and tie cells", "#1f6fd1")
ADDED = ("cells the ECO added", "#e6550d")
OTHER = ("cells of the start layout", "#b4b4b4")
USED = ("spares the fix uses", "#d62728")
REWIRED = "#000000"
LAYERS = {"M1": "#17becf", "M2": "#2ca02c", "M3": "#e6b800", "M4": "#9467bd", "M5": "#e377c2", "M6": "#8c564b",
    "M7": "#000000"}
VIA = "#404040"
BACKGROUND = (255, 255, 255)
CLUSTER = re.compile(r"spare_(\d+)_")


def component_names(path):
    names = set()
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return names
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    sys.exit(f"no components in {path}")


def read_fix(path):
    spares = {}
    rewires = []
    with open(path) as fix:
        for number, line in enumerate(fix, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare" and len(words) == 6:
                cluster, instance, cell, pin, net = words[1:]
                spare = spares.setdefault(instance, {"cluster": int(cluster), "cell": cell, "pins": {}})
                spare["pins"][pin] = net
            elif words[0] == "rewire" and len(words) == 6:
                instance, cell, pin, old, new = words[1:]
                rewires.append({"instance": instance, "cell": cell, "pin": pin, "old": old, "new": new})
            else:
                sys.exit(f"{path}:{number}: cannot read this line")
    if not spares:
        sys.exit(f"no spare lines in {path}")
    return spares, rewires


def read_routes(path, names):
    # routed shapes of the named nets, as wires (layer, x0, y0, x1, y1) and vias (name, x, y) in microns
    routes = {}
    units = 1000.0
    inside = False
    net = None
    text = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in names else None
                text = []
            if net is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    routes[net] = route_shapes(" ".join(text), units)
                    net = None
    missing = sorted(names - set(routes))
    if missing:
        sys.exit(f"no routing in {path} for {', '.join(missing)}")
    return routes


def route_shapes(statement, units):
    wires = []
    vias = []
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
        tokens = re.findall(r"[()]|[^\s()]+", path.partition("+")[0].rstrip(" ;"))
        layer = tokens[0]
        point = None
        virtual = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None and not virtual:
                    wires.append((layer, point[0], point[1], x, y))
                point = (x, y)
                virtual = False
                index = close + 1
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "VIRTUAL":
                virtual = True
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token != "TAPER":
                vias.append((token, point[0], point[1]))
            index += 1
    return {"wires": wires, "vias": vias}


def level(layer):
    return (len(layer), layer)


def spread(rows, gap, low, high):
    # label rows in order, at least gap apart and within the panel
    placed = []
    for row in rows:
        placed.append(max(row, placed[-1] + gap) if placed else max(row, low))
    for index in range(len(placed) - 1, -1, -1):
        limit = high if index == len(placed) - 1 else placed[index + 1] - gap
        placed[index] = min(placed[index], limit)
    return placed


def rasterize(cells, view, width, classes):
    # raster at four samples a pixel each way, the start's cells first so that the others lie on top
    samples = 4
    x0, y0, x1, y1 = view
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    grid = numpy.full((height * samples, width * samples), -1, dtype=numpy.int16)
    fine = scale * samples
    for kind, x, y, cell_width, cell_height in sorted(cells, key=lambda cell: cell[0]):
        left = int(round((x - x0) * fine))
        right = max(left + 1, int(round((x + cell_width - x0) * fine)))
        top = int(round((y1 - y - cell_height) * fine))
        bottom = max(top + 1, int(round((y1 - y) * fine)))
        if right > 0 and bottom > 0:
            grid[max(top, 0):bottom, max(left, 0):right] = kind

    # the start's cells grey where they cover a fifth of a pixel, and any pixel that an added or spare cell
    # touches in that cell's colour, since those cells are a few pixels wide
    shares = numpy.stack([(grid == kind).reshape(height, samples, width, samples).mean(axis=(1, 3))
        for kind in range(len(classes))])
    palette = numpy.array([colour(shade) for text, shade in classes] + [BACKGROUND], dtype=numpy.uint8)
    choice = numpy.where(shares.sum(axis=0) < 0.2, len(classes), 0)
    for kind in range(1, len(classes)):
        choice = numpy.where(shares[kind] > 0, kind, choice)
    return palette[choice], scale


def draw_fix(arguments, masters, spares, rewires, boxes, die, cells, macros, clusters, classes, counts):
    for instance, cell in [(name, spare["cell"]) for name, spare in spares.items()] + \
            [(rewire["instance"], rewire["cell"]) for rewire in rewires]:
        if instance not in boxes:
            sys.exit(f"{instance} of the fix is not placed in {arguments.layout}")
        if boxes[instance][0] != cell:
            sys.exit(f"{instance} is {boxes[instance][0]} in {arguments.layout}, not {cell}")
    names = {net for spare in spares.values() for net in spare["pins"].values()}
    names |= {rewire["new"] for rewire in rewires}
    routes = read_routes(arguments.layout, names)
    length = collections.Counter()
    for route in routes.values():
        for layer, ax, ay, bx, by in route["wires"]:
            length[layer] += abs(bx - ax) + abs(by - ay)
    wire = ", ".join(f"{layer} {length[layer]:.1f}" for layer in sorted(length, key=level))
    print(f"nets of the fix {len(routes)}, wire {wire} um")

    # the used clusters, the rewired cells and every wire of the fix, with a border of 2 um
    used = sorted({spare["cluster"] for spare in spares.values()})
    outline = [box for cluster in used for box in clusters[cluster]]
    outline += [boxes[rewire["instance"]][1:] for rewire in rewires]
    xs = [x for x, y, width, height in outline] + [x + width for x, y, width, height in outline]
    ys = [y for x, y, width, height in outline] + [y + height for x, y, width, height in outline]
    for route in routes.values():
        for layer, ax, ay, bx, by in route["wires"]:
            xs += [ax, bx]
            ys += [ay, by]
    x0, y0, x1, y1 = die
    view = (max(x0, min(xs) - 2), max(y0, min(ys) - 2), min(x1, max(xs) + 2), min(y1, max(ys) + 2))
    left, bottom, right, top = view
    zoom = min(0.6 * arguments.width / (right - left), 1.1 * arguments.width / (top - bottom))
    zoom_width = int(round((right - left) * zoom))
    image, zoom = rasterize(cells, view, zoom_width, [(OTHER[0], "#d4d4d4")] + classes[1:])
    zoom_height = image.shape[0]
    spare_pixels = numpy.zeros(image.shape[:2], dtype=bool)
    for text, shade in (SPARE, USED):
        spare_pixels |= numpy.all(image == colour(shade), axis=2)
    cell_image = image.copy()

    # wires two pixels wide, upper layers over lower ones, vias over wires and spares over all
    def column(x):
        return (x - left) * zoom

    def row(y):
        return (top - y) * zoom

    for layer in sorted(length, key=level):
        shade = colour(LAYERS.get(layer, "#7f7f7f"))
        for route in routes.values():
            for wire_layer, ax, ay, bx, by in route["wires"]:
                if wire_layer != layer:
                    continue
                first = max(0, int(round(column(min(ax, bx)))) - 1)
                last = max(0, int(round(column(max(ax, bx)))) + 1)
                high = max(0, int(round(row(max(ay, by)))) - 1)
                low = max(0, int(round(row(min(ay, by)))) + 1)
                image[high:low, first:last] = shade
    for route in routes.values():
        for name, x, y in route["vias"]:
            across = int(round(column(x)))
            down = int(round(row(y)))
            image[max(0, down - 1):max(0, down + 2), max(0, across - 1):max(0, across + 2)] = colour(VIA)
    image[spare_pixels] = cell_image[spare_pixels]

    # zoomed panel, label column, legend and a picture of the whole block
    margin = 12
    labels_left = margin + zoom_width + 10
    legend_left = labels_left + 220
    inset_width = 280
    inset, inset_scale = rasterize(cells, die, inset_width, classes)
    legend_rows = 2 + len(classes) + 2 + len(length) + 1
    inset_top = margin + legend_rows * 20 + 44
    height = max(zoom_height + 2 * margin, inset_top + inset.shape[0] + 60)
    canvas = numpy.full((height, legend_left + inset_width + margin, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + zoom_height, margin:margin + zoom_width] = image
    canvas[inset_top:inset_top + inset.shape[0], legend_left:legend_left + inset_width] = inset

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        with open(raster, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
            handle.write(canvas.tobytes())

        # panel outline, macros and used clusters in the panel
        draw = ["-fill", "none", "-stroke", "black", "-draw",
            f"rectangle {margin - 1},{margin - 1} {margin + zoom_width},{margin + zoom_height}"]
        for x, y, width, macro_height in macros:
            first, last = max(x, left), min(x + width, right)
            low, high = max(y, bottom), min(y + macro_height, top)
            if first < last and low < high:
                draw += ["-draw", f"rectangle {margin + column(first):.1f},{margin + row(high):.1f} "
                    f"{margin + column(last):.1f},{margin + row(low):.1f}"]
        draw += ["-stroke", SPARE[1], "-strokewidth", "1.5"]
        for cluster in used:
            boxes_of = clusters[cluster]
            first = min(x for x, y, width, cell_height in boxes_of)
            last = max(x + width for x, y, width, cell_height in boxes_of)
            low = min(y for x, y, width, cell_height in boxes_of)
            high = max(y + cell_height for x, y, width, cell_height in boxes_of)
            across = margin + column((first + last) / 2)
            down = margin + row((low + high) / 2)
            radius = max(last - first, high - low) * zoom / 2 + 8
            draw += ["-draw", f"circle {across:.1f},{down:.1f} {across + radius:.1f},{down:.1f}",
                "-stroke", "none", "-fill", SPARE[1], "-pointsize", "12", "-annotate",
                f"+{across - radius:.0f}+{down - radius - 17:.0f}", f"cluster {cluster}",
                "-fill", "none", "-stroke", SPARE[1]]

        # used spares by kind and output net, rewired cells by pin and new net, each led to its label
        marks = []
        for instance, spare in spares.items():
            master, x, y, width, cell_height = boxes[instance]
            outputs = [net for pin, net in spare["pins"].items() if pin in masters[master]["outputs"]]
            kind = CLUSTER.sub("", instance, count=1)
            marks.append((y + cell_height / 2, x, width, cell_height, f"{spare['cluster']} {kind}  {' '.join(outputs)}",
                USED[1]))
        for rewire in rewires:
            master, x, y, width, cell_height = boxes[rewire["instance"]]
            marks.append((y + cell_height / 2, x, width, cell_height,
                f"{rewire['instance']} {rewire['pin']} to {rewire['new']}", REWIRED))
        marks.sort(key=lambda mark: -mark[0])
        rows = spread([margin + row(mark[0]) for mark in marks], 15, margin + 6, margin + zoom_height - 6)
        for (middle, x, width, cell_height, text, shade), label_row in zip(marks, rows):
            first = margin + column(x) - 1.5
            last = margin + column(x + width) + 1.5
            high = margin + row(middle + cell_height / 2) - 1.5
            low = margin + row(middle - cell_height / 2) + 1.5
            draw += ["-fill", "none", "-stroke", shade, "-strokewidth", "1", "-draw",
                f"rectangle {first:.1f},{high:.1f} {last:.1f},{low:.1f}",
                "-stroke", "#808080", "-strokewidth", "0.8", "-draw",
                f"line {last:.1f},{(high + low) / 2:.1f} {labels_left - 3},{label_row:.1f}",
                "-stroke", "none", "-fill", shade, "-pointsize", "11", "-annotate",
                f"+{labels_left}+{label_row - 7:.0f}", text]

        # legend
        legend_row = margin
        draw += ["-strokewidth", "1", "-stroke", "none", "-pointsize", "13", "-fill", "black",
            "-annotate", f"+{legend_left}+{legend_row}", "spares and wires of the fix"]
        legend_row += 26
        for kind in (3, 2, 1, 0):
            text, shade = classes[kind]
            draw += ["-fill", "#d4d4d4" if kind == 0 else shade, "-stroke", "black", "-draw",
                f"rectangle {legend_left},{legend_row} {legend_left + 14},{legend_row + 14}",
                "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{legend_row}",
                f"{text} ({counts[kind]:,})"]
            legend_row += 20
        draw += ["-fill", "none", "-stroke", REWIRED, "-strokewidth", "1.5", "-draw",
            f"rectangle {legend_left + 2},{legend_row + 2} {legend_left + 12},{legend_row + 12}", "-strokewidth", "1",
            "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{legend_row}",
            f"cells rewired by the fix ({len(rewires)})"]
        legend_row += 20
        draw += ["-fill", "none", "-stroke", SPARE[1], "-strokewidth", "1.5", "-draw",
            f"circle {legend_left + 7},{legend_row + 7} {legend_left + 14},{legend_row + 7}", "-strokewidth", "1",
            "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{legend_row}",
            f"spare cluster used ({len(used)} of {len(clusters)})"]
        legend_row += 24
        draw += ["-fill", "black", "-annotate", f"+{legend_left}+{legend_row}", f"wires of the fix's {len(routes)} nets"]
        legend_row += 20
        for layer in sorted(length, key=level):
            draw += ["-fill", LAYERS.get(layer, "#7f7f7f"), "-draw",
                f"rectangle {legend_left},{legend_row + 6} {legend_left + 14},{legend_row + 8}",
                "-fill", "black", "-annotate", f"+{legend_left + 22}+{legend_row}", f"{layer} ({length[layer]:.0f} um)"]
            legend_row += 20
        draw += ["-fill", VIA, "-draw", f"rectangle {legend_left + 6},{legend_row + 6} {legend_left + 8},{legend_row + 8}",
            "-fill", "black", "-annotate", f"+{legend_left + 22}+{legend_row}", "via"]

        # the whole block, with the panel's region
        draw += ["-fill", "black", "-annotate", f"+{legend_left}+{inset_top - 20}", "whole block, with the region at left"]
        draw += ["-fill", "none", "-stroke", "black", "-draw", f"rectangle {legend_left - 1},{inset_top - 1} "
            f"{legend_left + inset_width},{inset_top + inset.shape[0]}"]
        for x, y, width, macro_height in macros:
            draw += ["-draw", f"rectangle {legend_left + (x - x0) * inset_scale:.1f},"
                f"{inset_top + (y1 - y - macro_height) * inset_scale:.1f} {legend_left + (x + width - x0) * inset_scale:.1f},"
                f"{inset_top + (y1 - y) * inset_scale:.1f}"]
        draw += ["-stroke", USED[1], "-strokewidth", "1.5", "-draw",
            f"rectangle {legend_left + (left - x0) * inset_scale:.1f},{inset_top + (y1 - top) * inset_scale:.1f} "
            f"{legend_left + (right - x0) * inset_scale:.1f},{inset_top + (y1 - bottom) * inset_scale:.1f}"]
        subprocess.run(["convert", raster, "-background", "white", "-gravity", "NorthWest", "-font", "DejaVu-Sans"]
            + draw + ["-colors", "64", "+dither", "+profile", "*", "-define", "png:exclude-chunk=date,time", "-set", "comment",
            "made by scripts/spare_picture.py (make eco-1-2-step-spare-picture-1-2) from the fix's final DEF", arguments.out],
            check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--fix")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    die, placed, pins, nets = read_def(arguments.layout)
    start = component_names(arguments.start_def)
    spares, rewires = read_fix(arguments.fix) if arguments.fix else ({}, [])
    marked = set(spares) | {rewire["instance"] for rewire in rewires}

    # spares by name, added cells as those the start layout does not have
    classes = [OTHER, ADDED, SPARE]
    if arguments.fix:
        classes = [OTHER, ("cells the fix added", ADDED[1]), ("spare and tie cells left", SPARE[1]), USED]
    cells = []
    boxes = {}
    macros = []
    clusters = collections.defaultdict(list)
    added = collections.Counter()
    for name, master, x, y, orient in placed:
        info = masters.get(master)
        if info is None:
            sys.exit(f"no LEF view of {master}")
        if info["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        width, height = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if info["class"].startswith("BLOCK"):
            macros.append((x, y, width, height))
            continue
        if name in marked:
            boxes[name] = (master, x, y, width, height)
        found = CLUSTER.match(name)
        if found:
            kind = 3 if name in spares else 2
            clusters[int(found.group(1))].append((x, y, width, height))
        elif name not in start:
            kind = 1
            added["ECO cells" if name.startswith("eco_cell_") else
                "leaf buffers" if name.startswith("eco_tap_") else "repair buffers"] += 1
        else:
            kind = 0
        cells.append((kind, x, y, width, height))
    counts = collections.Counter(cell[0] for cell in cells)
    for kind, (text, shade) in enumerate(classes):
        print(f"{text:30s} {counts[kind]:7d} cells")
    for text, count in sorted(added.items()):
        print(f"  {text:28s} {count:7d} cells")
    print(f"spare clusters {len(clusters)}")
    if arguments.fix:
        draw_fix(arguments, masters, spares, rewires, boxes, die, cells, macros, clusters, classes, counts)
        return

    margin = 12
    image, scale = rasterize(cells, die, arguments.width, classes)
    height = image.shape[0]
    x0, y0, x1, y1 = die

    canvas = numpy.full((height + 2 * margin, arguments.width + 2 * margin, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + height, margin:margin + arguments.width] = image

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        with open(raster, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
            handle.write(canvas.tobytes())

        # die and macro outlines, a ring round each cluster, legend
        draw = ["-fill", "none", "-stroke", "black", "-draw",
            f"rectangle {margin - 1},{margin - 1} {margin + arguments.width},{margin + height}"]
        for x, y, width, macro_height in macros:
            left = margin + (x - x0) * scale
            top = margin + (y1 - y - macro_height) * scale
            draw += ["-draw", f"rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},{top + macro_height * scale:.1f}"]
        draw += ["-stroke", SPARE[1], "-strokewidth", "1.5"]
        for boxes in clusters.values():
            left = min(x for x, y, width, cell_height in boxes)
            right = max(x + width for x, y, width, cell_height in boxes)
            bottom = min(y for x, y, width, cell_height in boxes)
            top = max(y + cell_height for x, y, width, cell_height in boxes)
            column = margin + ((left + right) / 2 - x0) * scale
            row = margin + (y1 - (bottom + top) / 2) * scale
            radius = max(right - left, top - bottom) * scale / 2 + 6
            draw += ["-draw", f"circle {column:.1f},{row:.1f} {column + radius:.1f},{row:.1f}"]
        legend_left = canvas.shape[1] + 10
        row = margin
        draw += ["-strokewidth", "1", "-stroke", "none", "-pointsize", "13", "-fill", "black",
            "-annotate", f"+{legend_left}+{row}", "spare field of the ECO layout"]
        row += 26
        for kind in (2, 1, 0):
            text, shade = classes[kind]
            draw += ["-fill", shade, "-stroke", "black", "-draw", f"rectangle {legend_left},{row} {legend_left + 14},{row + 14}",
                "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{row}", f"{text} ({counts[kind]:,})"]
            row += 22
        draw += ["-fill", "none", "-stroke", SPARE[1], "-strokewidth", "1.5", "-draw",
            f"circle {legend_left + 7},{row + 7} {legend_left + 14},{row + 7}", "-strokewidth", "1", "-stroke", "none",
            "-fill", "black", "-annotate", f"+{legend_left + 22}+{row}", f"spare cluster ({len(clusters)})"]
        row += 22
        draw += ["-fill", "none", "-stroke", "black", "-draw", f"rectangle {legend_left},{row} {legend_left + 14},{row + 14}",
            "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{row}", "macro"]
        row += 34
        notes = ["Added cells are those that the start", "layout does not have:"]
        notes += [f"  {count:,} {text}" for text, count in sorted(added.items())]
        for note in notes:
            draw += ["-pointsize", "11", "-fill", "#404040", "-annotate", f"+{legend_left}+{row}", note]
            row += 15
        subprocess.run(["convert", raster, "-background", "white", "-gravity", "NorthWest",
            "-extent", f"{canvas.shape[1] + 300}x{max(canvas.shape[0], row + margin)}", "-font", "DejaVu-Sans"]
            + draw + ["-colors", "64", "+dither", "+profile", "*", "-define", "png:exclude-chunk=date,time", "-set", "comment",
            "made by scripts/spare_picture.py (make eco-step-spare-picture) from the ECO's final DEF", arguments.out], check=True)


if __name__ == "__main__":
    main()
