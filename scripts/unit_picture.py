import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

import numpy

CONTROL = ("selector and control", "#8e63b5", r"(u_select|u_issue|u_csr|u_rstack|u_reset)\.")
PIPE = r"g_pipe\[(\d+)\]\."
UNITS = [
    ("register file", "#17becf", r"u_vrf\."),
    ("write-back", "#e6b800", r"u_wb\."),
    ("memory unit", "#a0522d", r"u_mem\."),
    ("AXI4-Lite", "#e377c2", r"u_axi\."),
]
PIPE_COLOURS = ["#1f6fd1", "#ff7f0e", "#2ca02c", "#d62728", "#7f7f00", "#17a589"]
BUFFERS = ("clock tree, scan, repair buffers", "#a8a8a8",
    r"(clkbuf_|scan_en_tree_|hold\d|rebuffer\d|load_slew\d|input\d|output\d)")
UNTRACED = ("logic not traced to a unit", "#202020")
BACKGROUND = (255, 255, 255)
MACRO_FILL = "#606060"


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    cells = []
    pins = {}
    nets = []
    units = 1000.0
    die = None
    section = None
    net = None
    pin = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = placement.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            elif section == "pins":
                words = line.split()
                if words and words[0] == "-":
                    pin = None if re.search(r"USE (POWER|GROUND)", line) else words[1].replace("\\", "")
                elif pin is not None and ("PLACED" in words or "FIXED" in words):
                    numbers = re.findall(r"-?\d+", line)
                    pins[pin] = (int(numbers[0]) / units, int(numbers[1]) / units)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    stripped = stripped[2:].partition(" ")[2]
                elif net is None:
                    continue
                connections, plus, rest = stripped.partition("+")
                net.extend((inst.replace("\\", ""), term) for inst, term in connection.findall(connections))
                if plus:
                    net = None
    return die, cells, pins, nets


