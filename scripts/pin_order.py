#!/usr/bin/env python3
# Pin order of a level from its final DEF

import argparse
import os
import re
import shlex
import sys
import textwrap


# Lanes in the converter interface's order, each lane's I before its Q.
def lane_interleave(prefixes, lanes):
    return [f"{prefix}_{part}{lane}" for lane in lanes for prefix in prefixes for part in "iq"]


AHB_LITE = ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata",
            "ahb_hready", "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"]

LANE_CONTROL = ["clk_sample", "rst_sample_n", "tune_state", "tune_load", "cfg_adapt", "cfg_window",
                "corr_valid", "corr_beat", "corr_state", "corr_data",
                "upd_valid", "upd_beat", "upd_state", "upd_data",
                "mem_req", "mem_lane", "mem_write", "mem_state", "mem_word", "mem_wdata", "mem_ack", "mem_rdata",
                "mbist_start", "mbist_done", "mbist_fail", "test_mode", "scan_en", "lane_id"]

# Pin order rules by level. Each edge is read west to east or south to north and is a sequence of
# segments: "fixed" ports in exactly the order given, or a "group" whose ports may stand in any order
# but side by side. Buses are contiguous, most significant bit first unless the edge says otherwise.
RULES = {
    "warthog_imc": {
        "south": {"bit_order": "msb", "segments": [
            ("fixed", ["adc_valid"]),
            ("fixed", lane_interleave(["adc", "dec"], [0, 1])),
            ("fixed", ["clk_sample"]),
            ("group", AHB_LITE),
            ("fixed", ["clk_fabric"]),
            ("fixed", lane_interleave(["adc", "dec"], [2, 3])),
            ("fixed", ["dec_valid"]),
        ]},
        "west": {"bit_order": "msb", "segments": [
            ("fixed", ["tune_state"]),
            ("group", ["rst_sample_n", "rst_fabric_n"]),
            ("fixed", ["test_mode", "scan_en", "scan_in", "scan_out"]),
        ]},
        "north": {"bit_order": "msb", "segments": []},
        "east": {"bit_order": "msb", "segments": []},
    },
    "imc_lane": {
        "south": {"bit_order": "msb", "segments": [
            ("fixed", ["bc_valid"] + [f"bc_{part}{lane}" for lane in range(4) for part in "iq"]),
            ("fixed", ["lane_valid", "lane_i", "lane_q", "nb_valid", "nb_i", "nb_q"]),
            ("group", LANE_CONTROL),
        ]},
        # chain ends with bit 0 to the south
        "west": {"bit_order": "lsb", "segments": [("fixed", ["scan_in"])]},
        "east": {"bit_order": "lsb", "segments": [("fixed", ["scan_out"])]},
        "north": {"bit_order": "msb", "segments": []},
    },
}

# sample and output widths of the converter interface and the decimator
WIDTHS = {r"adc_[iq][0-3]": 12, r"dec_[iq][0-3]": 14, r"bc_[iq][0-3]": 12, r"(lane|nb)_[iq]": 14}

EDGES = ["south", "west", "north", "east"]


class PinOrderError(Exception):
    pass


