# Unit picture

import re
import sys

import pya

# Units in legend order, with their colours
UNITS = [
    ("u_link_port", "link port", "#1f77b4"),
    ("u_pkt_ctrl", "packet control", "#17becf"),
    ("u_sched_seq", "sequencer", "#d62728"),
    ("u_lane_xbar.u_recip", "pivot reciprocal", "#ff9896"),
    ("u_lane_xbar", "crossbar", "#9467bd"),
    ("g_lane[0]", "FMA lane 0", "#2ca02c"),
    ("g_lane[1]", "FMA lane 1", "#98df8a"),
    ("g_lane[2]", "FMA lane 2", "#bcbd22"),
    ("g_lane[3]", "FMA lane 3", "#7f7f00"),
    ("u_curve_search", "curve search", "#e377c2"),
    ("u_hist_update", "history update", "#ff7f0e"),
    ("u_norton_out", "Norton output", "#8c564b"),
    ("u_core_reset_sync", "reset synchronizer", "#000000"),
    ("u_spares", "spare cells", "#ff00ff"),
]
NEUTRAL = ("clock, scan and repair buffers", "#a0a0a0")
MARKED = ("ECO cells, ringed", "#ff00ff")
UNASSIGNED = ("no unit", "#404040")
NEUTRAL_RULES = {"clock", "scan", "repair"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}

MEMORIES = [
    (r"u_lane_xbar\.g_bank\[(\d+)\]", "factor bank {}"),
    (r"u_hist_update\.g_bank\[(\d+)\]", "history bank {}"),
    (r"u_curve_search\.u_breakpoints", "curve breakpoints"),
    (r"u_curve_search\.u_conductances", "segment conductances"),
    (r"u_sched_seq\.u_sched", "schedule memory"),
]

WIDTH = 900
MARGIN = 10
OVERSAMPLE = 3
FONT = "DejaVu Sans"
CONDENSED = "DejaVu Sans Condensed"


def read_masters(paths):
    masters = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    masters[master] = {"class": ""}
                elif words[:1] == ["CLASS"] and master and not masters[master]["class"]:
                    masters[master]["class"] = " ".join(words[1:])
                elif words[:1] == ["SIZE"] and master:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    section = None
    signal = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, sites, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + sites * step))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-":
                position = words.index("(")
                name = words[1].replace("\\", "")
                design["components"].append((name, words[2], float(words[position + 1]),
                                             float(words[position + 2]), words[position + 4]))
            elif section == "PINS" and words[0] == "-":
                signal = "USE SIGNAL" in line
            elif section == "PINS" and signal and ("PLACED" in words or "FIXED" in words):
                position = words.index("(")
                design["pins"].append((float(words[position + 1]), float(words[position + 2])))
    return design


def read_units(path):
    units = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            name, _, unit, rule = line.split()
            units[name] = (unit, rule)
    return units


def memory_label(name):
    for pattern, label in MEMORIES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".")[0]


def wrap(name, metrics, length):
    lines = []
    for part in re.split(r"(?=\.)", name):
        if lines and metrics.horizontalAdvance(lines[-1] + part) <= length:
            lines[-1] += part
        else:
            lines.append(part)
    return lines


def font(family, pixels, bold=False):
    chosen = pya.QFont(family)
    chosen.setPixelSize(pixels)
    chosen.setBold(bold)
    return chosen


def line(colour, width):
    chosen = pya.QPen(colour)
    chosen.setWidthF(width)
    return chosen


def read_marks(path):
    if not path:
        return set()
    with open(path) as names:
        return {line.strip() for line in names if line.strip() and not line.startswith("#")}


