#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_figures.py  Integration figures read from one build
# ---------------------------------------------------------------------------
"""Run with $PYTHON_EXE: handoff_figures.py [BUILD] [--run NAME] [--flow DIR]
[--signoff DIR] [--views DIR] [--views-flow DIR] [--groups GLOB]"""

import argparse
import csv
import glob
import json
import math
import os
import re
import statistics
import sys

PLATFORM_PATH = os.path.join("asap7", "frevo_mmu", "base")

# Sign-off corners against the flow's
CORNERS = {"SS": "WC", "FF": "BC"}

INTERFACES = [
    ("north", lambda name: name.startswith("if_")),
    ("west", lambda name: name.startswith("ls_")),
    ("south", lambda name: name.startswith("l2_")),
    ("ahb", lambda name: re.match(r"h(resetn|sel|write|ready|addr|trans|size|wdata|readyout|resp|rdata)\b", name)),
    ("test", lambda name: re.match(r"(scan_en|test_mode|scan_in|scan_out|bist_start|bist_done)\b", name)),
    ("reset", lambda name: name == "rst_n"),
    ("clock", lambda name: name in ("clk", "hclk")),
]

VIEWS = ["frevo_mmu.gds", "frevo_mmu.lef", "frevo_mmu_WC_min.lib", "frevo_mmu_WC_max.lib",
         "frevo_mmu_BC_min.lib", "frevo_mmu_BC_max.lib", "frevo_mmu.v",
         "frevo_mmu.spef", "frevo_mmu.sdc", "frevo_mmu_model.sdc", "frevo_mmu_func.sdc",
         "frevo_mmu_mbist.sdc", "frevo_mmu_shift.sdc", "frevo_mmu_scan.txt", "frevo_mmu_bist_final.log",
         "frevo_mmu_bist_fault_final.log"]

# Views that only a variant hands off
VARIANT_VIEWS = {"eco1": ["frevo_mmu_ident_final.log"]}

missing = []


def interface_of(port):
    for name, match in INTERFACES:
        if match(port):
            return name
    return None


def show(value, what, form="{:.1f}"):
    """Formatted figure, or MISSING with the figure noted."""
    if value is None:
        missing.append(what)
        return "MISSING"
    if isinstance(value, str):
        return value
    return form.format(value)


def title(text):
    print()
    print("-" * 78)
    print(text)
    print("-" * 78)


