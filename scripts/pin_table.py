#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
from decimal import Decimal, InvalidOperation

EDGES = ["west", "east", "south", "north", "none"]
TITLES = {
    "west": "West edge",
    "east": "East edge",
    "south": "South edge",
    "north": "North edge",
    "none": "Inside the outline",
}
ALONG = {
    "west": "south to north",
    "east": "south to north",
    "south": "west to east",
    "north": "west to east",
    "none": "west to east",
}

# Pin and port statements that carry nothing for the table but are valid LEF
PIN_KEYWORDS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY"}
PORT_KEYWORDS = {"CLASS", "WIDTH"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF"}


class LefError(Exception):
    pass


def number(text, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"line {line}: '{text}' is not a number")


def statements(lines, start):
    """Yields (line number, tokens) from line index start on; a statement runs to its ';'
    and may span lines. PORT, END and PIN open or close a block without one."""
    tokens = []
    first = None
    for index in range(start, len(lines)):
        text = lines[index].split("#", 1)[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        if not tokens and words[0] in ("PORT", "END", "PIN", "OBS") and ";" not in words:
            yield index + 1, words
            continue
        if first is None:
            first = index + 1
        tokens.extend(words)
        while ";" in tokens:
            cut = tokens.index(";")
            yield first, tokens[:cut]
            tokens = tokens[cut + 1:]
            first = index + 1 if tokens else None
    if tokens:
        raise LefError(f"line {first}: statement '{' '.join(tokens)}' has no ';'")


def read_macro(path, macro):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO" and words[1] == macro:
            start = index + 1
            break
    if start is None:
        raise LefError(f"{path} holds no macro {macro}")

    size = None
    pins = []
    stream = statements(lines, start)
    for line, words in stream:
        keyword = words[0]
        if keyword == "END" and words[1:] == [macro]:
            break
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {line}: cannot parse SIZE '{' '.join(words)}'")
            size = (number(words[1], line), number(words[3], line))
        elif keyword == "ORIGIN":
            if len(words) != 3 or number(words[1], line) != 0 or number(words[2], line) != 0:
                raise LefError(f"line {line}: an ORIGIN other than 0 0 is not supported")
        elif keyword == "PIN":
            if len(words) != 2:
                raise LefError(f"line {line}: cannot parse '{' '.join(words)}'")
            pins.append(read_pin(stream, words[1], line))
        elif keyword == "OBS":
            for obs_line, obs_words in stream:
                if obs_words == ["END"]:
                    break
            else:
                raise LefError(f"line {line}: OBS of {macro} has no END")
    else:
        raise LefError(f"macro {macro} has no END {macro}")

    if size is None:
        raise LefError(f"macro {macro} has no SIZE")
    if not pins:
        raise LefError(f"macro {macro} has no pins")
    return size, pins


def read_pin(stream, name, opened):
    pin = {"name": name, "direction": "", "use": "", "shapes": []}
    for line, words in stream:
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"line {line}: '{' '.join(words)}' inside PIN {name}")
            if not pin["shapes"]:
                raise LefError(f"line {opened}: pin {name} has no RECT or POLYGON shape")
            return pin
        if keyword == "DIRECTION" and len(words) in (2, 3) and words[1] in DIRECTIONS:
            pin["direction"] = words[1]
        elif keyword == "USE" and len(words) == 2 and words[1] in USES:
            pin["use"] = words[1]
        elif keyword == "PORT" and len(words) == 1:
            read_port(stream, pin, line)
        elif keyword in ("PIN", "MACRO"):
            raise LefError(f"line {line}: {' '.join(words)} inside PIN {name}, which has no END {name}")
        elif keyword in PIN_KEYWORDS or keyword.startswith("ANTENNA"):
            pass
        else:
            raise LefError(f"line {line}: cannot parse '{' '.join(words)}' in PIN {name}")
    raise LefError(f"line {opened}: PIN {name} has no END {name}")


def read_port(stream, pin, opened):
    layer = None
    for line, words in stream:
        keyword = words[0]
        if words == ["END"]:
            return
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                raise LefError(f"line {line}: {keyword} before any LAYER in PIN {pin['name']}")
            points = [number(value, line) for value in values]
            if len(points) < 4 or len(points) % 2 or (keyword == "RECT" and len(points) != 4):
                raise LefError(f"line {line}: cannot parse '{' '.join(words)}' in PIN {pin['name']}")
            xs = points[0::2]
            ys = points[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in PORT_KEYWORDS:
            pass
        else:
            raise LefError(f"line {line}: cannot parse '{' '.join(words)}' in PIN {pin['name']}")
    raise LefError(f"line {opened}: PORT of PIN {pin['name']} has no END")


def edge_of(shape, size, name, supply):
    _, x1, y1, x2, y2 = shape
    width, height = size
    touched = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == width),
                                      ("south", y1 == 0), ("north", y2 == height)) if hit]
    if supply or not touched:
        return "none"
    if len(touched) > 1:
        raise LefError(f"pin {name} touches the {' and '.join(touched)} edges")
    return touched[0]