def trace(count, fixed, edges):
    # each pass gives an open cell the unit most of its already labelled neighbours have, nearest first
    label = list(fixed)
    frontier = [cell for cell in range(count) if label[cell] is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for neighbour in edges[cell]:
                if label[neighbour] is None:
                    votes[neighbour][label[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            label[cell] = counter.most_common(1)[0][0]
            frontier.append(cell)
    return label


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    die, placed, pins, nets = read_def(arguments.layout)

    cells = []
    macros = []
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
            macros.append((name, x, y, width, height))
        cells.append((name, master, x, y, width, height))
    index_of = {cell[0]: index for index, cell in enumerate(cells)}

    # units by hierarchical name, with the pipes numbered as found
    pipes = sorted({int(found.group(1)) for found in (re.match(PIPE, cell[0]) for cell in cells) if found})
    pipe_units = [(f"pipe {pipe}", PIPE_COLOURS[order % len(PIPE_COLOURS)], PIPE.replace(r"(\d+)", str(pipe)))
        for order, pipe in enumerate(pipes)]
    named = [CONTROL] + pipe_units + UNITS
    buffer_class = len(named)
    untraced_class = buffer_class + 1
    classes = [(text, shade) for text, shade, pattern in named] + [BUFFERS[:2], UNTRACED]
    fixed = []
    is_buffer = []
    for name, *_ in cells:
        is_buffer.append(re.match(BUFFERS[2], name) is not None)
        unit = None
        for index, (text, shade, pattern) in enumerate(named):
            if re.match(pattern, name):
                unit = index
                break
        fixed.append(unit)

    # connectivity: driver to loads, block pins aside
    fanin = [[] for _ in cells]
    fanout = [[] for _ in cells]
    pin_cells = collections.defaultdict(list)
    for net in nets:
        drivers = []
        loads = []
        ports = []
        for inst, term in net:
            if inst == "PIN":
                ports.append(term.replace("\\", ""))
                continue
            cell = index_of.get(inst)
            if cell is None:
                continue
            if term in masters[cells[cell][1]]["outputs"]:
                drivers.append(cell)
            else:
                loads.append(cell)
        for port in ports:
            pin_cells[port].extend(drivers + loads)
        for driver in drivers:
            fanout[driver].extend(loads)
            for load in loads:
                fanin[load].append(driver)

    # logic takes the unit of the registers it feeds, and what feeds nothing named takes that of its sources
    label = trace(len(cells), fixed, fanin)
    label = trace(len(cells), label, fanout)
    drawn = [buffer_class if is_buffer[index] else (untraced_class if unit is None else unit)
        for index, unit in enumerate(label)]

    # macros seed the trace but are drawn apart
    for name, *_ in macros:
        drawn[index_of[name]] = None

    counts = collections.Counter(drawn)
    areas = collections.Counter()
    for index, cell in enumerate(cells):
        if drawn[index] is not None:
            areas[drawn[index]] += cell[4] * cell[5]
    for unit in range(len(classes)):
        print(f"{classes[unit][0]:40s} {counts[unit]:7d} cells {areas[unit]:9.1f} um2")

    # raster at four samples a pixel each way
    samples = 4
    margin = 12
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    grid = numpy.full((height * samples, arguments.width * samples), -1, dtype=numpy.int16)
    fine = scale * samples
    for index, (name, master, x, y, width, cell_height) in enumerate(cells):
        if drawn[index] is None:
            continue
        left = int(round((x - x0) * fine))
        right = max(left + 1, int(round((x + width - x0) * fine)))
        top = int(round((y1 - y - cell_height) * fine))
        bottom = max(top + 1, int(round((y1 - y) * fine)))
        grid[top:bottom, left:right] = drawn[index]

    # each pixel shows the unit that fills most of a 3 x 3 pixel window, and stays white where cells cover little
    shares = numpy.stack([(grid == unit).reshape(height, samples, arguments.width, samples).mean(axis=(1, 3))
        for unit in range(len(classes))])
    padded = numpy.pad(shares, ((0, 0), (1, 1), (1, 1)))
    window = sum(padded[:, row:row + height, column:column + arguments.width] for row in range(3) for column in range(3))
    palette = numpy.array([colour(shade) for text, shade in classes] + [BACKGROUND], dtype=numpy.uint8)
    choice = numpy.where(window.sum(axis=0) < 9 * 0.2, len(classes), window.argmax(axis=0))
    image = palette[choice]

    canvas = numpy.full((height + 2 * margin, arguments.width + 2 * margin, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + height, margin:margin + arguments.width] = image

    # block pins as short ticks outside the edge, in the colour of the unit behind their buffers, or black where
    # no unit has most of the cells behind them (clocks, scan enable)
    for port, location in pins.items():
        if location is None:
            continue
        seen = set(pin_cells.get(port, []))
        waiting = [cell for cell in seen if is_buffer[cell]]
        while waiting:
            cell = waiting.pop()
            for neighbour in fanin[cell] + fanout[cell]:
                if neighbour not in seen:
                    seen.add(neighbour)
                    if is_buffer[neighbour]:
                        waiting.append(neighbour)
        served = collections.Counter(label[cell] for cell in seen if not is_buffer[cell] and label[cell] is not None)
        shade = (0, 0, 0)
        if served:
            unit, count = served.most_common(1)[0]
            if count >= 0.6 * sum(served.values()):
                shade = colour(classes[unit][1])
        column = margin + int((location[0] - x0) * scale)
        row = margin + int((y1 - location[1]) * scale)
        if location[0] - x0 < 1.0:
            canvas[row, margin - 9:margin - 1] = shade
        elif x1 - location[0] < 1.0:
            canvas[row, margin + arguments.width + 1:margin + arguments.width + 9] = shade
        elif location[1] - y0 < 1.0:
            canvas[margin + height + 1:margin + height + 9, column] = shade
        else:
            canvas[margin - 9:margin - 1, column] = shade

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        with open(raster, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
            handle.write(canvas.tobytes())

        # die outline, macros with their bank, legend
        draw = ["-fill", "none", "-stroke", "black", "-draw",
            f"rectangle {margin - 1},{margin - 1} {margin + arguments.width},{margin + height}"]
        for name, x, y, width, macro_height in macros:
            left = margin + (x - x0) * scale
            top = margin + (y1 - y - macro_height) * scale
            right = left + width * scale
            bottom = top + macro_height * scale
            found = re.search(r"bank\[(\d+)\].*macro\[(\d+)\]", name)
            text = f"{found.group(1)}.{found.group(2)}" if found else "S"
            draw += ["-fill", MACRO_FILL, "-stroke", "black", "-draw", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}",
                "-stroke", "none", "-fill", "white", "-gravity", "NorthWest", "-pointsize", "12",
                "-annotate", f"+{left + width * scale / 2 - 3.5 * len(text):.0f}+{top + macro_height * scale / 2 - 7:.0f}", text]
        legend_left = canvas.shape[1] + 10
        row = margin
        draw += ["-stroke", "none", "-pointsize", "13", "-fill", "black",
            "-annotate", f"+{legend_left}+{row}", "placed cells by unit"]
        row += 26
        for unit in range(len(classes)):
            if counts[unit] == 0 and unit == untraced_class:
                continue
            text, shade = classes[unit]
            draw += ["-fill", shade, "-stroke", "black", "-draw", f"rectangle {legend_left},{row} {legend_left + 14},{row + 14}",
                "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{row}", f"{text} ({counts[unit]:,})"]
            row += 22
        draw += ["-fill", MACRO_FILL, "-stroke", "black", "-draw", f"rectangle {legend_left},{row} {legend_left + 14},{row + 14}",
            "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 22}+{row}", "macro, bank.macro (S stack)"]
        row += 34
        for note in ["Logic cells take the unit of the registers", "they feed. Ticks on the edge are pins,",
                "black where they serve several units."]:
            draw += ["-pointsize", "11", "-fill", "#404040", "-annotate", f"+{legend_left}+{row}", note]
            row += 15
        subprocess.run(["convert", raster, "-background", "white", "-gravity", "NorthWest",
            "-extent", f"{canvas.shape[1] + 300}x{max(canvas.shape[0], row + margin)}", "-font", "DejaVu-Sans"]
            + draw + ["-colors", "64", "+dither", "+profile", "*", "-define", "png:exclude-chunk=date,time", "-set", "comment",
            "made by scripts/unit_picture.py (make unit-picture) from the routed DEF", arguments.out], check=True)


if __name__ == "__main__":
    main()
