#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_splice.py  Splice and compare of ECO route DEFs
# ---------------------------------------------------------------------------

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
SECTION = re.compile(r"^([A-Z]+) (\d+) ;")
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


class Section:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.entries = []
        self.end = None

    def index(self):
        return {name: position for position, (name, _) in enumerate(self.entries)}


def read_def(path):
    parts = []
    section = None
    with open(path) as stream:
        for line in stream:
            if section is not None:
                if line.startswith("END " + section.name):
                    section.end = line
                    section = None
                    continue
                match = ENTRY.match(line)
                if match:
                    section.entries.append((match.group(1), [line]))
                elif section.entries:
                    section.entries[-1][1].append(line)
                else:
                    sys.exit(f"{path}: text before the first {section.name} entry: {line.strip()}")
                continue
            match = SECTION.match(line)
            if match and match.group(1) in ("VIAS", "NETS"):
                section = Section(match.group(1), line)
                parts.append(section)
            else:
                parts.append(line)
    if section is not None:
        sys.exit(f"{path}: {section.name} has no end")
    return parts


def write_def(path, parts):
    with open(path, "w") as stream:
        for part in parts:
            if isinstance(part, Section):
                stream.write(part.header)
                for _, lines in part.entries:
                    stream.writelines(lines)
                stream.write(part.end)
            else:
                stream.write(part)


def section(parts, name, path):
    found = [part for part in parts if isinstance(part, Section) and part.name == name]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} {name} sections")
    return found[0]


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def is_routing(line):
    return line.strip().startswith(ROUTING)


def connections(lines):
    head = "".join(line for line in lines if not is_routing(line)).rstrip()
    return head[:-1].rstrip() if head.endswith(";") else head


def routed(lines):
    return any(is_routing(line) for line in lines)


# ---------------------------------------------------------------------------
# Splice: routed entries of the listed nets into the patched DEF
# ---------------------------------------------------------------------------

def splice(patched_path, routed_path, names_path, output_path):
    names = read_names(names_path)
    listed = set(names)
    patched = read_def(patched_path)
    routed_parts = read_def(routed_path)
    patched_nets = section(patched, "NETS", patched_path)
    routed_nets = section(routed_parts, "NETS", routed_path)
    patched_index = patched_nets.index()
    routed_index = routed_nets.index()

    for name, lines in routed_nets.entries:
        if name not in listed and routed(lines):
            sys.exit(f"ECO splice: net {name} is wired in {routed_path} but not listed")

    wired = 0
    for name in names:
        if name not in patched_index or name not in routed_index:
            sys.exit(f"ECO splice: net {name} is missing from a DEF")
        old = patched_nets.entries[patched_index[name]][1]
        new = routed_nets.entries[routed_index[name]][1]
        if connections(old) != connections(new):
            sys.exit(f"ECO splice: net {name} has other connections after routing")
        patched_nets.entries[patched_index[name]] = (name, new)
        wired += routed(new)

    # Vias that the router defined for the new wiring
    patched_vias = section(patched, "VIAS", patched_path)
    routed_vias = section(routed_parts, "VIAS", routed_path)
    known = {name: lines for name, lines in patched_vias.entries}
    added = 0
    for name, lines in routed_vias.entries:
        if name not in known:
            patched_vias.entries.append((name, lines))
            added += 1
        elif known[name] != lines:
            sys.exit(f"ECO splice: via {name} differs between the DEFs")
    patched_vias.header = f"VIAS {len(patched_vias.entries)} ;\n"

    write_def(output_path, patched)
    print(f"ECO splice: {len(names)} listed nets replaced, {wired} with wiring, {added} vias added")


# ---------------------------------------------------------------------------
# Compare: result DEF against the patched DEF
# ---------------------------------------------------------------------------

def compare(patched_path, result_path, names_path):
    listed = set(read_names(names_path))
    patched = read_def(patched_path)
    result = read_def(result_path)
    faults = []

    # Everything but the listed nets' wiring and new vias stays as it was
    plain_patched = [part for part in patched if not isinstance(part, Section)]
    plain_result = [part for part in result if not isinstance(part, Section)]
    if plain_patched != plain_result:
        for number, (old, new) in enumerate(zip(plain_patched, plain_result)):
            if old != new:
                faults.append(f"text outside VIAS and NETS differs at its line {number + 1}: "
                              f"{old.strip()[:80]} / {new.strip()[:80]}")
                break
        else:
            faults.append("text outside VIAS and NETS differs in length")

    result_vias = {name: lines for name, lines in section(result, "VIAS", result_path).entries}
    for name, lines in section(patched, "VIAS", patched_path).entries:
        if result_vias.get(name) != lines:
            faults.append(f"via {name} differs")

    patched_nets = section(patched, "NETS", patched_path)
    result_nets = section(result, "NETS", result_path)
    if [name for name, _ in patched_nets.entries] != [name for name, _ in result_nets.entries]:
        faults.append("the NETS sections list other nets")
    held = 0
    changed = []
    wired = 0
    for (name, old), (_, new) in zip(patched_nets.entries, result_nets.entries):
        if name in listed:
            if connections(old) != connections(new):
                faults.append(f"listed net {name} has other connections")
            wired += routed(new)
        elif old == new:
            held += 1
        else:
            changed.append(name)
    missing = listed - {name for name, _ in result_nets.entries}
    if missing:
        faults.append(f"{len(missing)} listed nets are missing")
    if changed:
        faults.append(f"{len(changed)} held nets differ, such as {' '.join(changed[:5])}")

    print(f"ECO compare: {held} held nets identical, {len(changed)} differ; "
          f"{wired} of {len(listed)} listed nets wired")
    if faults:
        for fault in faults:
            print(f"ECO compare: {fault}")
        sys.exit(f"ECO compare: {result_path} does not match {patched_path}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit("usage: eco_splice.py splice PATCHED ROUTED NETS OUTPUT | "
                 "compare PATCHED RESULT NETS")