def main():
    marks = read_marks(globals().get("marks_file", ""))
    global marks_label
    marks_label = globals().get("marks_label", "ECO cells")
    masters = read_masters(lef_files.split())
    design = read_def(def_file)
    cell_units = read_units(units_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    print(f"unit_picture: {len(design['components'])} components, {len(cell_units)} cells in the table")

    # Set the scale from the die width
    scale = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
    title_height = 22
    layout_height = round((die_y1 - die_y0) * scale)
    legend_top = title_height + layout_height + 2 * MARGIN
    # List only the units that the netlist has, since the lane count differs between releases
    present = {unit for unit, _ in cell_units.values()}
    legend_units = [entry for entry in UNITS if entry[0] in present]
    legend_rows = (len(legend_units) + 3 + 2) // 3
    height = legend_top + legend_rows * 17 + 24

    def to_pixels(x, y):
        return MARGIN + (x - die_x0) * scale, title_height + MARGIN + (die_y1 - y) * scale

    # Draw the standard cells finely, then shrink, so that each pixel averages its cells
    colours = {unit: pya.QColor(colour) for unit, _, colour in UNITS}
    neutral = pya.QColor(NEUTRAL[1])
    unassigned = pya.QColor(UNASSIGNED[1])
    fine_scale = scale * OVERSAMPLE
    fine = pya.QImage(round((die_x1 - die_x0) * fine_scale), round((die_y1 - die_y0) * fine_scale),
                      pya.QImage.Format_RGB32)
    fine.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(fine)
    counts = {}
    missing = 0
    strangers = set()
    memories = []
    marked = []
    for name, master, x, y, orientation in design["components"]:
        if master not in masters:
            print(f"unit_picture: FAIL, no LEF view of {master}")
            return 1
        width, height_um = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        x, y = x / dbu, y / dbu
        if masters[master]["class"] == "BLOCK":
            memories.append((name, x, y, width, height_um))
            continue
        if masters[master]["class"] in PHYSICAL_CLASSES:
            continue
        if name not in cell_units:
            missing += 1
            continue
        unit, rule = cell_units[name]
        if rule in NEUTRAL_RULES:
            colour, key = neutral, "neutral"
        elif unit in colours:
            colour, key = colours[unit], unit
        else:
            colour, key = unassigned, "none"
            strangers.add(unit)
        counts[key] = counts.get(key, 0) + 1
        if name in marks:
            marked.append((x + width / 2, y + height_um / 2))
        painter.fillRect(pya.QRectF((x - die_x0) * fine_scale, (die_y1 - y - height_um) * fine_scale,
                                    width * fine_scale, height_um * fine_scale), colour)
    painter.end()
    if missing:
        print(f"unit_picture: FAIL, {missing} placed cells are not in {units_file}")
        return 1
    if strangers - {"none"}:
        print(f"unit_picture: units without a colour, drawn as no unit: {' '.join(sorted(strangers))}")
    coarse = fine.smoothScaled(round((die_x1 - die_x0) * scale), layout_height)

    # Start the picture with the title and the cells
    image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    painter.setPen(pya.QColor("#000000"))
    painter.setFont(font(FONT, 13, bold=True))
    title = f"{design_name}: standard cells by unit, memories outlined"
    if marks:
        title += ", ECO cells ringed"
    painter.drawText(pya.QPointF(MARGIN, 17), title.replace("ECO cells", marks_label))
    painter.drawImage(pya.QPointF(*to_pixels(die_x0, die_y1)), coarse)

    # Outline the die and the core
    painter.setBrush(pya.QBrush())
    painter.setPen(line(pya.QColor("#000000"), 1))
    left, top = to_pixels(die_x0, die_y1)
    painter.drawRect(pya.QRectF(left, top, (die_x1 - die_x0) * scale, (die_y1 - die_y0) * scale))
    row_y = sorted({y / dbu for _, y, _ in design["rows"]})
    core = (min(x for x, _, _ in design["rows"]) / dbu, row_y[0],
            max(end for _, _, end in design["rows"]) / dbu, 2 * row_y[-1] - row_y[-2])
    core_left, core_top = to_pixels(core[0], core[3])
    dashed = line(pya.QColor("#606060"), 1)
    dashed.setStyle(pya.Qt.DashLine)
    painter.setPen(dashed)
    painter.drawRect(pya.QRectF(core_left, core_top, (core[2] - core[0]) * scale, (core[3] - core[1]) * scale))

    # Mark the signal pins on the die edge
    painter.setPen(line(pya.QColor("#000000"), 1.5))
    for x, y in design["pins"]:
        x, y = x / dbu, y / dbu
        px, py = to_pixels(x, y)
        reach = 5
        if x - die_x0 < 1:
            painter.drawLine(pya.QLineF(px, py, px + reach, py))
        elif die_x1 - x < 1:
            painter.drawLine(pya.QLineF(px, py, px - reach, py))
        elif y - die_y0 < 1:
            painter.drawLine(pya.QLineF(px, py, px, py - reach))
        else:
            painter.drawLine(pya.QLineF(px, py, px, py + reach))

    # Outline and name the memories, along their long side
    for name, x, y, width, height_um in memories:
        left, top = to_pixels(x, y + height_um)
        box = pya.QRectF(left, top, width * scale, height_um * scale)
        painter.setPen(line(pya.QColor("#000000"), 1.5))
        painter.setBrush(pya.QBrush(pya.QColor("#f4f4f4")))
        painter.drawRect(box)
        painter.save()
        painter.translate(pya.QPointF(left + width * scale / 2, top + height_um * scale / 2))
        length, breadth = height_um * scale, width * scale
        if breadth > length:
            length, breadth = breadth, length
        else:
            painter.rotate(-90)
        label_font = font(FONT, 11, bold=True)
        name_font = font(CONDENSED, 9)
        name_lines = wrap(name, pya.QFontMetrics(name_font), length - 4)
        line_height = 10
        first = -(13 + line_height * len(name_lines)) / 2
        painter.setPen(pya.QColor("#000000"))
        painter.setFont(label_font)
        painter.drawText(pya.QRectF(-length / 2, first, length, 13), int(pya.Qt.AlignCenter), memory_label(name))
        painter.setFont(name_font)
        for index, text in enumerate(name_lines):
            painter.drawText(pya.QRectF(-length / 2, first + 13 + index * line_height, length, line_height),
                             int(pya.Qt.AlignCenter), text)
        painter.restore()

    # Ring the marked cells, which are too small to see at this scale
    if marks and len(marked) != len(marks):
        print(f"unit_picture: FAIL, {len(marks) - len(marked)} marked cells are not placed in {def_file}")
        return 1
    painter.setBrush(pya.QBrush())
    painter.setPen(line(pya.QColor(MARKED[1]), 1.2))
    for x, y in marked:
        px, py = to_pixels(x, y)
        painter.drawEllipse(pya.QPointF(px, py), 3.0, 3.0)

    # Legend of the units, three columns
    entries = [(f"{unit} ({label})", colours[unit], counts.get(unit, 0)) for unit, label, _ in legend_units]
    entries.append((NEUTRAL[0], neutral, counts.get("neutral", 0)))
    if counts.get("none"):
        entries.append((UNASSIGNED[0], unassigned, counts["none"]))
    if marks:
        entries.append((MARKED[0].replace("ECO cells", marks_label), pya.QColor(MARKED[1]), len(marked)))
    column_width = (WIDTH - 2 * MARGIN) / 3
    painter.setFont(font(FONT, 11))
    for index, (label, colour, count) in enumerate(entries):
        x = MARGIN + (index // legend_rows) * column_width
        y = legend_top + (index % legend_rows) * 17
        painter.setPen(line(pya.QColor("#000000"), 0.5))
        painter.setBrush(pya.QBrush(colour))
        painter.drawRect(pya.QRectF(x, y + 2, 12, 12))
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(pya.QPointF(x + 17, y + 12), f"{label}, {count:,}")

    # Scale bar and notes
    bar_x = WIDTH - MARGIN - 20 * scale
    bar_y = height - 10
    painter.setPen(line(pya.QColor("#000000"), 2))
    painter.drawLine(pya.QLineF(bar_x, bar_y, bar_x + 20 * scale, bar_y))
    painter.setFont(font(FONT, 10))
    painter.drawText(pya.QPointF(bar_x, bar_y - 4), "20 um")
    note = "Each count is of the cells drawn in that colour. Ticks mark the signal pins, and the dashed line is the core."
    painter.drawText(pya.QPointF(MARGIN, bar_y), note)
    painter.end()

    if not image.save(target, "PNG"):
        print(f"unit_picture: FAIL, can't write {target}")
        return 1
    print(f"unit_picture: {target}, {WIDTH} x {height}")
    return 0


sys.exit(main())
