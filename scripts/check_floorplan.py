# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan, layer and scan targets of the block
# ---------------------------------------------------------------------------
"""Run with openroad -python: check_floorplan.py --odb PLACED --config flow/config.mk,
or check_floorplan.py --lef ABSTRACT --odb FINAL --config flow/config.mk"""

import argparse
import fnmatch
import os
import re
import sys

import odb

SETBACK_UM = 15.0
UTIL_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 2.0
CHAIN_SPREAD = 10
SLVT_LIMIT_PCT = 32.0
M8_PITCH_UM = 9.0

PIN_SIDES = [
    (["if_*"], "north"),
    (["ls_*", "clk", "rst_n"], "west"),
    (["l2_*"], "south"),
    (["h*", "scan_*", "test_mode", "bist_*"], "east"),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


# ---------------------------------------------------------------------------
# Utilization and outline, on the floorplan database
# ---------------------------------------------------------------------------

def check_outline(block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    dbu2 = block.getDbUnitsPerMicron() ** 2
    cells = macros = taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu2
        if master.isBlock():
            macros += area
        elif is_tap(inst):
            taps += area
        else:
            cells += area
    target = 100 * float(settings["CORE_TARGET_UTIL"])
    utilization = 100 * (cells + macros) / core_area
    check(abs(utilization - target) <= UTIL_TOLERANCE,
          f"utilization at floorplan {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2,"
          f" core {core_area:.0f} um2; with taps {100 * (cells + macros + taps) / core_area:.1f}%),"
          f" target {target:.0f} +/- {UTIL_TOLERANCE:.0f}")
    aspect = core.dx() / core.dy()
    wanted = float(settings["CORE_ASPECT"])
    check(abs(aspect - wanted) <= ASPECT_TOLERANCE,
          f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}, target {wanted}")


# ---------------------------------------------------------------------------
# Macros: keep-outs, orientation and pin edges
# ---------------------------------------------------------------------------

def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def covered(block, x0, y0, x1, y1):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1:
            return True
    return False


def check_macros(block):
    core = block.getCoreArea()
    setback = SETBACK_UM * block.getDbUnitsPerMicron()
    channel = CHANNEL_UM * block.getDbUnitsPerMicron()
    macros = macros_of(block)
    check(len(macros) == 17, f"{len(macros)} macros placed, 17 expected")

    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        gaps = [box.xMin() - core.xMin(), box.yMin() - core.yMin(),
                core.xMax() - box.xMax(), core.yMax() - box.yMax()]
        bad = [microns(block, gap) for gap in gaps if gap < 0 or 0 < gap < setback]
        check(not bad, f"{name} edge gaps {[round(microns(block, gap), 2) for gap in gaps]} um are 0 or >= {SETBACK_UM}")
        check(orient in ("R0", "MY"), f"{name} orientation {orient} is R0 or MY")

        # The strip beside the pin edge must be free core area
        if orient == "MY":
            strip = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
        else:
            strip = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        inside = strip[0] >= core.xMin() and strip[2] <= core.xMax()
        blocked = [other.getName() for other in macros if other is not inst and
                   overlap(strip[0], strip[2], other.getBBox().xMin(), other.getBBox().xMax()) > 0 and
                   overlap(strip[1], strip[3], other.getBBox().yMin(), other.getBBox().yMax()) > 0]
        check(inside and not blocked, f"{name} pins face a free channel ({'east' if orient == 'MY' else 'west'})")

    # Gaps between macros narrower than the setback must be blocked
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            p, q = a.getBBox(), b.getBBox()
            dx = -overlap(p.xMin(), p.xMax(), q.xMin(), q.xMax())
            dy = -overlap(p.yMin(), p.yMax(), q.yMin(), q.yMax())
            if dx < 0 and dy < 0:
                check(False, f"{a.getName()} overlaps {b.getName()}")
            if dy < 0 and 0 < dx < setback:
                region = (min(p.xMax(), q.xMax()), max(p.yMin(), q.yMin()), max(p.xMin(), q.xMin()), min(p.yMax(), q.yMax()))
                check(covered(block, *region), f"gap of {microns(block, dx):.2f} um between {a.getName()} and {b.getName()} is blocked")
            if dx < 0 and 0 < dy < setback:
                region = (max(p.xMin(), q.xMin()), min(p.yMax(), q.yMax()), min(p.xMax(), q.xMax()), max(p.yMin(), q.yMin()))
                check(covered(block, *region), f"gap of {microns(block, dy):.2f} um between {a.getName()} and {b.getName()} is blocked")

    # Facing pairs: TLB tag (MY) west of its data (R0), walk cache low west of high
    pairs = []
    for inst in macros:
        match = re.match(r"u_[di]tlb\.g_way\\?\[\d+\\?\]\.u_tag\.", inst.getName())
        if match:
            partner = block.findInst(inst.getName().replace(".u_tag.", ".u_data.", 1))
            pairs.append((inst, partner))
    low = [m for m in macros if fnmatch.fnmatch(m.getName(), "u_walk_cache*u_low*")]
    high = [m for m in macros if fnmatch.fnmatch(m.getName(), "u_walk_cache*u_high*")]
    if low and high:
        pairs.append((low[0], high[0]))
    check(len(pairs) == 7, f"{len(pairs)} facing macro pairs found, 7 expected")
    for west, east in pairs:
        if east is None:
            check(False, f"{west.getName()} has no partner")
            continue
        facing = (west.getOrient() == "MY" and east.getOrient() == "R0" and
                  west.getBBox().xMax() < east.getBBox().xMin())
        check(facing, f"{west.getName()} (MY) and {east.getName()} (R0) face each other")


# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------

def edge_of(block, box):
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(block, settings):
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    signal = layers[layers.index(settings["MIN_ROUTING_LAYER"]) - 1:layers.index(settings["MAX_ROUTING_LAYER"]) + 1]
    supply = settings["SUPPLY_LAYERS"].split()
    check(settings["MAX_ROUTING_LAYER"] == "M7", f"signal routing ends at {settings['MAX_ROUTING_LAYER']}, M7 expected")
    check(supply == ["M8", "M9"], f"supply layers {supply}, M8 M9 expected")

    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            bad = [box.getTechLayer().getName() for box in boxes if box.getTechLayer().getName() not in supply]
            check(boxes and not bad, f"supply pin {name} on {sorted({box.getTechLayer().getName() for box in boxes})}")
            continue
        wanted = next((side for patterns, side in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            side = edge_of(block, box)
            if layer not in signal or side != wanted:
                misplaced.append(f"{name} on {side} {layer}, {wanted} expected")
    check(not misplaced, f"signal pins on their edges and layers {signal[0]}-{signal[-1]}"
          + (f": {len(misplaced)} wrong, e.g. {misplaced[:4]}" if misplaced else ""))

    # Supply wires: straps on M1, M2, M5, M8 and M9, only via stacks on M6 and M7
    straps = set()
    long_m67 = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                straps.add(layer)
                if layer in ("M6", "M7") and max(box.getDX(), box.getDY()) > 2 * block.getDbUnitsPerMicron():
                    long_m67 += 1
    check(long_m67 == 0 and {"M8", "M9"} <= straps, f"supply shapes on {sorted(straps)}, {long_m67} straps on M6/M7")

    # M8 straps of each rail at most 9 um apart over every macro
    limit = M8_PITCH_UM * block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        m8 = [box for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M8"]
        worst = 0
        for inst in macros_of(block):
            box = inst.getBBox()
            heights = sorted({(strap.yMin() + strap.yMax()) // 2 for strap in m8
                              if overlap(strap.xMin(), strap.xMax(), box.xMin(), box.xMax()) > 0})
            edges = [box.yMin()] + [y for y in heights if box.yMin() < y < box.yMax()] + [box.yMax()]
            below = [y for y in heights if y <= box.yMin()]
            above = [y for y in heights if y >= box.yMax()]
            if below:
                edges[0] = below[-1]
            if above:
                edges[-1] = above[0]
            worst = max([worst] + [b - a for a, b in zip(edges, edges[1:])])
        check(worst <= limit, f"{net.getName()} M8 straps at most {microns(block, worst):.2f} um apart over the macros"
              f" (limit {M8_PITCH_UM})")


def check_reserved_tracks(block):
    tech = block.getTech()
    layer = tech.findLayer("M7")
    tracks = block.findTrackGrid(layer).getGridX()
    die = block.getDieArea()
    centres = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M7" and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            centres.add((box.xMin() + box.xMax()) // 2)
    wanted = set(tracks[0::3])
    missing = len(wanted - centres)
    extra = len(centres - wanted)
    check(missing == 0 and extra == 0,
          f"M7 reservation: {len(centres)} full-height obstructions, {len(wanted)} wanted"
          f" (every third of {len(tracks)} tracks), {missing} missing, {extra} off the pattern")


# ---------------------------------------------------------------------------
# LEF abstract against the final database
# ---------------------------------------------------------------------------

def read_lef(path, dbu):
    """Pins as {name: (use, {layer: [rects]})} and obstructions as {layer: [rects]}, in database units"""
    pins = {}
    obstructions = {}
    size = None
    shapes = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pins[words[1]] = ["SIGNAL", {}]
                shapes = pins[words[1]][1]
            elif words[0] == "USE" and shapes is not None and shapes is not obstructions:
                pins[next(reversed(pins))][0] = words[1]
            elif words[0] == "OBS":
                shapes = obstructions
            elif words[0] == "LAYER" and shapes is not None:
                layer = words[1]
                shapes.setdefault(layer, [])
            elif words[0] == "RECT":
                try:
                    rect = tuple(round(float(word) * dbu) for word in words[1:5])
                except ValueError:
                    rect = ()
                if len(rect) != 4 or shapes is None or layer is None:
                    check(False, f"{path} line {number} not understood: {line.strip()}")
                    continue
                shapes[layer].append(rect)
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                shapes = None
                layer = None
    return size, pins, obstructions


def check_abstract(path, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size, pins, obstructions = read_lef(path, dbu)
    check(size == (die.dx(), die.dy()),
          f"abstract size {[microns(block, value) for value in size or (0, 0)]} um, die"
          f" {microns(block, die.dx())} x {microns(block, die.dy())} um")

    # Signal pins on their edges and layers
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    signal = layers[layers.index(settings["MIN_ROUTING_LAYER"]) - 1:layers.index(settings["MAX_ROUTING_LAYER"]) + 1]
    misplaced = []
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        wanted = next((side for patterns, side in PIN_SIDES
                       if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        for layer, rects in shapes.items():
            for x0, y0, x1, y1 in rects:
                distances = {"west": x0 - die.xMin(), "east": die.xMax() - x1,
                             "south": y0 - die.yMin(), "north": die.yMax() - y1}
                side = min(distances, key=distances.get)
                if layer not in signal or side != wanted or distances[side] != 0:
                    misplaced.append(f"{name} on {side} {layer}, {wanted} expected")
    signal_pins = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    check(len(signal_pins) == len([b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")])
          and not misplaced,
          f"abstract: {len(signal_pins)} signal pins on their edges and layers {signal[0]}-{signal[-1]}"
          + (f", {len(misplaced)} wrong, e.g. {misplaced[:4]}" if misplaced else ""))

    # Supply pins hold every M8 and M9 strap of their net
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        straps = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9")}
        use, shapes = pins.get(net.getName(), ("", {}))
        written = {(layer, rect) for layer, rects in shapes.items() for rect in rects}
        check(use == net.getSigType() and written == straps,
              f"supply pin {net.getName()}: {len(written)} rects on {sorted(shapes)},"
              f" {len(straps)} straps on M8 and M9 in the database, {len(straps - written)} missing,"
              f" {len(written - straps)} not in the database")

    # M1 to M6 obstructed over the whole die
    whole = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        covered_die = any(x0 <= whole[0] and y0 <= whole[1] and x1 >= whole[2] and y1 >= whole[3]
                          for x0, y0, x1, y1 in obstructions.get(layer, []))
        check(covered_die, f"abstract {layer} obstructed over the whole die")

    # Every third M7 track open over the whole block, with a wire's half width
    # and one spacing clear on each side, and M7 obstructed everywhere else
    m7 = block.getTech().findLayer("M7")
    tracks = block.findTrackGrid(m7).getGridX()
    clear = m7.getWidth() // 2 + m7.getSpacing()
    rects = obstructions.get("M7", []) + [rect for _, shapes in pins.values() for rect in shapes.get("M7", [])]
    blocked = []
    for x in tracks[0::3]:
        hits = [rect for rect in rects if rect[0] < x + clear and rect[2] > x - clear]
        if hits:
            blocked.append(x)
            if len(blocked) <= 10:
                x0, y0, x1, y1 = hits[0]
                print(f"FAIL  reserved M7 track at x {microns(block, x):.3f} um obstructed by RECT"
                      f" {microns(block, x0):.3f} {microns(block, y0):.3f} {microns(block, x1):.3f} {microns(block, y1):.3f}")
    check(not blocked, f"abstract M7: {len(tracks[0::3]) - len(blocked)} of {len(tracks[0::3])} reserved tracks"
          f" open over the whole block, {len(blocked)} obstructed")

    spans = sorted((x0, x1) for x0, y0, x1, y1 in obstructions.get("M7", [])
                   if y0 <= die.yMin() and y1 >= die.yMax())
    openings = [(x - clear, x + clear) for x in tracks[0::3]]
    edges = sorted(spans + [(max(x0, die.xMin()), min(x1, die.xMax())) for x0, x1 in openings])
    reach = die.xMin()
    gaps = []
    for x0, x1 in edges:
        if x0 > reach:
            gaps.append((x0, reach))
        reach = max(reach, x1)
    if reach < die.xMax():
        gaps.append((die.xMax(), reach))
    check(not gaps, f"abstract M7 obstructed outside the reserved tracks"
          + (f": {len(gaps)} open gaps, first at x {microns(block, gaps[0][1]):.3f} um" if gaps else ""))

    stray = sorted(set(obstructions) - {"M1", "M2", "M3", "M4", "M5", "M6", "M7"})
    check(not stray, f"abstract obstructions only on M1 to M7" + (f", also on {stray}" if stray else ""))


# ---------------------------------------------------------------------------
# Scan chains and threshold voltage mix, on the placed database
# ---------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def forward(net):
    """Loads of a net, looking through buffers"""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            out = inst.findITerm("Y").getNet()
            if out:
                loads.extend(forward(out))
        else:
            loads.append(iterm)
    return loads + [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def clock_root(net):
    for _ in range(64):
        if net is None:
            return ""
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        term = driver(net)
        if term is None:
            return ""
        inst = term.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return ""


def check_scan(block, settings):
    chains = int(settings["SCAN_CHAINS"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain, e.g. {plain[:3]})")
    if not any(inst.findITerm("SI").getNet() for inst in flops):
        check(False, "scan chains are stitched")
        return

    lengths = []
    seen = set()
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start else None
        count = 0
        domain = None
        problems = []
        while net is not None:
            loads = forward(net)
            if any(load == ("port", f"scan_out[{index}]") for load in loads):
                break
            scan = [load for load in loads if not isinstance(load, tuple) and load.getMTerm().getName() in ("SI", "D")
                    and (load.getMTerm().getName() == "SI" or load.getInst().getMaster().getName().startswith("DLL"))]
            if len(scan) != 1:
                problems.append(f"{len(scan)} scan loads after {count} flops")
                break
            inst = scan[0].getInst()
            master = inst.getMaster().getName()
            if master.startswith("DLL"):
                net = inst.findITerm("Q").getNet()
                domain = "lockup"
                continue
            root = clock_root(inst.findITerm("CLK").getNet())
            if domain is not None and domain != root and domain != "lockup":
                problems.append(f"{domain} to {root} without a lockup latch at {inst.getName()}")
            domain = root
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} twice")
                break
            seen.add(inst.getName())
            count += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        if count and "sync" in last.getName().lower():
            problems.append(f"ends on synchronizer flop {last.getName()}")
        check(not problems and count > 0, f"chain {index}: {count} flops" + (f", {problems}" if problems else ""))
        lengths.append(count)
    spread = max(lengths) - min(lengths)
    check(len(lengths) == chains and spread <= CHAIN_SPREAD,
          f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {spread} (at most {CHAIN_SPREAD})")
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")


def check_vt(block):
    cells = slvt = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or is_tap(inst) or not name.endswith(("_L", "_R", "_SL")):
            continue
        cells += 1
        slvt += name.endswith("_SL")
    share = 100.0 * slvt / max(cells, 1)
    check(share <= SLVT_LIMIT_PCT, f"SLVT share {share:.1f}% of {cells} cells (at most {SLVT_LIMIT_PCT:.0f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database, or the final one with --lef")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside --odb)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", help="check this LEF abstract against --odb instead")
    args = parser.parse_args()

    settings = read_config(args.config)
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    paths = (args.odb, args.lef) if args.lef else (args.odb, floorplan)
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1

    if args.lef:
        print(f"Abstract {args.lef} against {args.odb}")
        _, block = load(args.odb)
        check_abstract(args.lef, block, settings)
    else:
        print(f"Floorplan database {floorplan}")
        _, block = load(floorplan)
        check_outline(block, settings)

        print(f"Placed database {args.odb}")
        _, block = load(args.odb)
        check_macros(block)
        check_pins(block, settings)
        check_reserved_tracks(block)
        check_scan(block, settings)
        check_vt(block)

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
