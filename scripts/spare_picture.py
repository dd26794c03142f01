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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    die, placed, pins, nets = read_def(arguments.layout)
    start = component_names(arguments.start_def)

    # spares by name, added cells as those the start layout does not have
    classes = [OTHER, ADDED, SPARE]
    cells = []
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
        found = CLUSTER.match(name)
        if found:
            kind = 2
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

    # raster at four samples a pixel each way, the start's cells first so that the others lie on top
    samples = 4
    margin = 12
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    grid = numpy.full((height * samples, arguments.width * samples), -1, dtype=numpy.int16)
    fine = scale * samples
    for kind, x, y, width, cell_height in sorted(cells, key=lambda cell: cell[0]):
        left = int(round((x - x0) * fine))
        right = max(left + 1, int(round((x + width - x0) * fine)))
        top = int(round((y1 - y - cell_height) * fine))
        bottom = max(top + 1, int(round((y1 - y) * fine)))
        grid[top:bottom, left:right] = kind

    # the start's cells grey where they cover a fifth of a pixel, and any pixel that an added or spare cell
    # touches in that cell's colour, since those cells are a few pixels wide
    shares = numpy.stack([(grid == kind).reshape(height, samples, arguments.width, samples).mean(axis=(1, 3))
        for kind in range(len(classes))])
    palette = numpy.array([colour(shade) for text, shade in classes] + [BACKGROUND], dtype=numpy.uint8)
    choice = numpy.where(shares.sum(axis=0) < 0.2, len(classes), 0)
    for kind in range(1, len(classes)):
        choice = numpy.where(shares[kind] > 0, kind, choice)
    image = palette[choice]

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