def table(header, rows):
    rows = [list(row) + [""] * (len(header) - len(row)) for row in rows]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def read_text(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as file:
        return file.read()


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    if text is None:
        return None
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            lef["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) == 2:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
    return lef


def pin_edge(rect, width, height, tolerance=0.001):
    x0, y0, x1, y1 = rect
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    return "inside"


def centres_and_pitch(values):
    values = sorted(values)
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return values, steps


def report_pins(lef):
    title("Pins by edge (LEF abstract)")
    if lef is None or lef["size"] is None:
        show(None, "LEF abstract")
        return {}
    width, height = lef["size"]
    print(f"Block {width:.3f} x {height:.3f} um")
    edges = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        layer, rect = pin["rects"][0]
        edge = pin_edge(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        entry = edges.setdefault(edge, {"pins": [], "layers": set(), "along": [], "interfaces": {}})
        entry["pins"].append(name)
        entry["layers"].add(layer)
        entry["along"].append(along)
        interface = interface_of(re.sub(r"\[\d+\]$", "", name)) or "other"
        entry["interfaces"][interface] = entry["interfaces"].get(interface, 0) + 1
    rows = []
    for edge in ("north", "west", "south", "east", "inside"):
        if edge not in edges:
            if edge != "inside":
                rows.append([edge, show(None, f"pins on the {edge} edge"), "", "", "", ""])
            continue
        entry = edges[edge]
        along = sorted(entry["along"])
        step = min(b - a for a, b in zip(along, along[1:])) if len(along) > 1 else 0.0
        groups = ", ".join(f"{key} {count}" for key, count in sorted(entry["interfaces"].items()))
        rows.append([edge, len(entry["pins"]), "/".join(sorted(entry["layers"])),
                     f"{along[0]:.3f}", f"{along[-1]:.3f}", f"{step:.3f}", groups])
    table(["edge", "pins", "layers", "from_um", "to_um", "min_step_um", "by interface"], rows)
    print("Span is along the edge (x on north and south, y on west and east), at the pin centres.")
    return edges


# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------

def def_tracks(path, layer):
    if not os.path.isfile(path):
        return None
    pattern = re.compile(rf"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER {layer} ;")
    units = 1000.0
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = pattern.match(line)
            if found:
                start, count, step = (int(value) for value in found.groups())
                return start / units, count, step / units
            if line.startswith("COMPONENTS"):
                break
    return None


def report_m7(lef, def_path):
    title("Reserved M7 tracks (LEF obstruction, routed DEF tracks)")
    strips = sorted(lef["obs"].get("M7", [])) if lef else []
    tracks = def_tracks(def_path, "M7")
    if not strips or lef["size"] is None:
        show(None, "M7 obstruction in the LEF abstract")
        return
    width, _ = lef["size"]
    edges = [0.0]
    for x0, _, x1, _ in strips:
        edges += [x0, x1]
    edges.append(width)
    gaps = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2) if edges[i + 1] > edges[i] + 1e-6]
    inner = [right - left for left, right in gaps if left > 0 and right < width]
    clear = statistics.median(inner) / 2 if inner else None
    if clear is None:
        show(None, "reserved M7 track gaps")
        return
    centres = []
    for left, right in gaps:
        if left <= 0:
            centres.append(right - clear)
        elif right >= width:
            centres.append(left + clear)
        else:
            centres.append((left + right) / 2)
    centres, steps = centres_and_pitch(centres)
    irregular = sum(1 for gap in inner if abs(gap - 2 * clear) > 0.0015)
    pitch = steps[0] if len(steps) == 1 else None
    rows = [["reserved tracks open", len(centres)],
            ["first reserved track x (um)", f"{centres[0]:.3f}"],
            ["last reserved track x (um)", f"{centres[-1]:.3f}"],
            ["reserved pitch (um)", show(pitch, "constant reserved M7 pitch", "{:.3f}")],
            ["clear width per track (um)", f"{2 * clear:.3f}"],
            ["gaps of another width", irregular]]
    if tracks is None:
        rows.append(["M7 track grid", show(None, "M7 vertical track grid in the routed DEF")])
    else:
        start, count, step = tracks
        every = round(pitch / step) if pitch else None
        index = (centres[0] - start) / step
        rows += [["M7 tracks in the DEF", count],
                 ["first M7 track x (um)", f"{start:.3f}"],
                 ["M7 track pitch (um)", f"{step:.3f}"],
                 ["reserved: every Nth track, N", show(every, "reserved track ratio", "{}")],
                 ["first reserved track index", f"{index:.2f}"],
                 ["expected reserved tracks", math.ceil((count - round(index)) / every) if every else "-"]]
    table(["figure", "value"], rows)


# ---------------------------------------------------------------------------
# Supply straps and rail current
# ---------------------------------------------------------------------------

def read_ir_log(path):
    text = read_text(path)
    if text is None:
        return {}
    figures = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+) V"),
                         ("drop", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        found = re.findall(pattern, text)
        if found:
            figures[key] = float(found[-1])
    return figures


def strap_currents(path, straps):
    """Current from each M9 strap down into M8, in mA, and what fell outside every strap."""
    if not os.path.isfile(path):
        return None, None
    current = [0.0] * len(straps)
    outside = 0.0
    with open(path, newline="") as file:
        rows = csv.reader(file)
        next(rows, None)
        for row in rows:
            if {row[0], row[3]} != {"M8", "M9"}:
                continue
            x = float(row[1] if row[0] == "M9" else row[4])
            amps = abs(float(row[6]))
            for index, (x0, _, x1, _) in enumerate(straps):
                if x0 - 0.001 <= x <= x1 + 0.001:
                    current[index] += amps * 1000
                    break
            else:
                outside += amps * 1000
    return current, outside


def report_supplies(lef, ir_dir):
    title("Supply straps (LEF abstract) and rail current (sign-off ir)")
    rails = {}
    if lef:
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                rails[name] = pin
    if not rails:
        show(None, "supply pins in the LEF abstract")
        return
    rows = []
    m9_straps = {}
    for net in sorted(rails):
        for layer in ("M8", "M9"):
            rects = [rect for rect_layer, rect in rails[net]["rects"] if rect_layer == layer]
            if not rects:
                rows.append([net, layer, show(None, f"{net} {layer} straps in the LEF abstract")])
                continue
            horizontal = (rects[0][2] - rects[0][0]) > (rects[0][3] - rects[0][1])
            if horizontal:
                widths = {round(r[3] - r[1], 3) for r in rects}
                centres, steps = centres_and_pitch([(r[1] + r[3]) / 2 for r in rects])
                extent = f"x {min(r[0] for r in rects):.3f} to {max(r[2] for r in rects):.3f}"
            else:
                widths = {round(r[2] - r[0], 3) for r in rects}
                centres, steps = centres_and_pitch([(r[0] + r[2]) / 2 for r in rects])
                extent = f"y {min(r[1] for r in rects):.3f} to {max(r[3] for r in rects):.3f}"
                m9_straps[net] = sorted(rects)
            pitch = show(steps[0] if len(steps) == 1 else None, f"{net} {layer} constant pitch", "{:.3f}")
            rows.append([net, layer, "horizontal" if horizontal else "vertical", len(rects),
                         "/".join(f"{w:.3f}" for w in sorted(widths)), pitch,
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}", extent])
    table(["rail", "layer", "direction", "straps", "width_um", "pitch_um", "first_um", "last_um", "extent_um"], rows)
    print("First and last are strap centres: y for horizontal straps, x for vertical ones.")

    print()
    logs = {net: read_ir_log(os.path.join(ir_dir, f"{net}.log")) for net in sorted(rails)}
    supply = logs.get("VDD", {}).get("supply")
    currents = {}
    rows = []
    for net in sorted(rails):
        figures = logs[net]
        straps, outside = strap_currents(os.path.join(ir_dir, f"{net}.current.csv"), m9_straps.get(net, []))
        currents[net] = straps
        total = sum(straps) if straps is not None else None
        if outside:
            show(None, f"{net} current outside the LEF's M9 straps ({outside:.3f} mA)")
        drop = figures.get("drop")
        rows.append([net, show(total, f"{net} rail current", "{:.1f}"),
                     show(max(straps) if straps else None, f"{net} largest M9 strap current", "{:.2f}"),
                     show(drop * 1000 if drop is not None else None, f"{net} worst static drop", "{:.2f}"),
                     show(figures.get("percent"), f"{net} drop in percent", "{:.2f}")])
    table(["rail", "current_mA", "max_strap_mA", "drop_mV", "drop_pct"], rows)
    if supply:
        print(f"Supply {supply:.2f} V. Current is the sum over the M8-to-M9 vias, with every M9 strap held at the supply.")

    print()
    nets = sorted(net for net in currents if currents[net])
    count = max((len(currents[net]) for net in nets), default=0)
    rows = []
    for index in range(count):
        row = [index]
        for net in nets:
            straps = m9_straps[net]
            if index < len(straps):
                x0, _, x1, _ = straps[index]
                row += [f"{(x0 + x1) / 2:.3f}", f"{currents[net][index]:.2f}"]
            else:
                row += ["", ""]
        rows.append(row)
    if rows:
        header = ["strap"]
        for net in nets:
            header += [f"{net}_x_um", f"{net}_mA"]
        table(header, rows)


# ---------------------------------------------------------------------------
# Sign-off timing tables
# ---------------------------------------------------------------------------

def read_sta(path):
    """Ports, budgets, clocks, sinks and endpoint slacks of one mode and corner."""
    if not os.path.isfile(path):
        return None
    sta = {"ports": {}, "input": {}, "output": {}, "max_delay": {}, "clocks": {}, "sinks": {},
           "slack": [], "reference": {}}
    with open(path, errors="replace") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                sta["ports"][fields[1]] = fields[2]
            elif kind == "clock":
                sta["clocks"][fields[1]] = float(fields[2]) * 1000
            elif kind == "sink":
                sta["sinks"].setdefault(fields[1], []).append(float(fields[3]) * 1000)
            elif kind == "reference":
                sta["reference"][fields[1]] = (fields[2], float(fields[3]) * 1000)
            elif kind == "slack":
                sta["slack"].append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                clock = next((field.split(":", 1)[1] for field in fields if field.startswith("clocks:")), None)
                port = fields[-1].split(":", 1)[1]
                side = "input" if fields[1] == "set_input_delay" else "output"
                sta[side][port] = (float(fields[2]) * 1000, clock)
            elif kind == "sdc" and fields[1] == "set_input_delay" and "-min" not in fields:
                clock = next((field.split(":", 1)[1] for field in fields if field.startswith("clocks:")), None)
                port = fields[-1].split(":", 1)[1]
                sta["input"].setdefault(port, (float(fields[2]) * 1000, clock))
            elif kind == "sdc" and fields[1] == "set_max_delay" and "-from" in fields:
                source = fields[fields.index("-from") + 1]
                if source.startswith("ports:"):
                    sta["max_delay"][source.split(":", 1)[1]] = float(fields[-1]) * 1000
    return sta


def port_slacks(sta):
    """Worst endpoint slack by port. An output's is exact, and an input's counts only the
    endpoints whose own worst path starts at it."""
    slacks = {"input": {}, "output": {}}
    for check, kind, slack, endpoint, startpoint in sta["slack"]:
        if kind.startswith("output") and endpoint in sta["ports"]:
            side, port = "output", endpoint
        elif startpoint in sta["ports"]:
            side, port = "input", startpoint
        else:
            continue
        key = (port, check)
        if key not in slacks[side] or slack < slacks[side][key]:
            slacks[side][key] = slack
    return slacks


def read_groups(pattern):
    """Group reports by mode and corner."""
    reports = {}
    for path in sorted(glob.glob(pattern)):
        text = read_text(path)
        found = re.match(r"# mode (\S+), corner (\S+),", text or "")
        if not found:
            continue
        key = found.groups()
        if key in reports:
            raise SystemExit(f"Two group reports for {key[0]} at {key[1]}: {reports[key]['path']} and {path}")
        groups, macros, arrivals = {}, [], {}
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 5 and words[2] in ("setup", "hold") and words[0] == key[0]:
                groups[(words[2], words[3])] = None if words[4] == "none" else float(words[4])
            elif len(words) == 8 and words[0] == key[0] and words[2].startswith("u_"):
                values = [None if word == "none" else float(word) for word in words[4:8]]
                macros.append((words[2], *values))
            found = re.match(r"^\S+\s+\S+\s+(flops|macros|macro clock gates|hit flops)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                arrivals[found.group(1)] = tuple(None if word == "none" else float(word) for word in found.groups()[1:])
        reports[key] = {"path": path, "groups": groups, "macros": macros, "arrivals": arrivals}
    return reports


# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

def read_route_report(log_path, timing_path):
    """Clock latency and skew sections of the routed report, by flow corner."""
    log = read_text(log_path)
    text = read_text(timing_path)
    if log is None or text is None:
        return None
    corners = re.findall(r"^==== corner (\S+)", log, re.M)
    skews, latencies = [], []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"^Clock (\S+)$", line)
        if not found:
            continue
        block = lines[index + 1:index + 20]
        if block and block[0].strip() == "rise -> rise":
            values = {}
            for item in block:
                pair = re.match(r"^\s*(\S+)\s+(\S+)\s+latency$", item)
                if pair and "latency" not in values:
                    values["latency"] = (float(pair.group(1)), float(pair.group(2)))
                single = re.match(r"^\s*(\S+)\s+skew$", item)
                if single and "skew" not in values:
                    values["skew"] = float(single.group(1))
                if item.strip() == "fall -> fall":
                    break
            latencies.append((found.group(1), values))
        else:
            values = {}
            for item in block:
                number = re.match(r"^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|setup skew)", item)
                if number:
                    values[number.group(2)] = float(number.group(1))
                if "setup skew" in item:
                    break
            if "setup skew" in values:
                skews.append((found.group(1), values))
    figures = {}
    for records, kind in ((skews, "skew"), (latencies, "latency")):
        clocks = sorted({clock for clock, _ in records})
        for clock in clocks:
            entries = [values for name, values in records if name == clock]
            if len(entries) != len(corners):
                continue
            for corner, values in zip(corners, entries):
                figures[(kind, clock, corner)] = values
    return figures


def tree_paths(path):
    """Clock tree path of each clock pin in a timing model, rise, by min and max."""
    text = read_text(path)
    if text is None:
        return None
    paths = {}
    for found in re.finditer(r'pin\("?(\w+)"?\)\s*\{(.*?)(?=\n    pin\(|\Z)', text, re.S):
        for timing in re.finditer(r"timing_type : (min|max)_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\(\"([^\"]+)\"\)",
                                  found.group(2), re.S):
            paths[(found.group(1), timing.group(1))] = float(timing.group(2))
    return paths


def report_clocks(signoff, route, groups, report, views):
    title("Clock insertion delay and skew")
    print("Timing models, clock tree path from the clock pin, rise (ps):")
    rows = []
    for corner, flow_corner in CORNERS.items():
        # From release 1.1 each corner has a maximum and a minimum model; both
        # carry the same clock tree paths, and a difference is reported missing.
        paths = tree_paths(os.path.join(views, f"frevo_mmu_{flow_corner}_max.lib")) or {}
        other = tree_paths(os.path.join(views, f"frevo_mmu_{flow_corner}_min.lib")) or {}
        for clock in ("clk", "hclk"):
            low, high = paths.get((clock, "min")), paths.get((clock, "max"))
            if (low, high) != (other.get((clock, "min")), other.get((clock, "max"))):
                low = high = None
            rows.append([clock, corner, show(low, f"{clock} min_clock_tree_path in the {flow_corner} model"),
                         show(high, f"{clock} max_clock_tree_path in the {flow_corner} model"),
                         show(high - low if low is not None and high is not None else None,
                              f"{clock} model tree spread at {flow_corner}")])
    table(["clock", "corner", "min", "max", "spread"], rows)

    print()
    print("Sign-off, mode func, arrival at the register clock pins from the clock port (ps):")
    rows = []
    for clock in ("clk", "hclk"):
        for corner in CORNERS:
            sta = signoff.get(("func", corner))
            sinks = sta["sinks"].get(clock) if sta else None
            mean = statistics.mean(sinks) if sinks else None
            reference = sta["reference"].get(clock) if sta else None
            recorded = report.get("figures", {}).get(f"clock_arrival_{clock}_func_{corner}_ns")
            rows.append([clock, corner, show(len(sinks) if sinks else None, f"{clock} sinks at {corner}", "{}"),
                         show(min(sinks) if sinks else None, f"{clock} least arrival at {corner}"),
                         show(mean, f"{clock} mean arrival at {corner}"),
                         show(max(sinks) if sinks else None, f"{clock} latest arrival at {corner}"),
                         show(max(sinks) - min(sinks) if sinks else None, f"{clock} skew at {corner}"),
                         show(recorded * 1000 if recorded is not None else None,
                              f"report.json clock_arrival_{clock}_func_{corner}_ns"),
                         reference[0] if reference else "-"])
    table(["clock", "corner", "sinks", "min", "mean", "max", "skew", "mean_recorded", "reference register"], rows)
    figures = report.get("figures", {})
    for key, label in (("clock_skew_ns", "clock skew"), ("port_skew_ns", "port register skew")):
        value = figures.get(key)
        print(f"Sign-off {label} {show(value * 1000 if value is not None else None, key)} ps")

    print()
    print("Routed report (report_route.tcl), macros included, rise edge (ps):")
    rows = []
    for clock in ("clk", "hclk"):
        for corner, flow_corner in CORNERS.items():
            latency = (route or {}).get(("latency", clock, flow_corner), {})
            skew = (route or {}).get(("skew", clock, flow_corner), {})
            pair = latency.get("latency")
            source, target = skew.get("source latency"), skew.get("target latency")
            rows.append([clock, corner,
                         f"{pair[0]:.1f}" if pair else "-",
                         f"{pair[1]:.1f}" if pair else "-",
                         f"{latency['skew']:.1f}" if "skew" in latency else "-",
                         show(source, f"report_route {clock} worst-pair launch latency at {flow_corner}"),
                         show(-target if target is not None else None,
                              f"report_route {clock} worst-pair capture latency at {flow_corner}"),
                         show(source + target if source is not None and target is not None else None,
                              f"report_route {clock} worst-pair skew at {flow_corner}")])
    table(["clock", "corner", "lat_min", "lat_max", "lat_skew", "pair_launch", "pair_capture", "pair_skew"], rows)
    print("lat_* come from report_clock_latency, which the routed report runs for clk alone.")
    print("pair_* are the worst setup pair of report_clock_skew, without uncertainty and CRPR.")
    if route is not None and not any(key[0] == "latency" for key in route):
        show(None, "report_route clk latency sections")

    print()
    if not groups:
        print("Group reports: none found, so clock arrival by pin kind is not given.")
        return
    print("Group reports, mode func, arrival by pin kind (ps):")
    rows = []
    for corner, flow_corner in CORNERS.items():
        arrivals = groups.get(("func", flow_corner), {}).get("arrivals", {})
        for kind in ("flops", "macros", "macro clock gates", "hit flops"):
            values = arrivals.get(kind)
            rows.append([corner, kind] + ([f"{values[0]:.0f}"] + [f"{v:.1f}" for v in values[1:]]
                                          if values else [show(None, f"group {kind} arrival at {flow_corner}")] + [""] * 3))
    table(["corner", "clk pins", "count", "min", "median", "max"], rows)


# ---------------------------------------------------------------------------
# Port budgets and resets
# ---------------------------------------------------------------------------

def group_slack(groups, check, group):
    """Worst slack of one group over func and mbist, setup at SS and hold at FF."""
    corner = "WC" if check == "setup" else "BC"
    return worst(groups.get((mode, corner), {}).get("groups", {}).get((check, group))
                 for mode in ("func", "mbist"))


def port_names(sta, interface, side):
    return [port for port, direction in sta["ports"].items()
            if direction == side and interface_of(re.sub(r"\[\d+\]$", "", port)) == interface]


def report_ports(signoff, groups, edges):
    title("Port budgets and their use (modes func and mbist)")
    edge_of = {}
    for edge, entry in edges.items():
        for pin in entry["pins"]:
            edge_of.setdefault(interface_of(re.sub(r"\[\d+\]$", "", pin)), set()).add(edge)

    base = signoff.get(("func", "SS"))
    if base is None:
        show(None, "sign-off timing table of func at SS, for the budgets")
        return
    if not groups:
        show(None, "group reports, for the worst slack of each edge")

    rows, hold_rows = [], []
    for interface, _ in INTERFACES:
        if interface in ("reset", "clock"):
            continue
        row = [interface, "/".join(sorted(edge_of.get(interface, {"?"})))]
        hold_row = [interface]
        clocks = set()
        for side, prefix in (("input", "in"), ("output", "out")):
            budgets = {base[side][port] for port in port_names(base, interface, side) if port in base[side]}
            if len(budgets) != 1:
                row += [show(None, f"one {side} budget for {interface}"), "", "", ""]
                continue
            budget, clock = budgets.pop()
            clocks.add(clock)
            inside = base["clocks"][clock] - budget
            slack = group_slack(groups, "setup", f"{prefix}_{interface}")
            used = inside - slack if slack is not None else None
            row += [f"{budget:.0f}", f"{inside:.0f}",
                    show(slack, f"{interface} {side} setup slack at SS (group report)"),
                    show(used, f"{interface} {side} budget used")]
            hold_row.append(show(group_slack(groups, "hold", f"{prefix}_{interface}"),
                                 f"{interface} {side} hold slack at FF (group report)"))
        row.insert(2, "/".join(sorted(clocks)) or "-")
        rows.append(row)
        hold_rows.append(hold_row)
    table(["interface", "edge", "clock", "in_budget", "in_inside", "in_slack", "in_used",
           "out_budget", "out_inside", "out_slack", "out_used"], rows)
    print("Budget is the input or output delay against the mean register clock arrival, inside is the")
    print("period less the budget, and used is inside less the worst setup slack at SS. Slacks are the")
    print("group reports' (flow extraction), worst over func and mbist.")

    print()
    print("Hold slack at the ports at FF, with zero minimum delay outside (group reports):")
    table(["interface", "in_hold_slack", "out_hold_slack"], hold_rows)

    print()
    print("Sign-off (own extraction), for comparison. Outputs are exact. An input's figure is that of")
    print("the endpoints whose own worst path starts at the port, so it can only be higher than the")
    print("input's worst path.")
    tables = {(mode, corner): signoff.get((mode, corner)) for mode in ("func", "mbist") for corner in CORNERS}
    if not all(tables.values()):
        show(None, "sign-off timing tables of func and mbist at SS and FF")
        return
    slacks = {key: port_slacks(sta) for key, sta in tables.items()}
    rows = []
    for interface, _ in INTERFACES:
        if interface == "clock":
            continue
        row = [interface]
        for side in ("input", "output"):
            for check, corner in (("max", "SS"), ("min", "FF")):
                values = [slacks[(mode, corner)][side].get((port, check))
                          for mode in ("func", "mbist") for port in port_names(base, interface, side)]
                value = worst(values)
                row.append(f"{value:.1f}" if value is not None else "-")
        rows.append(row)
    table(["interface", "in_setup_SS", "in_hold_FF", "out_setup_SS", "out_hold_FF"], rows)


def report_resets(signoff, groups):
    title("Resets (mode func)")
    setup, hold = signoff.get(("func", "SS")), signoff.get(("func", "FF"))
    if not setup or not hold:
        show(None, "sign-off timing tables of func at SS and FF")
        return
    setup_slacks, hold_slacks = port_slacks(setup), port_slacks(hold)
    rows = []
    for port, group in (("rst_n", "in_reset"), ("hresetn", None)):
        if port in setup["max_delay"]:
            bound = f"max delay {setup['max_delay'][port]:.0f}"
        elif port in setup["input"]:
            delay, clock = setup["input"][port]
            bound = f"input delay {delay:.0f} on {clock}"
        else:
            bound = show(None, f"{port} constraint")
        exact = group_slack(groups, "setup", group) if group else None
        hold_slack = hold_slacks["input"].get((port, "min"))
        rows.append([port, bound,
                     show(exact, f"{port} setup slack at SS (group report)") if group else "in ahb",
                     show(setup_slacks["input"].get((port, "max")), f"{port} setup slack at SS (sign-off)"),
                     f"{hold_slack:.1f}" if hold_slack is not None else "no hold check"])
    table(["port", "constraint", "group_setup_SS", "signoff_setup_SS", "signoff_hold_FF"], rows)


# ---------------------------------------------------------------------------
# Scan and BIST
# ---------------------------------------------------------------------------

def report_scan(path):
    title("Scan chains (scan description)")
    text = read_text(path)
    if text is None:
        show(None, "scan description")
        return
    chains = {}
    for line in text.splitlines():
        found = re.match(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+(yes|no)$", line)
        if found:
            chains[int(found.group(1))] = {"length": int(found.group(4)), "lockups": int(found.group(5)),
                                           "inverting": found.group(6), "hclk": 0, "flops": 0}
    chain = None
    for line in text.splitlines():
        found = re.match(r"^chain (\d+) ", line)
        if found:
            chain = chains.get(int(found.group(1)))
            continue
        words = line.split()
        if chain is not None and len(words) >= 7 and words[1] == "flop":
            chain["flops"] += 1
            chain["hclk"] += words[2] == "hclk"
    if not chains:
        show(None, "scan chain table")
        return
    lengths = [chain["length"] for chain in chains.values()]
    mismatched = [index for index, chain in chains.items() if chain["flops"] != chain["length"]]
    rows = [[index, chain["length"], chain["lockups"], chain["hclk"], chain["inverting"]]
            for index, chain in sorted(chains.items())]
    table(["chain", "length", "lockups", "hclk_flops", "inverting"], rows)
    print(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops (spread {max(lengths) - min(lengths)}), "
          f"{sum(lengths)} flops, {sum(c['lockups'] for c in chains.values())} lockup latches.")
    if mismatched:
        show(None, f"flop lists of chains {mismatched} that match their lengths")


def report_bist(signoff_dir, report):
    title("BIST run on the final netlist (sign-off gate simulation)")
    rows = []
    for path in sorted(glob.glob(os.path.join(signoff_dir, "gatesim", "final", "run.test=bist.*.log"))):
        text = read_text(path) or ""
        cycles = re.findall(r"FIGURE bist_cycles (\S+)", text)
        rows.append([os.path.basename(path), show(float(cycles[-1]) if cycles else None,
                                                  f"bist_cycles in {os.path.basename(path)}", "{:.0f}"),
                     "pass" if "BENCH PASS" in text else "no BENCH PASS"])
    if not rows:
        show(None, "BIST gate simulation logs")
    else:
        table(["log", "cycles", "result"], rows)
    items = {item["name"]: item for item in report.get("checks", {}).get("gatesim", {}).get("items", [])}
    item = items.get("final/test=bist")
    print(f"Sign-off item gatesim final/test=bist: {show(item['status'] + ', ' + item['text'] if item else None, 'gatesim final/test=bist item')}")


# ---------------------------------------------------------------------------
# Timing model and macro views
# ---------------------------------------------------------------------------

def report_models(views_reports, groups, report):
    title("Timing models against the routed block, and the typical-only macro views")
    rows = []
    for corner, flow_corner in CORNERS.items():
        text = read_text(os.path.join(views_reports, f"views_compare_{flow_corner}.rpt"))
        if text is None:
            rows.append([corner, show(None, f"views comparison at {flow_corner}"), "", ""])
            continue
        largest = re.search(r"Largest difference (\S+) ps", text)
        arcs = re.findall(r"^(?:north|west|south|east)\s+.+?\s+(?:clk|hclk)\s+"
                          r"(input setup|input hold|clock to output max|clock to output min)\s+(\d+)\s+(\S+)",
                          text, re.M)
        worst = []
        for kind in ("input setup", "input hold", "clock to output max", "clock to output min"):
            values = [float(arc[2]) for arc in arcs if arc[0] == kind and int(arc[1]) > 0]
            pick = max if kind == "clock to output min" else min
            worst.append(show(pick(values) if values else None, f"{kind} differences at {flow_corner}", "{:.2f}"))
        rows.append([corner, show(float(largest.group(1)) if largest else None,
                                  f"largest model difference at {flow_corner}", "{:.2f}")] + worst)
    table(["corner", "largest_ps", "setup_ps", "hold_ps", "max_clock_to_output_ps", "min_clock_to_output_ps"], rows)
    print("Model less block, most optimistic arc over every port group: negative for setup, hold and")
    print("maximum clock to output, positive for minimum clock to output. No uncertainty, port budgets removed.")

    print()
    figures = report.get("figures", {})
    print(f"Macro power counted by sign-off: {show(figures.get('macro_power_mw'), 'macro_power_mw', '{:.1f}')} mW "
          f"of {show(figures.get('power_mw'), 'power_mw', '{:.1f}')} mW.")
    if not groups:
        print("Group reports: none found, so macro slacks are not given.")
        return
    rows = []
    for label, corner, column in (("read setup", "WC", 1), ("write setup", "WC", 2),
                                  ("read hold", "BC", 3), ("write hold", "BC", 4)):
        best = None
        for mode in ("func", "mbist"):
            for macro in groups.get((mode, corner), {}).get("macros", []):
                if macro[column] is not None and (best is None or macro[column] < best[0]):
                    best = (macro[column], macro[0], mode)
        rows.append([label, "SS" if corner == "WC" else "FF",
                     show(best[0] if best else None, f"macro {label} slack"),
                     best[1] if best else "-", best[2] if best else "-"])
    table(["macro check", "corner", "worst_slack_ps", "macro", "mode"], rows)


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def report_views(views_dir):
    title("Hand-off views (manifest)")
    text = read_text(os.path.join(views_dir, "manifest.txt"))
    if text is None:
        show(None, "views manifest")
        return
    listed = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3:
            listed[words[0]] = (int(words[1]), words[2])
    rows = []
    for view in VIEWS:
        entry = listed.get(view)
        rows.append([view, show(entry[0] if entry else None, f"view {view} in the manifest", "{}"),
                     entry[1][:16] if entry else ""])
    table(["view", "bytes", "sha256 (first 16)"], rows)
    print(f"{len(listed)} files in the manifest.")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Integration figures of one build")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--run", default="unnamed", help="run name printed with the figures")
    parser.add_argument("--flow", help="flow work folder, default BUILD/flow")
    parser.add_argument("--signoff", help="sign-off folder, default BUILD/signoff/frevo_mmu")
    parser.add_argument("--views", help="views folder, default BUILD/views")
    parser.add_argument("--views-flow", help="flow work folder of the views run, default FLOW")
    parser.add_argument("--groups", help="group report glob, default FLOW/reports/.../groups/*.txt")
    parser.add_argument("--variant", default="base", help="flow variant, base (1.0) or eco1 (1.1)")
    args = parser.parse_args()

    global PLATFORM_PATH
    PLATFORM_PATH = os.path.join("asap7", "frevo_mmu", args.variant)
    VIEWS.extend(VARIANT_VIEWS.get(args.variant, []))

    flow = args.flow or os.path.join(args.build, "flow")
    signoff_dir = args.signoff or os.path.join(args.build, "signoff", "frevo_mmu")
    views = args.views or os.path.join(args.build, "views")
    views_flow = args.views_flow or flow
    groups_glob = args.groups or os.path.join(flow, "reports", PLATFORM_PATH, "groups", "*.txt")

    print("=" * 78)
    print(f"Frevo-MMU hand-off figures, run {args.run}")
    print("=" * 78)
    for label, path in (("flow", flow), ("sign-off", signoff_dir), ("views", views),
                        ("views flow", views_flow), ("groups", groups_glob)):
        print(f"{label:<11} {path}")

    report_text = read_text(os.path.join(signoff_dir, "report.json"))
    report = json.loads(report_text) if report_text else {}
    if not report:
        show(None, "sign-off report.json")
    else:
        failing = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
        print(f"sign-off    verdict {report.get('verdict')}, release {report.get('release')}, "
              f"failing checks: {', '.join(failing) or 'none'}")

    signoff = {}
    for mode in ("func", "mbist"):
        for corner in CORNERS:
            sta = read_sta(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv"))
            if sta is not None:
                signoff[(mode, corner)] = sta
    groups = read_groups(groups_glob)
    print(f"group reports: {', '.join(f'{mode} {corner}' for mode, corner in sorted(groups)) or 'none'}")

    lef = read_lef(os.path.join(views, "frevo_mmu.lef"))
    edges = report_pins(lef)
    report_m7(lef, os.path.join(signoff_dir, "layout", "final.def"))
    report_supplies(lef, os.path.join(signoff_dir, "ir"))
    route = read_route_report(os.path.join(flow, "logs", PLATFORM_PATH, "report_route.log"),
                              os.path.join(flow, "reports", PLATFORM_PATH, "6_final_timing.txt"))
    if route is None:
        show(None, "routed report log and its timing report")
    report_clocks(signoff, route, groups, report, views)
    report_ports(signoff, groups, edges)
    report_resets(signoff, groups)
    report_scan(os.path.join(views, "frevo_mmu_scan.txt"))
    report_bist(signoff_dir, report)
    report_models(os.path.join(views_flow, "reports", PLATFORM_PATH), groups, report)
    report_views(views)

    title("Result")
    if missing:
        for what in missing:
            print(f"MISSING {what}")
        print(f"{len(missing)} figures missing")
        return 1
    print("Every figure found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
