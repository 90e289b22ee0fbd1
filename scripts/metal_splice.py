#!/usr/bin/env python3
"""Splice routed nets into a DEF, compare the wiring of two DEFs net by net, and compare router markers."""

import argparse
import re
import sys

WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")


def find_section(lines, name):
    """Line indices of a section's header and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f"no {name} section")
    return start, end


def split_entries(lines, start, end):
    """Entries of a section ('- name ... ;') as (name, text), in file order."""
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(current)
            name = text.split()[1]
            entries.append((name, text))
            current = []
    if current:
        raise SystemExit(f"unterminated entry after line {start}")
    return entries


def section_entries(path, name):
    lines = read_lines(path)
    start, end = find_section(lines, name)
    return lines, start, end, split_entries(lines, start, end)


# Net entries

def tokens_of(text):
    return text.replace(";", " ; ").split()


def connections(text):
    """The net's pins as a sorted list of 'instance pin' strings."""
    words = tokens_of(text)
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append(" ".join(words[index + 1:close]))
        index = close + 1
    return sorted(pins)


def wiring_tokens(text):
    """Tokens of every wiring statement (ROUTED, FIXED, COVER, NOSHIELD and their NEW parts)."""
    words = tokens_of(text)
    wiring = []
    inside = False
    for position, word in enumerate(words):
        if word in ("+", ";"):
            following = words[position + 1] if position + 1 < len(words) else ""
            inside = word == "+" and following in WIRING_KEYWORDS
            continue
        if inside:
            wiring.append(word)
    return wiring


