#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
problems = []


def stop(message):
    print(f"FAIL check_views: {message}")
    sys.exit(1)


def show(name, value):
    print(f"{name} {value}")


# NETLIST AND DIE
def netlist_ports(path):
    with open(path) as file:
        text = file.read(2_000_000)
    header = re.search(r"module lmq \((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module lmq")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                               text, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if declared != set(names):
        raise ValueError(f"{path}: the port list and the declarations differ")
    return ports


def tied_outputs(path, outputs):
    drivers = {}
    with open(path) as file:
        text = file.read()
    for cell, body in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body))
        for pin in ("Y", "L", "H"):
            if pin in pins:
                drivers[pins[pin].strip()] = (cell, pins.get("A", "").strip())
    tied = set()
    for port in outputs:
        net = port
        for _ in range(8):
            if net not in drivers:
                break
            cell, source = drivers[net]
            if cell.startswith("TIE"):
                tied.add(port)
                break
            if not re.match(r"(BUF|INV|HB)", cell):
                break
            net = source
    return tied


def def_die(path):
    with open(path) as file:
        for line in file:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = int(units.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return dbu, points
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA")


# GEOMETRY
# Rectangles are (x0, y0, x1, y1). A rectilinear polygon is cut into slabs between its x (or y) edges, each slab
# holding the spans of the other axis that lie inside.
def polygon_slabs(points, along_x):
    axis, other = (0, 1) if along_x else (1, 0)
    edges = sorted({point[axis] for point in points})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        crossings = []
        for start, end in zip(points, points[1:] + points[:1]):
            if start[other] == end[other] and min(start[axis], end[axis]) < middle < max(start[axis], end[axis]):
                crossings.append(start[other])
        crossings.sort()
        slabs.append((low, high, list(zip(crossings[::2], crossings[1::2]))))
    return slabs


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def union_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def union_area(rects):
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = union_spans([(rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right])
        area += (right - left) * sum(high - low for low, high in spans)
    return area


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def intersect_spans(first, second):
    found = []
    for low, high in first:
        for start, end in second:
            if min(high, end) > max(low, start):
                found.append((max(low, start), min(high, end)))
    return found


def spans_inside(slabs, low, high):
    """Spans of the other axis over which the band from low to high lies wholly inside the polygon."""
    covering = [spans for start, end, spans in slabs if start < high and end > low]
    if not covering or low < slabs[0][0] or high > slabs[-1][1]:
        return []
    found = covering[0]
    for spans in covering[1:]:
        found = intersect_spans(found, spans)
    return found


# ABSTRACT READ BACK
def read_back(lef):
    environment = dict(os.environ, LMQ_LEF=lef)
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "check_views_lef.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"OpenROAD could not read the LEF back ({error})")
    lines = result.stdout.splitlines()
    if result.returncode or "end" not in lines:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        stop(f"OpenROAD could not read the LEF back: {tail}")
    abstract = {"layers": {}, "pins": defaultdict(list), "obs": defaultdict(list), "rule_width": defaultdict(set)}
    for line in lines:
        words = line.split()
        if not words or words[0] in ("end",) or words[0].startswith("["):
            continue
        if words[0] == "units":
            abstract["units"] = int(words[1])
        elif words[0] == "layer":
            abstract["layers"][words[1]] = (words[2], int(words[3]), int(words[4]))
        elif words[0] == "macro":
            abstract["macro"] = (words[1], int(words[2]), int(words[3]))
        elif words[0] == "pin":
            abstract["pins"][words[1]].append((words[2], words[3], words[4], tuple(map(int, words[5:9]))))
        elif words[0] == "obs":
            abstract["obs"][words[1]].append(tuple(map(int, words[2:6])))
            abstract["rule_width"][words[1]].add(int(words[6]))
        elif not line.startswith(("Warning", "OpenROAD", "Features", "This program", "Copyright")):
            stop(f"unparsed line from the LEF read back: {line}")
    if "macro" not in abstract:
        stop("the LEF read back gave no macro")
    return abstract


def kit_tracks(layer):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/openRoad/make_tracks.tcl")
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^make_tracks {layer} +-x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)",
                      text, re.M)
    if not match:
        raise ValueError(f"no make_tracks line for {layer} in the kit")
    return [float(value) for value in match.groups()]