def name_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def um(value):
    text = f"{value:.3f}"
    return text if Decimal(text) == value else f"{value:.4f}"


def table(rows):
    header = ["pin", "direction", "use", "edge", "layer", "x (um)", "y (um)", "width (um)", "height (um)"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(size, pins, macro):
    groups = {edge: [] for edge in EDGES}
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            edge = edge_of(shape, size, pin["name"], supply)
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            groups[edge].append((centre, pin, layer, x2 - x1, y2 - y1))

    out = [f".. Generated by scripts/pin_table.py from the LEF abstract of {macro}. Do not edit this file.",
           "",
           f"Pins of {macro}",
           "=" * len(f"Pins of {macro}"),
           "",
           f"This table is generated by ``scripts/pin_table.py`` from the LEF abstract of ``{macro}``",
           "(``make pin-table``) and must not be edited. The macro is",
           f"{um(size[0])} x {um(size[1])} um. Positions are the centre of each pin shape in the",
           "macro's own frame (R0, origin at its lower-left corner).",
           ""]
    for edge in EDGES:
        entries = groups[edge]
        title = TITLES[edge]
        out += [title, "-" * len(title), ""]
        if not entries:
            out += [f"No pin lies on the {edge} edge.", ""]
            continue
        vertical = edge in ("west", "east")
        entries.sort(key=lambda entry: ((entry[0][1], entry[0][0]) if vertical else (entry[0][0], entry[0][1]))
                     + name_key(entry[1]["name"]))
        names = {entry[1]["name"] for entry in entries}
        out += [f"{len(entries)} shapes of {len(names)} pins, {ALONG[edge]}.", ""]
        rows = [[f"``{pin['name']}``", pin["direction"].lower() or "-", pin["use"].lower() or "-", edge, layer,
                 um(centre[0]), um(centre[1]), um(width), um(height)]
                for centre, pin, layer, width, height in entries]
        out += table(rows) + [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF macro in reStructuredText.")
    parser.add_argument("lef", help="LEF file that holds the macro")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--macro", default="afu", help="macro name (default afu)")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.lef):
            raise LefError(f"{arguments.lef} does not exist")
        size, pins = read_macro(arguments.lef, arguments.macro)
        text = write_table(size, pins, arguments.macro)
    except LefError as error:
        sys.exit(f"pin_table: {error}")

    # Written beside the target and renamed, so that a failed run leaves the old table in place.
    folder = os.path.dirname(os.path.abspath(arguments.output))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".part") as handle:
        handle.write(text)
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, arguments.output)
    print(f"pin_table: {len(pins)} pins of {arguments.macro} in {arguments.output}")


if __name__ == "__main__":
    main()
