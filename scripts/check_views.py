#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import os
import re
import subprocess
import sys

TOLERANCE_PS = 5.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
FILLER_MASTERS = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
ENABLE_CASE = re.compile(r"^\s*set_case_analysis\s.*\bscan_en\b")
CORNERS = {"ss": "slow", "ff": "fast"}
VIEW_FILES = ["lce.gds", "lce.lef", "lce_ss.lib", "lce_ff.lib", "lce.v", "lce.spef", "lce_func.sdc",
              "lce_shift.sdc", "lce_func_ff.sdc", "lce_shift_ff.sdc", "README.txt"]
GROUPS = [("pix_in", r"^pix_in_"), ("st_in", r"^st_in_"), ("pix_out", r"^pix_out_"), ("st_out", r"^st_out_"),
          ("scan", r"^scan_"), ("ahb", r"^h"), ("clock and reset", r"^(clk|rst_n)$")]


class CheckError(Exception):
    pass


problems = []


def report(message):
    print(f"check_views: {message}", flush=True)


def problem(message):
    problems.append(message)
    print(f"check_views: MISMATCH {message}", flush=True)


def group_of(name):
    for label, pattern in GROUPS:
        if re.search(pattern, name):
            return label
    return "other"


def expand(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    with open(path, errors="strict") as handle:
        return handle.read()


# Flat timing and layout from the final database

def read_flat(path, corner):
    figures = {"input": {}, "output": {}, "latency": {}, "pins": {}, "grid": [], "die": None}
    lines = read_text(path).splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise CheckError(f"{path} does not start with 'corner {corner}'")
    if lines[-1] != "end":
        raise CheckError(f"{path} is cut short, it does not end with 'end'")
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        try:
            if words[0] == "input" and len(words) == 8:
                port, rf, check, clock, edge, value, endpoint = words[1:]
                figures["input"][(port, check, clock, edge, rf)] = (float(value), endpoint)
            elif words[0] == "output" and len(words) == 6:
                port, rf, clock, value, start = words[1:]
                figures["output"][(port, clock, rf)] = (float(value), start)
            elif words[0] == "latency" and len(words) == 6:
                clock, rf, side, value, pin = words[1:]
                figures["latency"][(clock, side, rf)] = (float(value), pin)
            elif words[0] == "die" and len(words) == 5:
                figures["die"] = tuple(float(word) for word in words[1:])
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                entry = figures["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                entry["shapes"].append((layer,) + tuple(float(word) for word in words[5:]))
            elif words[0] == "grid" and len(words) == 6:
                figures["grid"].append((words[1],) + tuple(float(word) for word in words[2:]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if figures["die"] is None or not figures["input"] or not figures["output"] or not figures["pins"]:
        raise CheckError(f"{path} lacks the die, inputs, outputs or pins")
    return figures


# Netlist

def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if modules != ["lce"]:
        raise CheckError(f"{path} holds modules {modules}, expected lce alone")
    ports = {}
    nets = set()
    instances = {}
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "assign")):
            continue
        match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, flags=re.S)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.strip().lstrip("\\")
                bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
                nets.update(bits)
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
                    if msb is not None:
                        ports.setdefault("__buses__", {})[name] = (int(msb), int(lsb))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise CheckError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, _ = match.groups()
        instances[name.lstrip("\\")] = master
    if "endmodule" not in text:
        raise CheckError(f"{path} has no endmodule")
    buses = ports.pop("__buses__", {})
    return ports, buses, nets, instances


# SPEF

def spef_name(name, name_map):
    if name.startswith("*") and name[1:].isdigit():
        if name not in name_map:
            raise CheckError(f"SPEF name {name} is not in the name map")
        name = name_map[name]
    return name.replace("\\", "")


def read_spef(path):
    header = {}
    name_map = {}
    ports = set()
    nets = set()
    instances = set()
    section = "header"
    net_count = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                nets.add(spef_name(words[1], name_map))
                net_count += 1
                continue
            if section == "header":
                match = re.match(r"^\*(\w+)\s+(.*)$", line)
                if match:
                    header[match.group(1)] = match.group(2).strip('"')
                continue
            if section == "map":
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[0].startswith("*"):
                    name_map[words[0]] = words[1]
                    continue
                section = "between"
            if section == "ports":
                words = line.split()
                if words[0].startswith("*") and not words[0][1:].isdigit():
                    section = "between"
                else:
                    ports.add(spef_name(words[0], name_map))
                continue
            if section == "net" and line.startswith(("*I ", "*P ")):
                words = line.split()
                if words[0] == "*I":
                    instance = words[1].rsplit(":", 1)[0]
                    instances.add(spef_name(instance, name_map))
                else:
                    ports.add(spef_name(words[1], name_map))
    if header.get("DIVIDER") != "/" or header.get("BUS_DELIMITER") != "[]":
        raise CheckError(f"{path}: unexpected header {header}")
    if net_count == 0:
        raise CheckError(f"{path} has no *D_NET")
    return ports, nets, instances, net_count


# LEF

def read_lef(path):
    text = read_text(path)
    macro = {"pins": {}, "obstructions": {}, "size": None, "origin": None, "class": None}
    lines = [line.strip() for line in text.splitlines()]
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        words = line.replace(";", " ;").split()
        where = f"{path}:{number}"
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        elif state == "units":
            if words[:3] == ["DATABASE", "MICRONS", "1000"]:
                continue
            if words == ["END", "UNITS"]:
                state = "top"
                continue
        elif state == "macro":
            if words[0] == "CLASS" and words[-1] == ";":
                macro["class"] = words[1]
                continue
            if words[0] == "ORIGIN" and len(words) == 4:
                macro["origin"] = (float(words[1]), float(words[2]))
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if words[0] in ("FOREIGN", "SYMMETRY") and words[-1] == ";":
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": [], "ports": []}
                if pin["name"] in macro["pins"]:
                    raise CheckError(f"{where}: pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if words == ["OBS"]:
                state = "obs"
                layer = None
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                state = "top"
                continue
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE") and len(words) == 3:
                pin[words[0].lower()] = words[1]
                continue
            if words == ["PORT"]:
                state = "port"
                layer = None
                pin["ports"].append([])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if words[0] == "RECT" and len(words) == 6 and layer:
                rect = (layer,) + tuple(float(word) for word in words[1:5])
                if state == "port":
                    pin["shapes"].append(rect)
                    pin["ports"][-1].append(rect)
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect[1:])
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
                continue
        raise CheckError(f"{where}: cannot read '{line}' in the {state} part")
    if state != "done":
        raise CheckError(f"{path} ends without END LIBRARY")
    if macro["size"] is None or macro["origin"] is None or not macro["pins"]:
        raise CheckError(f"{path} lacks SIZE, ORIGIN or pins")
    return macro


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    position = 0
    line = 1
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    text = read_text(path)
    tokens = list(liberty_tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends early")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{line}: expected '{expected}', found '{token}'")
        index += 1
        return token, line

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        name, line = take()
        token, _ = take()
        if token == ":":
            parts = []
            while tokens[index][0] != ";":
                parts.append(value(take()[0]))
            take(";")
            parent.attributes[name] = " ".join(parts)
            return
        if token != "(":
            raise CheckError(f"{path}:{line}: expected ':' or '(' after '{name}'")
        args = []
        while tokens[index][0] != ")":
            token, _ = take()
            if token != ",":
                args.append(value(token))
        take(")")
        if tokens[index][0] == "{":
            take("{")
            group = Group(name, args, line)
            while tokens[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if tokens[index][0] == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [], 0)
    statement(root)
    if index != len(tokens):
        raise CheckError(f"{path}:{tokens[index][1]}: text after the library group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds no single library group")
    return libraries[0], text


def table_values(group, path):
    if "values" not in group.complex:
        raise CheckError(f"{path}:{group.line}: {group.kind} has no values")
    values = [float(item) for row in group.complex["values"][0] for item in row.split(",")]
    index = []
    if "index_1" in group.complex:
        index = [float(item) for item in group.complex["index_1"][0][0].split(",")]
    return index, values


def at_load(index, values, load):
    if not index:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise CheckError("a table's index and values differ in length")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_view(path):
    library, text = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit is {library.attributes.get('time_unit')}, expected 1ps")
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != ["lce"]:
        raise CheckError(f"{path} holds no single cell lce")
    cell = cells[0]
    buses = {}
    for bus_type in library.find("type"):
        attributes = bus_type.attributes
        buses[bus_type.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}
    members = []
    for bus in cell.find("bus"):
        type_name = bus.attributes.get("bus_type")
        if type_name not in buses:
            raise CheckError(f"{path}:{bus.line}: bus {bus.args[0]} has no type")
        members.append((bus.args[0], buses[type_name], bus))
        for pin in bus.find("pin"):
            pins[pin.args[0]] = (pin, bus.attributes.get("direction"))
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin, None)
    pg_pins = {pin.args[0]: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    view = {"pins": {}, "arcs": {}, "buses": {}, "pg_pins": pg_pins, "text": text}
    for name, bits, bus in members:
        view["buses"][name] = bits
    for name, (pin, bus_direction) in pins.items():
        direction = pin.attributes.get("direction", bus_direction)
        if direction not in ("input", "output"):
            raise CheckError(f"{path}:{pin.line}: pin {name} has direction {direction}")
        if "capacitance" not in pin.attributes:
            raise CheckError(f"{path}:{pin.line}: pin {name} has no capacitance")
        capacitance = float(pin.attributes["capacitance"])
        view["pins"][name] = {"direction": direction, "capacitance": capacitance,
                              "clock": pin.attributes.get("clock") == "true"}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", name)
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    index, values = table_values(table, path)
                    rf = "rise" if table.kind.endswith("rise") or table.kind.startswith("rise") else "fall"
                    view["arcs"][(name, kind, related, rf)] = at_load(index, values, capacitance)
    return view


# Specification pin table

def read_pin_table(path):
    lines = read_text(path).splitlines()
    tables = []
    number = 0
    while number < len(lines):
        if lines[number].strip() != ".. list-table::":
            number += 1
            continue
        rows = []
        indent = len(lines[number]) - len(lines[number].lstrip())
        number += 1
        while number < len(lines):
            line = lines[number]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            stripped = line.strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
            elif stripped == "-" and rows:
                rows[-1].append("")
            elif stripped and rows:
                rows[-1][-1] += " " + stripped
            number += 1
        tables.append(rows)
    for rows in tables:
        if rows and rows[0] == ["Edge", "Pins"]:
            break
    else:
        raise CheckError(f"{path} has no list-table with the header Edge, Pins")
    rules = []
    unnamed = []
    for row in rows[1:]:
        if len(row) != 2:
            raise CheckError(f"{path}: pin table row {row} does not have two cells")
        edge, part = (row[0].split(",", 1) + [""])[:2]
        edge = edge.strip().lower()
        part = part.strip().lower()
        if edge not in ("west", "east", "south", "north"):
            raise CheckError(f"{path}: pin table edge '{row[0]}' is not an edge")
        patterns = re.findall(r"``([^`]+)``", row[1])
        if not patterns:
            raise CheckError(f"{path}: pin table row '{row[0]}' names no port")
        words = re.sub(r"``[^`]+``", " ", row[1])
        words = [word for word in re.split(r"[,\s]+", words) if word and word not in ("and", "or")]
        if words:
            unnamed.append(f"{row[0]}: {' '.join(words)}")
        for pattern in patterns:
            rules.append((pattern, edge, part))
    return rules, unnamed


def pattern_match(pattern, name):
    base = re.sub(r"\[\d+\]$", "", name)
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None or re.match(regex, base) is not None


# Constraints

def check_sdc(path, source_path, mode):
    text = read_text(path)
    source = read_text(source_path)
    for word in ("source", "at_mean_arrival", "mean_clock_arrival", "-reference_pin", "$::env", "/opt/",
                 "read_sdc", "open ", "[file"):
        for number, line in enumerate(text.splitlines(), 1):
            if word in line and not line.lstrip().startswith("#"):
                problem(f"{path}:{number} uses '{word}', which reads outside the hand-off")

    # Set aside the case analysis on scan_en and the comment above it, which the shift files leave out
    source_lines = source.splitlines()
    freed = set()
    if mode == "shift":
        for number, line in enumerate(source_lines):
            if ENABLE_CASE.search(line):
                freed.add(number)
                above = number - 1
                while above > 0 and source_lines[above].startswith("#"):
                    freed.add(above)
                    above -= 1
        for number, line in enumerate(text.splitlines(), 1):
            if ENABLE_CASE.search(line):
                problem(f"{path}:{number} holds scan_en by case analysis, so no clock passes a clock gate")
    source = "\n".join(line for number, line in enumerate(source_lines) if number not in freed)
    headings = [line for line in source.splitlines()[1:] if line.startswith("#")]
    written = [line for line in text.splitlines() if line.startswith("#")]
    position = 0
    for heading in headings:
        if heading in written[position:]:
            position = written.index(heading, position) + 1
        else:
            problem(f"{path} lacks the heading '{heading}' of {source_path} in its order")
    kept = [line for line in source.splitlines() if line.strip() and not line.startswith("#")
            and not re.search(r"at_mean_arrival|\{\*\}\$|^\s*source\s", line)]
    lines = text.splitlines()
    for line in kept:
        if line not in lines:
            problem(f"{path} lacks the line '{line}' of {source_path}")
    budgets = [re.match(r"^\s*(set_(?:input|output)_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+([-0-9.]+)\s+(.+)$", line)
               for line in source.splitlines()]
    budgets = [match.groups() for match in budgets if match]
    resolved = [re.match(r"^\s*(set_(?:input|output)_delay)\s+-clock\s+(\S+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$", line)
                for line in lines]
    resolved = [match.groups() for match in resolved if match]
    if len(budgets) != len(resolved) or not budgets:
        problem(f"{path} has {len(resolved)} resolved port delays for {len(budgets)} in {source_path}")
        return {}
    arrivals = {}
    for (command, side, budget, targets), (command2, clock, side2, figure, targets2) in zip(budgets, resolved):
        if (command, side, targets) != (command2, side2, targets2):
            problem(f"{path}: '{command2} -{side2} {targets2}' stands where {source_path} has '{command} -{side} {targets}'")
            continue
        arrival = float(figure) - float(budget) if command == "set_input_delay" else float(budget) - float(figure)
        arrivals.setdefault((clock, side), set()).add(round(arrival, 1))
    for (clock, side), values in sorted(arrivals.items()):
        if len(values) != 1:
            problem(f"{path}: the {side} port delays on {clock} rest on different arrivals {sorted(values)}")
    return {key: min(values) for key, values in arrivals.items()}


def compare_footprint(lef, reference_path):
    reference = read_lef(reference_path)
    for key in ("size", "origin", "class"):
        if lef[key] != reference[key]:
            problem(f"footprint: {key.upper()} {lef[key]} differs from {reference[key]} in {reference_path}")
    ours = set(lef["pins"])
    theirs = set(reference["pins"])
    if ours != theirs:
        problem(f"footprint: pins only in lce.lef {sorted(ours - theirs)[:8]},"
                f" only in {reference_path} {sorted(theirs - ours)[:8]}")

    # Compare each pin, its PORT groups and shapes in any order
    def outline(pin):
        return {"DIRECTION": pin.get("direction"), "USE": pin.get("use"),
                "PORT": sorted(sorted(port) for port in pin["ports"])}

    def written(key, value):
        if key != "PORT":
            return value
        return " | ".join(", ".join(" ".join(str(item) for item in shape) for shape in port) for port in value)

    compared = 0
    differing = 0
    for name in sorted(ours & theirs):
        found = outline(lef["pins"][name])
        expected = outline(reference["pins"][name])
        keys = [key for key in found if found[key] != expected[key]]
        for key in keys:
            problem(f"footprint: pin {name} {key} {written(key, found[key])} differs from"
                    f" {written(key, expected[key])} in {reference_path}")
        compared += 1
        differing += 1 if keys else 0
    return compared, differing


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final database")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--flat-ss", required=True)
    parser.add_argument("--flat-ff", required=True)
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--func-sdc", default="constraints/lce.func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/lce.shift.sdc")
    parser.add_argument("--same-footprint", metavar="LEF")
    args = parser.parse_args()
    handoff = args.handoff
    sources = {"func": args.func_sdc, "shift": args.shift_sdc}

    # Find every view
    for name in VIEW_FILES:
        path = os.path.join(handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{path} is missing or empty")
    report(f"{len(VIEW_FILES)} files present in {handoff}")

    # Find the source constraints and the reference abstract
    for path in list(sources.values()) + ([args.same_footprint] if args.same_footprint is not None else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{path} is missing or empty")
    report(f"source constraints {sources['func']} and {sources['shift']}")

    # Compare the GDS with the one that sign-off checked
    digests = []
    for path in (os.path.join(handoff, "lce.gds"), os.path.join(args.final, "6_final.gds")):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                digest.update(chunk)
        digests.append(digest.hexdigest())
    if digests[0] != digests[1]:
        problem("lce.gds differs from final/6_final.gds")
    else:
        report(f"lce.gds is final/6_final.gds, sha256 {digests[0][:16]}")

    # Read the flat figures
    flat = {tag: read_flat(path, CORNERS[tag]) for tag, path in (("ss", args.flat_ss), ("ff", args.flat_ff))}
    truth = flat["ss"]
    db_signals = {name for name, pin in truth["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    db_supplies = {name for name, pin in truth["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report(f"flat figures read: {len(truth['input'])} input and {len(truth['output'])} output figures at SS")

    # Read the netlist and its parasitics
    ports, buses, nets, instances = read_netlist(os.path.join(handoff, "lce.v"))
    fillers = sorted({master for master in instances.values() if FILLER_MASTERS.match(master)})
    if fillers:
        problem(f"lce.v holds fill, tap or decap cells: {fillers}")
    scan_flops = sum(1 for master in instances.values() if master.startswith("SDF"))
    if scan_flops == 0 or "scan_en" not in ports:
        problem("lce.v has no scan flops or no scan_en port")
    report(f"lce.v: {len(ports)} port bits, {len(instances)} instances, {scan_flops} scan flops, no fill, tap or decap"
           if not fillers else f"lce.v: {len(instances)} instances")
    spef_ports, spef_nets, spef_instances, net_count = read_spef(os.path.join(handoff, "lce.spef"))
    missing_instances = sorted(spef_instances - set(instances))
    missing_nets = sorted(spef_nets - nets)
    if missing_instances:
        problem(f"lce.spef names {len(missing_instances)} instances that lce.v lacks, such as {missing_instances[:5]}")
    if missing_nets:
        problem(f"lce.spef names {len(missing_nets)} nets that lce.v lacks, such as {missing_nets[:5]}")
    if spef_ports != set(ports):
        problem(f"lce.spef ports differ from lce.v: {sorted(spef_ports ^ set(ports))[:10]}")
    report(f"lce.spef: {net_count} nets and {len(spef_instances)} instances, all named in lce.v")

    # Read the LEF
    lef = read_lef(os.path.join(handoff, "lce.lef"))
    die = truth["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["class"] != "BLOCK" or abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        problem(f"LEF SIZE {lef['size']} or CLASS {lef['class']} does not match the die {width:.3f} x {height:.3f}")
    if abs(lef["origin"][0] + die[0]) > 0.0005 or abs(lef["origin"][1] + die[1]) > 0.0005:
        problem(f"LEF ORIGIN {lef['origin']} does not match the die corner {die[:2]}")
    lef_signals = {name for name, pin in lef["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}

    # Compare the port names of every view
    libraries = {tag: liberty_view(os.path.join(handoff, f"lce_{tag}.lib")) for tag in CORNERS}
    names = {"lce.v": set(ports), "lce.lef": lef_signals, "database": db_signals, "lce.spef": spef_ports}
    for tag, view in libraries.items():
        names[f"lce_{tag}.lib"] = set(view["pins"])
    reference = names["lce.v"]
    for label, found in names.items():
        if found != reference:
            problem(f"{label} ports differ from lce.v: only in {label} {sorted(found - reference)[:8]},"
                    f" only in lce.v {sorted(reference - found)[:8]}")
    for tag, view in libraries.items():
        for bus, bits in buses.items():
            if view["buses"].get(bus) != bits:
                problem(f"lce_{tag}.lib bus {bus} is {view['buses'].get(bus)}, lce.v has {bits}")
        if set(view["buses"]) != set(buses):
            problem(f"lce_{tag}.lib buses {sorted(view['buses'])} differ from lce.v {sorted(buses)}")
        if view["pg_pins"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
            problem(f"lce_{tag}.lib supply pins are {view['pg_pins']}")
        for name, pin in view["pins"].items():
            if ports.get(name) and pin["direction"] != ports[name]:
                problem(f"lce_{tag}.lib pin {name} is an {pin['direction']}, lce.v has an {ports[name]}")
    if lef_supplies != set(SUPPLIES) or db_supplies != set(SUPPLIES):
        problem(f"supply pins: LEF {sorted(lef_supplies)}, database {sorted(db_supplies)}")
    report(f"port names: {len(reference)} bits agree in lce.v, lce.lef, lce.spef, both Liberty views"
           f" and the database, with {len(buses)} buses")

    # Compare the LEF pins with the database
    def shifted(shape):
        return (shape[0], round(shape[1] - die[0], 3), round(shape[2] - die[1], 3),
                round(shape[3] - die[0], 3), round(shape[4] - die[1], 3))

    for name in sorted(lef_signals & db_signals):
        pin = lef["pins"][name]
        expected = sorted(shifted(shape) for shape in truth["pins"][name]["shapes"])
        found = sorted((shape[0],) + tuple(round(value, 3) for value in shape[1:]) for shape in pin["shapes"])
        if found != expected:
            problem(f"LEF pin {name} {found} differs from the database {expected}")
        if pin.get("direction") != truth["pins"][name]["direction"]:
            problem(f"LEF pin {name} direction {pin.get('direction')} differs from {truth['pins'][name]['direction']}")
        for shape in pin["shapes"]:
            if shape[0] not in SIGNAL_LAYERS:
                problem(f"LEF pin {name} is on {shape[0]}")
    for name in sorted(lef_supplies):
        pin = lef["pins"][name]
        expected = sorted(shifted(shape) for shape in truth["pins"][name]["shapes"])
        found = sorted((shape[0],) + tuple(round(value, 3) for value in shape[1:]) for shape in pin["shapes"])
        if pin.get("use") != SUPPLIES[name] or {shape[0] for shape in found} != {SUPPLY_LAYER} or found != expected:
            problem(f"LEF supply pin {name} is not the database's {SUPPLY_LAYER} straps")
    report(f"LEF pins: {len(lef_signals)} signal pins as placed, VDD and VSS on {SUPPLY_LAYER}"
           f" with {len(lef['pins']['VDD']['shapes'])} and {len(lef['pins']['VSS']['shapes'])} straps")

    # Check the obstructions
    obstructions = lef["obstructions"]
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        if (0.0, 0.0, round(width, 3), round(height, 3)) not in [tuple(round(v, 3) for v in rect) for rect in rects]:
            problem(f"LEF OBS on {layer} does not cover the whole block")
    supply_shapes = [shape for name in lef_supplies for shape in lef["pins"][name]["shapes"]]
    for layer in GRID_LAYERS:
        covers = obstructions.get(layer, []) + [shape[1:] for shape in supply_shapes if shape[0] == layer]
        drawn = [shifted(shape)[1:] for shape in truth["grid"] if shape[0] == layer]
        if not drawn:
            problem(f"the database has no grid on {layer}")
        open_shapes = [shape for shape in drawn if not any(
            shape[0] >= cover[0] - 0.0005 and shape[1] >= cover[1] - 0.0005 and shape[2] <= cover[2] + 0.0005
            and shape[3] <= cover[3] + 0.0005 for cover in covers)]
        if open_shapes:
            problem(f"{len(open_shapes)} grid shapes on {layer} have no obstruction, such as {open_shapes[0]}")
        stray = [rect for rect in obstructions.get(layer, []) if not any(
            rect[0] >= shape[0] - 0.0005 and rect[1] >= shape[1] - 0.0005 and rect[2] <= shape[2] + 0.0005
            and rect[3] <= shape[3] + 0.0005 for shape in drawn)]
        if stray:
            problem(f"{len(stray)} obstructions on {layer} lie off the grid, such as {stray[0]}")
    for layer in obstructions:
        if layer not in SIGNAL_LAYERS + GRID_LAYERS:
            problem(f"LEF OBS on {layer}, which is no routing layer of the block")
    report(f"LEF obstructions: M1 to M7 over the whole block, M8 {len(obstructions.get('M8', []))} rectangles"
           f" and M9 {len(obstructions.get('M9', []))} beside the pins, covering the grid")

    # Compare the footprint with the reference abstract
    if args.same_footprint is not None:
        compared, differing = compare_footprint(lef, args.same_footprint)
        report(f"footprint: SIZE {lef['size'][0]:.3f} x {lef['size'][1]:.3f}, ORIGIN, CLASS and {compared} pins"
               f" compared with {args.same_footprint}, {differing} of them differ")

    # Check the pin sides against the specification
    rules, unnamed = read_pin_table(args.spec)
    checked = 0
    unlisted = []
    for name in sorted(lef_signals):
        rule = next((rule for rule in rules if pattern_match(rule[0], name)), None)
        if rule is None:
            unlisted.append(name)
            continue
        pattern, edge, part = rule
        layer, x1, y1, x2, y2 = lef["pins"][name]["shapes"][0]
        sides = {"west": x1 <= 0.0005, "east": x2 >= width - 0.0005, "south": y1 <= 0.0005,
                 "north": y2 >= height - 0.0005}
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        parts = {"north half": middle_y > height / 2, "south half": middle_y < height / 2,
                 "west half": middle_x < width / 2, "east half": middle_x > width / 2,
                 "middle": (width / 3 < middle_x < 2 * width / 3) if edge in ("south", "north")
                 else (height / 3 < middle_y < 2 * height / 3)}
        if not sides[edge]:
            problem(f"pin {name} is not on the {edge} edge, as the specification puts {pattern}")
        elif part in parts and not parts[part]:
            problem(f"pin {name} is not in the {part} of the {edge} edge, as the specification puts {pattern}")
        checked += 1
    report(f"pin sides: {checked} pins agree with the specification's pin table ({len(rules)} patterns)")
    if unlisted:
        groups = sorted({group_of(name) for name in unlisted})
        problem(f"pin sides: {len(unlisted)} pins ({', '.join(groups)}) match no port name in the"
                f" specification's pin table ({'; '.join(unnamed)})")

    # Compare the Liberty figures with the flat timing
    for tag, view in libraries.items():
        figures = flat[tag]
        if "/*" not in view["text"][:200] or "SRAM" not in view["text"][:2000]:
            problem(f"lce_{tag}.lib has no note on the SRAM views at its top")
        worst = {}
        compared = 0
        expected = set()
        for (port, check, clock, edge, rf), (value, endpoint) in figures["input"].items():
            kind = f"{check}_{'rising' if edge == '^' else 'falling'}"
            key = (port, kind, clock, rf)
            expected.add(key)
            if key not in view["arcs"]:
                problem(f"lce_{tag}.lib lacks the {kind} {rf} arc of {port} to {clock}, flat {value:.1f} ps at {endpoint}")
                continue
            difference = view["arcs"][key] - value
            compared += 1
            label = (group_of(port), check)
            if abs(difference) > abs(worst.get(label, (0.0, ""))[0]):
                worst[label] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                problem(f"lce_{tag}.lib {kind} {rf} {port} to {clock} is {view['arcs'][key]:.1f} ps,"
                        f" flat {value:.1f} ps at {endpoint}")
        for (port, clock, rf), (value, start) in figures["output"].items():
            key = (port, "rising_edge", clock, rf)
            expected.add(key)
            if key not in view["arcs"]:
                problem(f"lce_{tag}.lib lacks the clock-to-output {rf} arc of {port} from {clock}")
                continue
            difference = view["arcs"][key] - value
            compared += 1
            label = (group_of(port), "clock-to-output")
            if abs(difference) > abs(worst.get(label, (0.0, ""))[0]):
                worst[label] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                problem(f"lce_{tag}.lib clock-to-output {rf} {port} from {clock} is {view['arcs'][key]:.1f} ps"
                        f" at its {view['pins'][port]['capacitance']:.2f} fF, flat {value:.1f} ps from {start}")
        for (clock, side, rf), (value, pin) in figures["latency"].items():
            key = (clock, f"{side}_clock_tree_path", clock, rf)
            expected.add(key)
            if key not in view["arcs"]:
                problem(f"lce_{tag}.lib lacks the {side} insertion delay of {clock}")
                continue
            difference = view["arcs"][key] - value
            compared += 1
            label = ("clock insertion", side)
            if abs(difference) > abs(worst.get(label, (0.0, ""))[0]):
                worst[label] = (difference, clock)
            if abs(difference) > TOLERANCE_PS:
                problem(f"lce_{tag}.lib {side} insertion delay {rf} of {clock} is {view['arcs'][key]:.1f} ps, flat {value:.1f} ps")
        extra = sorted(set(view["arcs"]) - expected)
        if extra:
            problem(f"lce_{tag}.lib has {len(extra)} arcs that flat timing does not find, such as {extra[:3]}")
        for clock in ("clk", "hclk"):
            if not view["pins"].get(clock, {}).get("clock"):
                problem(f"lce_{tag}.lib does not mark {clock} as a clock")
        untimed = sorted(name for name, pin in view["pins"].items() if not pin["clock"]
                         and not any(key[0] == name for key in view["arcs"]))
        report(f"lce_{tag}.lib: {compared} figures within {TOLERANCE_PS:.0f} ps of flat timing;"
               f" ports without arcs, as in flat timing: {untimed if untimed else 'none'}")
        for (group, kind), (difference, port) in sorted(worst.items()):
            report(f"  {tag} {group:16s} {kind:16s} worst difference {difference:+.2f} ps ({port})")

    # Check the constraints for integration
    # A resolved delay must rest on one clock arrival per clock and side, inside the
    # clock's insertion delay range widened for OCV and the clock port's driving cell.
    for mode in ("func", "shift"):
        source = sources[mode]
        for tag, suffix in (("ss", ""), ("ff", "_ff")):
            arrivals = check_sdc(os.path.join(handoff, f"lce_{mode}{suffix}.sdc"), source, mode)
            text = ", ".join(f"{clock} {side} {value:.1f} ps" for (clock, side), value in sorted(arrivals.items()))
            report(f"lce_{mode}{suffix}.sdc: port delays resolved on {text}")
            latency = flat[tag]["latency"]
            for (clock, side), arrival in sorted(arrivals.items()):
                values = [value for (name, _, _), (value, _) in latency.items() if name == clock]
                if mode == "func" and not values:
                    problem(f"lce_{mode}{suffix}.sdc names {clock}, which flat timing does not know")
                elif values and not min(values) <= arrival <= max(values) * 1.05 + 30:
                    problem(f"lce_{mode}{suffix}.sdc rests on a {clock} arrival of {arrival:.1f} ps, outside the"
                            f" {tag.upper()} insertion delay range {min(values):.1f} to {max(values):.1f} ps")

    # Read each constraint file on the hand-off netlist alone
    # The shift sessions also read lce.spef and look for a hold check at every pin of the chains.
    sessions = {}
    for mode in ("func", "shift", "func_ff", "shift_ff"):
        environment = dict(os.environ, HANDOFF_DIR=handoff, MODE=mode)
        sessions[mode] = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                           "scripts/check_views_sdc.tcl"], env=environment,
                                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for mode, session in sessions.items():
        try:
            output, _ = session.communicate(timeout=900)
        except subprocess.TimeoutExpired:
            session.kill()
            output = "check_views_sdc FAIL: timed out"
        verdict = [line for line in output.splitlines() if line.startswith("check_views_sdc ")]
        if session.returncode != 0 or not verdict or "PASS" not in verdict[-1]:
            problem(f"lce_{mode}.sdc on lce.v: {verdict[-1] if verdict else output[-300:]}")
        else:
            report(verdict[-1].replace("check_views_sdc PASS: ", f"lce_{mode}.sdc: "))

    # Check the README
    readme = read_text(os.path.join(handoff, "README.txt"))
    for name in VIEW_FILES[:-1]:
        if name not in readme:
            problem(f"README.txt does not list {name}")
    if not re.search(r"\b[0-9a-f]{40}\b", readme):
        problem("README.txt gives no commit")
    report("README.txt lists the views and the commit")

    if problems:
        print(f"check_views FAIL: {len(problems)} mismatches, the first: {problems[0]}")
        return 1
    footprint = f", and lce.lef has the footprint and pins of {args.same_footprint}" if args.same_footprint else ""
    print("check_views PASS: views agree with each other, with the specification's pin table and with flat"
          f" timing within {TOLERANCE_PS:.0f} ps at SS and FF{footprint}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_views FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"check_views FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