def bus_and_bit(name):
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_def(path):
    """Design name, units, die box and the pins of a DEF."""
    design, units, die = None, None, None
    pin_lines, declared = [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?[0-9]+", word)]
                if len(numbers) != 4:
                    raise PinOrderError(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                declared = int(words[1])
                for line in stream:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    pin_lines.append(line)
                else:
                    raise PinOrderError("PINS section has no END PINS")
                break
    for label, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", declared)):
        if value is None:
            raise PinOrderError(f"{path} has no {label} statement")
    pins = parse_pins(" ".join(pin_lines))
    if len(pins) != declared:
        raise PinOrderError(f"PINS declares {declared} pins, {len(pins)} read")
    return design, units, die, pins


def parse_pins(text):
    """Pins as dicts of name, net, direction, use and ports, each port with its shapes and place."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    pins, pin, port = [], None, None
    position = 0

    def point():
        nonlocal position
        if tokens[position] != "(" or tokens[position + 3] != ")":
            raise PinOrderError(f"pin {pin['name']}: point expected at '{' '.join(tokens[position:position + 4])}'")
        x, y = int(tokens[position + 1]), int(tokens[position + 2])
        position += 4
        return x, y

    def new_port():
        nonlocal port
        port = {"shapes": [], "place": None}
        pin["ports"].append(port)

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "-":
            pin = {"name": tokens[position], "net": None, "direction": None, "use": "SIGNAL",
                   "special": False, "ports": []}
            port = None
            position += 1
        elif token == ";":
            pins.append(pin)
            pin = None
        elif token == "+":
            keyword = tokens[position]
            position += 1
            if keyword == "NET":
                pin["net"] = tokens[position]
                position += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[position]
                position += 1
            elif keyword == "USE":
                pin["use"] = tokens[position]
                position += 1
            elif keyword == "PORT":
                new_port()
            elif keyword == "LAYER":
                if port is None or port["place"] is not None:
                    new_port()
                layer = tokens[position]
                position += 1
                while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                low = point()
                high = point()
                port["shapes"].append((layer, low, high))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    new_port()
                x, y = point()
                port["place"] = (keyword, x, y, tokens[position])
                position += 1
            else:
                raise PinOrderError(f"pin {pin['name']}: keyword {keyword} is not read")
        else:
            raise PinOrderError(f"unexpected token '{token}' in PINS")
    if pin is not None:
        raise PinOrderError(f"pin {pin['name']} has no closing ';'")
    return pins


def absolute_shapes(pin):
    """Every shape of a pin in die coordinates."""
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise PinOrderError(f"port {pin['name']} is not placed")
        status, x, y, orientation = port["place"]
        if orientation != "N":
            raise PinOrderError(f"port {pin['name']}: orientation {orientation} is not read")
        for layer, low, high in port["shapes"]:
            shapes.append((layer, x + low[0], y + low[1], x + high[0], y + high[1]))
    if not shapes:
        raise PinOrderError(f"port {pin['name']} has no shape")
    return shapes


def signal_place(pin, die):
    """Edge, layer and centre of a signal pin, which must touch exactly one edge of the die."""
    shapes = absolute_shapes(pin)
    if len(shapes) != 1:
        raise PinOrderError(f"port {pin['name']} has {len(shapes)} shapes, one expected")
    layer, x_low, y_low, x_high, y_high = shapes[0]
    touches = [edge for edge, hit in (("west", x_low <= die[0]), ("south", y_low <= die[1]),
                                      ("east", x_high >= die[2]), ("north", y_high >= die[3])) if hit]
    if len(touches) != 1:
        where = " and ".join(touches) if touches else "no"
        raise PinOrderError(f"port {pin['name']} touches {where} edge of the die")
    return touches[0], layer, (x_low + x_high) / 2, (y_low + y_high) / 2


def bus_bits(ports, bus, bit_order):
    """Bit names of a port or bus in the order of the edge."""
    if bus not in ports:
        raise PinOrderError(f"the rule names {bus}, which is not a port of the level")
    indices = ports[bus]
    if indices == [None]:
        return [bus]
    if sorted(indices) != list(range(len(indices))):
        raise PinOrderError(f"bus {bus} has bits {sorted(indices)}, not 0 to {len(indices) - 1}")
    for pattern, width in WIDTHS.items():
        if re.fullmatch(pattern, bus) and len(indices) != width:
            raise PinOrderError(f"bus {bus} is {len(indices)} bits wide, the interface gives {width}")
    order = sorted(indices, reverse=(bit_order == "msb"))
    return [f"{bus}[{index}]" for index in order]


def check_edge(edge, placed, rule, ports):
    """Problems in the order of one edge against its rule."""
    problems = []
    position = 0
    for kind, buses in rule["segments"]:
        expected = [bit for bus in buses for bit in bus_bits(ports, bus, rule["bit_order"])]
        found = placed[position:position + len(expected)]
        if kind == "fixed":
            for offset, (want, have) in enumerate(zip(expected, found)):
                if want != have:
                    problems.append(f"{edge} edge, pin {position + offset + 1}: {have} where {want} belongs")
                    break
        else:
            if sorted(found) != sorted(expected):
                stray = sorted(set(found) - set(expected))[:4]
                problems.append(f"{edge} edge, pins {position + 1} to {position + len(expected)}: "
                                f"the group {buses[0]} ... {buses[-1]} is not side by side ({', '.join(stray)} among it)")
            else:
                runs = []
                for bit in found:
                    bus = bus_and_bit(bit)[0]
                    if not runs or runs[-1][0] != bus:
                        runs.append((bus, []))
                    runs[-1][1].append(bit)
                for bus, bits in runs:
                    if bits != bus_bits(ports, bus, rule["bit_order"]):
                        problems.append(f"{edge} edge: bus {bus} is split or out of bit order")
        if len(found) < len(expected):
            problems.append(f"{edge} edge ends after {len(placed)} pins, within {buses[0]} ... {buses[-1]}")
            return problems
        position += len(expected)
    if position != len(placed):
        extra = len(placed) - position
        problems.append(f"{edge} edge: {extra} pin{'s' if extra > 1 else ''} beyond the rule, from {placed[position]}")
    return problems


def check_order(design, signals, ports):
    """Problems of the pin sides and order against the level's rule."""
    rules = RULES[design]
    problems = []

    # check each port's side
    wanted_edge = {}
    for edge, rule in rules.items():
        for _kind, buses in rule["segments"]:
            for bus in buses:
                if bus in wanted_edge:
                    raise PinOrderError(f"the rule puts {bus} on two edges")
                wanted_edge[bus] = edge
    for bus in sorted(ports):
        if bus not in wanted_edge:
            problems.append(f"port {bus} has no place in the rule of {design}")
    misplaced = [(name, place[0]) for name, place in signals.items()
                 if bus_and_bit(name)[0] in wanted_edge and place[0] != wanted_edge[bus_and_bit(name)[0]]]
    for name, edge in misplaced:
        problems.append(f"{name} stands on the {edge} edge, the rule puts it on the "
                        f"{wanted_edge[bus_and_bit(name)[0]]} edge")

    # check the order along each edge
    for edge in EDGES:
        placed = ordered(signals, edge)
        problems += check_edge(edge, [name for name, _place in placed], rules[edge], ports)
    return problems


def ordered(signals, edge):
    """Signal pins of one edge, west to east or south to north."""
    along = 2 if edge in ("south", "north") else 3
    chosen = [(name, place) for name, place in signals.items() if place[0] == edge]
    return sorted(chosen, key=lambda item: (item[1][along], item[0]))


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def spread(values):
    """Distinct centres in um: listed when few, else a range with the count."""
    distinct = sorted(set(round(value, 3) for value in values))
    if len(distinct) <= 5:
        return ", ".join(f"{value:.2f}" for value in distinct)
    return f"{distinct[0]:.2f} to {distinct[-1]:.2f} ({len(distinct)})"


def write_table(path, command, design, run, units, die, signals, supplies):
    microns = 1.0 / units
    width, height = (die[2] - die[0]) * microns, (die[3] - die[1]) * microns
    lines = [f".. Generated by scripts/pin_order.py ({command}); do not edit.", ""]
    title = f"{design} pin order"
    lines += [title, "=" * len(title), ""]
    lines += textwrap.wrap(f"These are the pins of ``{design}`` as placed in run {run}, read from its final DEF. "
                           f"The die is {width:.2f} x {height:.2f} um with its origin at the south-west corner. "
                           "The south and north edges are listed from west to east, the west and east edges "
                           "from south to north. Positions are the centres of the pin shapes in um.", 79) + [""]
    for edge in EDGES:
        placed = ordered(signals, edge)
        if not placed:
            continue
        heading = f"{edge.capitalize()} edge"
        layers = sorted(set(place[1] for _name, place in placed))
        lines += [heading, "-" * len(heading), "",
                  f"{len(placed)} pins on {' and '.join(layers)}.", ""]
        rows = [(index + 1, f"``{name}``", place[4].lower(), place[1],
                 f"{place[2] * microns:.3f}", f"{place[3] * microns:.3f}")
                for index, (name, place) in enumerate(placed)]
        lines += table(("#", "port", "direction", "layer", "x", "y"), rows) + [""]
    lines += ["Supply", "------", ""]
    lines += textwrap.wrap("Supply ports are listed by layer with the size of their largest shape and the "
                           "centres of their shapes (um). Where a port has more than five distinct "
                           "centres on an axis, their range and count are given.", 79) + [""]
    rows = []
    for pin in supplies:
        for layer in sorted(set(shape[0] for shape in pin["shapes"])):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            largest = max(shapes, key=lambda shape: (shape[3] - shape[1]) * (shape[4] - shape[2]))
            size = f"{(largest[3] - largest[1]) * microns:.2f} x {(largest[4] - largest[2]) * microns:.2f}"
            rows.append((f"``{pin['name']}``", pin["net"], pin["use"].lower(), layer, len(shapes), size,
                         spread([(shape[1] + shape[3]) / 2 * microns for shape in shapes]),
                         spread([(shape[2] + shape[4]) / 2 * microns for shape in shapes])))
    lines += table(("port", "net", "use", "layer", "shapes", "largest", "x", "y"), rows) + [""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def relative(path):
    """A path relative to the working folder when it lies under it."""
    full = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return full[len(here):] if full.startswith(here) else path


def main():
    parser = argparse.ArgumentParser(description="Check the pin order of a final DEF and write its table.")
    parser.add_argument("def_file", help="final DEF of warthog_imc or imc_lane")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the table (for example T10)")
    parser.add_argument("--out", help="reStructuredText table to write when the order passes")
    arguments = parser.parse_args()

    try:
        # read the pins
        print(f"pin_order: reading {arguments.def_file}", flush=True)
        design, units, die, pins = read_def(arguments.def_file)
        if design not in RULES:
            raise PinOrderError(f"no pin order rule for design {design}")
        signals, supplies, ports = {}, [], {}
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append({"name": pin["name"], "net": pin["net"], "use": pin["use"],
                                 "shapes": absolute_shapes(pin)})
                continue
            if pin["name"] in signals:
                raise PinOrderError(f"port {pin['name']} appears twice")
            edge, layer, x, y = signal_place(pin, die)
            signals[pin["name"]] = (edge, layer, x, y, pin["direction"] or "..")
            bus, bit = bus_and_bit(pin["name"])
            ports.setdefault(bus, []).append(bit)
        counts = ", ".join(f"{sum(1 for place in signals.values() if place[0] == edge)} {edge}" for edge in EDGES)
        print(f"pin_order: {design}, {len(signals)} signal pins ({counts}), {len(supplies)} supply ports", flush=True)

        # check sides and order
        problems = check_order(design, signals, ports)
    except PinOrderError as error:
        print(f"pin_order: ERROR {error}")
        print("PIN_ORDER FAIL")
        return 1
    except (OSError, ValueError, IndexError, TypeError, KeyError) as error:
        print(f"pin_order: ERROR cannot read {arguments.def_file}: {error}")
        print("PIN_ORDER FAIL")
        return 1

    for problem in problems[:20]:
        print(f"pin_order: ERROR {problem}")
    if len(problems) > 20:
        print(f"pin_order: ERROR ... and {len(problems) - 20} more")
    if problems:
        print(f"pin_order: {len(problems)} problem{'s' if len(problems) > 1 else ''}, no table written")
        print("PIN_ORDER FAIL")
        return 1
    for edge in EDGES:
        placed = ordered(signals, edge)
        if placed:
            print(f"pin_order: {edge} edge, {len(placed)} pins in order, {placed[0][0]} to {placed[-1][0]}")

    # write the table
    if arguments.out:
        command = " ".join(shlex.quote(word) for word in
                           ["python3", "scripts/pin_order.py", "--run", arguments.run,
                            "--out", relative(arguments.out), relative(arguments.def_file)])
        write_table(arguments.out, command, design, arguments.run, units, die, signals, supplies)
        print(f"pin_order: wrote {arguments.out}")
    print("PIN_ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