# SDC OF A MODE
def sdc_facts(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    clocks, constant, no_hold = set(), set(), set()
    for line in text.splitlines():
        ports = re.findall(r"get_ports \{([^}]+)\}", line)
        if line.startswith("create_clock"):
            clocks.update(ports)
        elif line.startswith("set_case_analysis"):
            constant.update(ports)
        elif line.startswith("set_false_path") and "-hold" in line and "-from" in line \
                and "-to" not in line and "-through" not in line:
            no_hold.update(ports)
    if not clocks:
        raise ValueError(f"{path} creates no clock")
    return clocks, constant, no_hold


def main(views):
    files = {name: os.path.join(views, name) for name in
             ["lmq.lef", "lmq.v", "lmq_pg.v", "lmq.def"] + [f"lmq_{mode}.sdc" for mode in MODES]
             + [f"lmq_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]}
    missing = [name for name, path in files.items() if not os.path.isfile(path)]
    if missing:
        stop(f"missing views: {', '.join(missing)}")
    try:
        ports = netlist_ports(files["lmq.v"])
        supplies = {name for name, direction in netlist_ports(files["lmq_pg.v"]).items() if name not in ports}
        die_units, corners = def_die(files["lmq.def"])
        facts = {mode: sdc_facts(files[f"lmq_{mode}.sdc"]) for mode in MODES}
        period = int(os.environ["RESERVED_TRACK_PERIOD"])
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the views ({error})")
    show("netlist_ports", len(ports))
    show("supply_ports", " ".join(sorted(supplies)))

    abstract = read_back(files["lmq.lef"])
    units = abstract["units"]
    if units % die_units:
        stop(f"DEF units {die_units} do not divide the technology's {units}")
    corners = [(x * units // die_units, y * units // die_units) for x, y in corners]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    slabs_x = polygon_slabs(corners, True)
    slabs_y = polygon_slabs(corners, False)
    outline = [(low, span[0], high, span[1]) for low, high, spans in slabs_x for span in spans]
    notch = []
    for low, high, spans in slabs_x:
        edge = box[1]
        for start, end in spans + [(box[3], box[3])]:
            if start > edge:
                notch.append((low, edge, high, start))
            edge = end
    um = lambda value: f"{value / units:.3f}"  # noqa: E731

    # MACRO
    kind, width, height = abstract["macro"]
    if kind != "BLOCK":
        problems.append(f"the macro is of class {kind}, not BLOCK")
    if (width, height) != (box[2] - box[0], box[3] - box[1]):
        problems.append(f"SIZE {um(width)} x {um(height)} is not the die's bounding box")
    die_area = polygon_area(corners)
    outline_area = union_area(abstract["obs"].get("M1", []))
    show("die_area_um2", f"{die_area / units / units:.3f}")
    show("outline_area_um2", f"{outline_area / units / units:.3f}")
    show("notch_um", " ".join(f"({um(r[0])} {um(r[1])}) ({um(r[2])} {um(r[3])})" for r in notch))
    if outline_area != die_area:
        problems.append(f"the M1 obstruction covers {outline_area / units / units:.3f} um2, the die "
                        f"{die_area / units / units:.3f} um2")

    # PINS
    pins = abstract["pins"]
    show("lef_pins", len(pins))
    lacking = sorted(set(ports) - set(pins)) + sorted(supplies - set(pins))
    if lacking:
        problems.append(f"LEF lacks {', '.join(lacking[:5])}" + (f" and {len(lacking) - 5} more" if len(lacking) > 5 else ""))
    extra = sorted(set(pins) - set(ports) - supplies)
    if extra:
        problems.append(f"LEF has pins the netlist lacks: {', '.join(extra[:5])}")
    clock_ports = set().union(*(facts[mode][0] for mode in MODES))
    misplaced, wrong = [], []
    for name, shapes in sorted(pins.items()):
        direction, use, layers = shapes[0][0], shapes[0][1], {shape[2] for shape in shapes}
        if name in supplies:
            if use not in ("POWER", "GROUND") or layers != {"M9"}:
                wrong.append(f"{name} ({use} on {' '.join(sorted(layers))})")
            continue
        expected_use = "CLOCK" if name in clock_ports else "SIGNAL"
        if name in ports and (direction != ports[name].upper() or use != expected_use):
            wrong.append(f"{name} ({direction} {use})")
        for _, _, layer, rect in shapes:
            inside = any(rect[0] >= r[0] and rect[1] >= r[1] and rect[2] <= r[2] and rect[3] <= r[3]
                         for r in outline)
            on_edge = False
            slabs = slabs_y if layer == "M4" else slabs_x if layer == "M5" else []
            for low, high, spans in slabs:
                if layer == "M4" and low <= rect[1] and high >= rect[3]:
                    on_edge |= any(rect[0] == start or rect[2] == end for start, end in spans)
                if layer == "M5" and low <= rect[0] and high >= rect[2]:
                    on_edge |= any(rect[1] == start or rect[3] == end for start, end in spans)
            if not (inside and on_edge):
                misplaced.append(f"{name} on {layer}")
            if any(overlap(rect, obstruction) for obstruction in abstract["obs"].get(layer, [])):
                misplaced.append(f"{name} under its layer's obstruction")
    if wrong:
        problems.append(f"pins with the wrong direction, use or layer: {', '.join(wrong[:5])}")
    if misplaced:
        problems.append(f"{len(misplaced)} pin shapes off their edge or buried: {', '.join(misplaced[:5])}")
    if not {"POWER", "GROUND"} <= {pins[name][0][1] for name in supplies if name in pins}:
        problems.append("the LEF lacks a power or a ground pin")

    # OBSTRUCTIONS
    in_notch = defaultdict(int)
    for layer, rects in abstract["obs"].items():
        show(f"lef_obstructions_{layer}", len(rects))
        for rect in rects:
            if any(overlap(rect, hole) for hole in notch) or not overlap(rect, box):
                in_notch[layer] += 1
    if in_notch:
        problems.append("obstructions in the notch or off the die: "
                        + ", ".join(f"{count} on {layer}" for layer, count in sorted(in_notch.items())))
    # A cover taken at its drawn width would ask wide-metal spacing of a core wire in a slot or at a pin.
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if not abstract["obs"].get(layer):
            problems.append(f"no obstruction on {layer}")
        elif abstract["rule_width"][layer] != {abstract["layers"][layer][1]}:
            problems.append(f"the {layer} obstruction does not take the layer's minimum width for spacing")
    if abstract["obs"].get("M9"):
        problems.append("obstructions on M9, which holds the supply pins only")

    # RESERVED TRACKS
    # Every track of the kit's grid over the die: a reserved one must keep half a wire and one spacing clear of any
    # obstruction on each side, and every other one must be covered wherever its wire would lie inside the L.
    for layer in ("M6", "M7"):
        direction, wire, spacing = abstract["layers"][layer]
        horizontal = direction == "HORIZONTAL"
        x_offset, x_pitch, y_offset, y_pitch = kit_tracks(layer)
        offset, pitch = (y_offset, y_pitch) if horizontal else (x_offset, x_pitch)
        first, last = (box[1], box[3]) if horizontal else (box[0], box[2])
        offset, pitch = round(offset * units), round(pitch * units)
        tracks = list(range(first + offset, last, pitch))
        keep = wire // 2 + spacing
        rects = abstract["obs"][layer]
        across = (lambda r: (r[1], r[3])) if horizontal else (lambda r: (r[0], r[2]))
        slabs = slabs_y if horizontal else slabs_x
        blocked, open_tracks = [], []
        for index, track in enumerate(tracks):
            if index % period == 0:
                if any(across(r)[0] < track + keep and across(r)[1] > track - keep for r in rects):
                    blocked.append(track)
                continue
            low, high = track - wire // 2, track + wire // 2
            for start, end in spans_inside(slabs, low, high):
                wire_rect = (start, low, end, high) if horizontal else (low, start, high, end)
                clipped = [(max(r[0], wire_rect[0]), max(r[1], wire_rect[1]), min(r[2], wire_rect[2]),
                            min(r[3], wire_rect[3])) for r in rects if overlap(r, wire_rect)]
                if union_area(clipped) != (end - start) * (high - low):
                    open_tracks.append(track)
                    break
        reserved = len(range(0, len(tracks), period))
        show(f"reserved_tracks_{layer}", reserved)
        show(f"reserved_tracks_open_{layer}", reserved - len(blocked))
        show(f"other_tracks_open_{layer}", len(open_tracks))
        if blocked:
            problems.append(f"{len(blocked)} reserved {layer} tracks obstructed, the first reserved {layer} track at "
                            f"{um(blocked[0])} um")
        if open_tracks:
            problems.append(f"{len(open_tracks)} unreserved {layer} tracks left open, the first at "
                            f"{um(open_tracks[0])} um")

    # TIMING MODELS
    outputs = [name for name, direction in ports.items() if direction == "output"]
    tied = None
    for mode in MODES:
        clocks, constant, no_hold = facts[mode]
        for corner in CORNERS:
            name = f"lmq_{mode}_{corner}.lib"
            try:
                model = liberty.pins(liberty.read(files[name]))
            except (OSError, ValueError, IndexError) as error:
                problems.append(f"{name} cannot be read ({error})")
                continue
            lacking = sorted(set(ports) - set(model))
            if lacking:
                problems.append(f"{name} lacks {', '.join(lacking[:5])}")
            short = []
            for port, direction in sorted(ports.items()):
                if port not in model:
                    continue
                pin = model[port]
                if "capacitance" not in pin.attributes:
                    short.append(f"{port} capacitance")
                arcs = {(timing.attributes.get("timing_type", ""), timing.attributes.get("related_pin", ""))
                        for timing in pin.find("timing")}
                kinds = {kind for kind, related in arcs if related in clocks}
                if port in clocks:
                    if pin.attributes.get("clock") != "true":
                        short.append(f"{port} clock")
                elif port in constant:
                    continue
                elif direction == "input":
                    if not kinds & {"setup_rising", "setup_falling"}:
                        short.append(f"{port} setup")
                    if port not in no_hold and not kinds & {"hold_rising", "hold_falling"}:
                        short.append(f"{port} hold")
                elif not kinds & {"rising_edge", "falling_edge"}:
                    if tied is None:
                        tied = tied_outputs(files["lmq.v"], outputs)
                    if port not in tied:
                        short.append(f"{port} clock-to-output")
            show(f"{name}_pins", len(model))
            if short:
                problems.append(f"{name} lacks {len(short)} arcs or attributes: {', '.join(short[:5])}")
    if tied:
        show("tied_outputs", " ".join(sorted(tied, key=lambda name: (len(name), name))))

    if problems:
        print("FAIL check_views: " + "; ".join(problems))
        sys.exit(1)
    print("PASS check_views")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        stop("usage: check_views.py VIEWS_DIRECTORY")
    main(sys.argv[1])
