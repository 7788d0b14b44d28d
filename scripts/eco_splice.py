#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def read_sections(path):
    """Return the DEF's lines, and each section's name with its first and last line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    opened = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;", line)
        if match:
            opened[match.group(1)] = number
            continue
        match = re.match(r"^END (\w+)$", line)
        if match and match.group(1) in opened:
            sections[match.group(1)] = (opened.pop(match.group(1)), number)
    return lines, sections


def section_entries(lines, sections, name):
    """Entries of a section as (name, text), in file order."""
    if name not in sections:
        return []
    first, last = sections[name]
    entries = []
    current = None
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            if current:
                entries.append((current[0], "\n".join(current[1])))
            current = (match.group(1), [line])
        elif current:
            current[1].append(line)
    if current:
        entries.append((current[0], "\n".join(current[1])))
    return entries


def section_text(lines, sections, name):
    if name not in sections:
        return ""
    first, last = sections[name]
    return "\n".join(lines[first:last + 1])


def via_layers(tech_lef, def_vias):
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"^VIA (\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = []
            elif name and re.match(r"^END ", line):
                name = None
            elif name:
                match = re.match(r"^\s*LAYER (\S+) ;", line)
                if match:
                    layers[name].append(match.group(1))
    for via, text in def_vias:
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers[via] = list(match.groups())
        else:
            layers[via] = sorted(set(re.findall(r"RECT (\S+)", text)))
    return layers


def routing_shapes(text, vias):
    """Wire segments and patches by metal layer, and vias by cut layer, as counted items."""
    shapes = Counter()
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return shapes
    for statement in re.split(r"\bNEW\b", routing[1]):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                point = words[index + 1:words.index(")", index)]
                index = words.index(")", index) + 1
                x, y = point[0], point[1]
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    shapes[(layer, "wire", last, (x, y))] += 1
                last = (x, y)
            elif word == "RECT":
                box = words[index + 2:index + 6]
                shapes[(layer, "patch", last, tuple(box))] += 1
                index += 7
            elif word in ("+", "SHAPE", "STYLE", "MASK", "VIRTUAL"):
                index += 1
            elif word in vias or word.upper().startswith("VIA"):
                cut = [name for name in vias.get(word, []) if name.startswith("V")]
                shapes[(cut[0] if cut else word, "via", word, last)] += 1
                index += 1
            else:
                index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Splice the touched nets' new wiring into the edited DEF and compare every other net.")
    parser.add_argument("--start", required=True, help="the released DEF")
    parser.add_argument("--patched", required=True, help="the DEF after the edits, touched nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF after routing")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--removed", required=True, help="nets that the edits left without pins")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = set(handle.read().split())
    with open(args.removed) as handle:
        removed = set(handle.read().split())

    start_lines, start_sections = read_sections(args.start)
    patched_lines, patched_sections = read_sections(args.patched)
    routed_lines, routed_sections = read_sections(args.routed)
    for path, sections in ((args.start, start_sections), (args.patched, patched_sections), (args.routed, routed_sections)):
        for name in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in sections:
                sys.exit(f"{path}: no {name} section")

    # SPLICE
    # The touched nets take their entries from the scratch session, where
    # every other net was special; vias that the router made are added.
    routed_nets = dict(section_entries(routed_lines, routed_sections, "NETS"))
    missing = sorted(name for name in touched if name not in routed_nets)
    if missing:
        sys.exit("touched nets missing from the routed DEF: " + " ".join(missing[:20]))
    patched_vias = section_entries(patched_lines, patched_sections, "VIAS")
    routed_vias = section_entries(routed_lines, routed_sections, "VIAS")
    known = {name for name, _ in patched_vias}
    vias = patched_vias + [(name, text) for name, text in routed_vias if name not in known]

    nets = []
    for name, text in section_entries(patched_lines, patched_sections, "NETS"):
        nets.append((name, routed_nets[name] if name in touched else text))

    output = []
    vias_first, vias_last = patched_sections["VIAS"]
    nets_first, nets_last = patched_sections["NETS"]
    output.extend(patched_lines[:vias_first])
    output.append(f"VIAS {len(vias)} ;")
    output.extend(text for _, text in vias)
    output.extend(patched_lines[vias_last:nets_first])
    output.append(f"NETS {len(nets)} ;")
    output.extend(text for _, text in nets)
    output.extend(patched_lines[nets_last:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))

    # COMPARISON WITH THE RELEASED LAYOUT
    # Cells, fill, pins, blockages and the supply wiring must be unchanged;
    # every net outside the edit list must keep its entry line for line.
    final_lines, final_sections = read_sections(args.out)
    unchanged = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NONDEFAULTRULES"):
        unchanged[name] = section_text(start_lines, start_sections, name) == section_text(final_lines, final_sections, name)
    start_nets = dict(section_entries(start_lines, start_sections, "NETS"))
    final_nets = dict(section_entries(final_lines, final_sections, "NETS"))
    if len(final_nets) != len(nets):
        sys.exit("the spliced DEF does not read back")

    rerouted = sorted(name for name in start_nets if name not in touched and name in final_nets
                      and start_nets[name] != final_nets[name])
    lost = sorted(name for name in start_nets if name not in touched | removed and name not in final_nets)
    kept = sorted(name for name in removed if name in final_nets)
    added = sorted(name for name in final_nets if name not in start_nets)
    clock_nets = {name for name, text in start_nets.items() if "+ USE CLOCK" in text}
    touched_clocks = sorted(touched & clock_nets)
    rerouted_clocks = sorted(set(rerouted) & clock_nets)

    via_map = via_layers(args.tech_lef, vias)
    before = Counter()
    after = Counter()
    unrouted = []
    shapes_by_net = {}
    for name in sorted(touched | removed):
        old = routing_shapes(start_nets[name], via_map) if name in start_nets else Counter()
        new = Counter()
        if name in final_nets:
            new = routing_shapes(final_nets[name], via_map)
            pins = len(re.findall(r"\( \S+ \S+ \)", final_nets[name].split("+", 1)[0]))
            if pins > 1 and not new:
                unrouted.append(name)
        shapes_by_net[name] = old + new
        before += old
        after += new
    # A shape that only passes from one touched net to another leaves the
    # masks as they were; the rest are the changes, by layer.
    changed = (before - after) + (after - before)
    layers = sorted({key[0] for key in changed})
    pin_vias = sorted(name for name, shapes in shapes_by_net.items()
                      if any(key[0] == "V1" and key in changed for key in shapes))
    metal_one = sorted({key[1] for key in changed if key[0] == "M1"})

    # Each touched net's new wiring, or a removed net's old one, as a box in
    # microns, for the DRC windows
    units = 1000.0
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(final_lines[:200]), re.M)
    if match:
        units = float(match.group(1))
    with open(args.report.rsplit(".", 1)[0] + "_boxes.txt", "w") as handle:
        for name in sorted(touched | removed):
            text = final_nets.get(name, start_nets.get(name, ""))
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (\d+) (\d+)", text.split("+ ROUTED", 1)[-1])
                      if "+ ROUTED" in text]
            if points:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                handle.write(f"{name} {min(xs) / units:.3f} {min(ys) / units:.3f} {max(xs) / units:.3f} {max(ys) / units:.3f}\n")

    with open(args.report, "w") as handle:
        handle.write(f"touched nets: {len(touched)}\n")
        handle.write(f"nets added by the edits: {len(added)} {' '.join(added)}\n")
        handle.write(f"nets removed by the edits: {len(removed)} {' '.join(sorted(removed))}\n")
        handle.write(f"touched nets without wiring: {len(unrouted)} {' '.join(unrouted)}\n")
        handle.write(f"nets compared outside the edit list: {len(start_nets) - len(touched & set(start_nets))}\n")
        handle.write(f"nets rerouted outside the edit list: {len(rerouted)} {' '.join(rerouted[:50])}\n")
        handle.write(f"nets lost outside the edit list: {len(lost)} {' '.join(lost[:50])}\n")
        handle.write(f"removed nets still present: {len(kept)} {' '.join(kept)}\n")
        handle.write(f"clock nets among the touched nets: {len(touched_clocks)} {' '.join(touched_clocks)}\n")
        handle.write(f"clock nets rerouted: {len(rerouted_clocks)} {' '.join(rerouted_clocks)}\n")
        handle.write(f"layers changed: {' '.join(layers) if layers else 'none'}\n")
        handle.write(f"M1 shapes changed: {' '.join(metal_one) if metal_one else 'none'}\n")
        handle.write(f"nets whose V1 pin vias changed: {len(pin_vias)} {' '.join(pin_vias)}\n")
        for name, same in unchanged.items():
            handle.write(f"{name} unchanged: {'yes' if same else 'NO'}\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())

    if rerouted or lost or kept or unrouted or touched_clocks or rerouted_clocks or not all(unchanged.values()):
        sys.exit("the ECO changed more than its edit list, or left a touched net unrouted")


if __name__ == "__main__":
    main()