def wiring_elements(text):
    """Segments, vias, patches and virtual wires of a regular net, as a sorted list.

    A '*' coordinate repeats the previous point's. Segments are written from
    their lower end, so that the order of a path's points does not matter.
    """
    words = wiring_tokens(text)
    elements = []
    index = 0
    layer = None
    point = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word in WIRING_KEYWORDS or word == "NEW":
            kind = word
            index += 1
            if kind in ("COVER", "FIXED", "ROUTED", "NOSHIELD", "NEW"):
                layer = words[index]
                index += 1
            point = None
            mask = ""
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE"):
            elements.append((word, layer, words[index + 1]))
            index += 2
            continue
        if word == "MASK":
            mask = words[index + 1]
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            extension = values[2] if len(values) > 2 else ""
            new_point = (int(x), int(y), extension)
            if point is not None:
                ends = sorted([point, new_point])
                elements.append(("segment", layer, mask, *ends[0], *ends[1]))
            point = new_point
            mask = ""
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:close])
            elements.append(("rect", layer, mask, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            mask = ""
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            elements.append(("virtual", layer, *words[index + 2:close]))
            index = close + 1
            continue
        # A via at the current point, with an optional orientation
        orientation = ""
        if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            orientation = words[index + 1]
        elements.append(("via", word, orientation, mask, point[0], point[1]))
        mask = ""
        index += 2 if orientation else 1
    return sorted(elements)


def special_statements(text):
    """Wiring statements of a special net, each normalized, as a sorted list."""
    statements = []
    current = []
    for word in wiring_tokens(text):
        if word == "NEW" and current:
            statements.append(" ".join(current))
            current = []
        else:
            current.append(word)
    if current:
        statements.append(" ".join(current))
    return sorted(statements)


def read_changed(path):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    return [name for name in names if name and not name.startswith("#")]


# Splice

def used_vias(text):
    return {element[1] for element in wiring_elements(text) if element[0] == "via"}


def splice(arguments):
    changed = read_changed(arguments.nets)
    lines, start, end, entries = section_entries(arguments.patched, "NETS")
    routed_lines, routed_start, routed_end, routed_entries = section_entries(arguments.routed, "NETS")
    routed = dict(routed_entries)

    replacements = {}
    needed_vias = set()
    for name in changed:
        if name not in routed:
            raise SystemExit(f"changed net {name} is not a regular net of {arguments.routed}")
        patched_text = dict(entries).get(name)
        if patched_text is None:
            raise SystemExit(f"changed net {name} is not in {arguments.patched}")
        if connections(patched_text) != connections(routed[name]):
            raise SystemExit(f"changed net {name} has other pins in {arguments.routed}")
        routed_text = routed[name]
        header = patched_text.rstrip()[:-1].rstrip()
        old = WIRING_START.search(header)
        if old:
            header = header[:old.start()].rstrip()
        match = WIRING_START.search(routed_text)
        if match:
            replacements[name] = header + "\n      " + routed_text[match.start():].strip()
        elif len(connections(routed_text)) < 2:
            replacements[name] = header + " ;"
        else:
            raise SystemExit(f"changed net {name} has no wires in {arguments.routed}")
        needed_vias |= used_vias(routed_text)
        print(f"{name}: {len(connections(routed_text))} pins, {len(wiring_elements(routed_text))} shapes")

    # Vias that the router defined in its own DEF
    via_block = []
    try:
        _, via_start, via_end, patched_vias = section_entries(arguments.patched, "VIAS")
        patched_via_names = {name for name, _ in patched_vias}
    except SystemExit:
        via_start = via_end = None
        patched_via_names = set()
    try:
        _, _, _, routed_vias = section_entries(arguments.routed, "VIAS")
    except SystemExit:
        routed_vias = []
    for name, text in routed_vias:
        if name in needed_vias and name not in patched_via_names:
            via_block.append(text)

    output = lines[:start + 1]
    for name, text in entries:
        output.append(replacements.get(name, text))
    output.extend(lines[end:])
    if via_block:
        if via_start is None:
            raise SystemExit("the routed nets use vias of the router's DEF, and the patched DEF has no VIAS section")
        count = len(patched_via_names) + len(via_block)
        output[via_start] = f"VIAS {count} ;"
        for offset, text in enumerate(via_block):
            output.insert(via_end + offset, text)
        print(f"added {len(via_block)} via definitions")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"spliced {len(replacements)} nets into {arguments.out}")


# Compare

def compare(arguments):
    changed = set(read_changed(arguments.nets)) if arguments.nets else set()
    report = []
    held_differ = 0
    compared = 0

    for section in ("NETS", "SPECIALNETS"):
        start_entries = dict(section_entries(arguments.start, section)[3])
        result_entries = dict(section_entries(arguments.result, section)[3])
        shape_of = wiring_elements if section == "NETS" else special_statements
        for name in sorted(set(start_entries) | set(result_entries)):
            if section == "NETS" and name in changed:
                continue
            compared += 1
            before = start_entries.get(name)
            after = result_entries.get(name)
            if before is None or after is None:
                reason = "only in the start" if after is None else "only in the result"
            elif connections(before) != connections(after):
                reason = "pins differ"
            else:
                old = shape_of(before)
                new = shape_of(after)
                if old == new:
                    continue
                old_set = set(old)
                new_set = set(new)
                lost = len([item for item in old if item not in new_set])
                gained = len([item for item in new if item not in old_set])
                reason = f"wiring differs ({len(old)} shapes before, {len(new)} after, {lost} lost, {gained} new)"
            held_differ += 1
            report.append(f"{section} {name}: {reason}")

    for name in sorted(changed):
        report.append(f"changed net {name} (not compared)")
    report.append(f"{compared} held nets compared, {held_differ} differ, {len(changed)} changed nets left out")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if held_differ:
        print(f"FAIL: {held_differ} held nets differ between {arguments.start} and {arguments.result}")
        return 1
    print("PASS: every held net keeps its wiring")
    return 0


# Box and markers

def box(arguments):
    """Bounding box of the changed nets' wiring, grown by a margin, in database units."""
    lines = read_lines(arguments.layout)
    units = 1000
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    start, end = find_section(lines, "NETS")
    entries = dict(split_entries(lines, start, end))
    xs = []
    ys = []
    for name in read_changed(arguments.nets):
        for element in wiring_elements(entries.get(name, "")):
            if element[0] == "segment":
                xs += [element[3], element[6]]
                ys += [element[4], element[7]]
            elif element[0] in ("rect", "via"):
                xs += [element[-4] if element[0] == "rect" else element[-2]]
                ys += [element[-3] if element[0] == "rect" else element[-1]]
    if not xs:
        raise SystemExit("the changed nets have no wiring")
    margin = int(arguments.margin_um * units)
    print(max(0, min(xs) - margin), max(0, min(ys) - margin), max(xs) + margin, max(ys) + margin)
    return 0


def read_markers(path):
    """The router checker's markers as (type, sources, box) strings."""
    markers = []
    current = []
    for line in read_lines(path):
        if line.startswith("violation type:") and current:
            markers.append(" | ".join(current))
            current = []
        if line.strip():
            current.append(line.strip())
    if current:
        markers.append(" | ".join(current))
    return markers


def markers(arguments):
    before = read_markers(arguments.start)
    after = read_markers(arguments.result)
    new = [marker for marker in after if marker not in set(before)]
    print(f"{len(before)} markers before, {len(after)} after, {len(new)} new")
    for marker in new:
        print(f"new: {marker}")
    return 1 if new else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    splice_parser = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    splice_parser.add_argument("--patched", required=True, help="patched DEF, changed nets without wires")
    splice_parser.add_argument("--routed", required=True, help="DEF written by scripts/metal_route.tcl")
    splice_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    splice_parser.add_argument("--out", required=True, help="DEF to write")

    compare_parser = commands.add_parser("compare", help="compare every held net's wiring")
    compare_parser.add_argument("--start", required=True, help="DEF before the change")
    compare_parser.add_argument("--result", required=True, help="DEF after the change")
    compare_parser.add_argument("--nets", help="changed nets, one a line, left out of the comparison")
    compare_parser.add_argument("--report", help="file for the list of differing nets")

    box_parser = commands.add_parser("box", help="print the box around the changed nets' wiring")
    box_parser.add_argument("--layout", required=True, help="DEF with the changed nets routed")
    box_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    box_parser.add_argument("--margin-um", type=float, default=5.0, help="margin around the wiring")

    markers_parser = commands.add_parser("markers", help="list the router checker's markers new in the result")
    markers_parser.add_argument("--start", required=True, help="markers of the start")
    markers_parser.add_argument("--result", required=True, help="markers of the result")

    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
        return 0
    return {"compare": compare, "box": box, "markers": markers}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
