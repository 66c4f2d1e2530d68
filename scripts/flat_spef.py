#!/usr/bin/env python3
# Flat SPEF of the top and its partitions

import argparse
import sys


def resolve(token, names):
    """Expand a name-map reference, keeping a :suffix."""
    if not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    if head not in names:
        raise ValueError(f"unknown name reference {token}")
    return names[head] + colon + tail


def read_spef(path):
    """Header lines, ports and nets of one SPEF, with every name expanded."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if words[0] == "*PORTS":
                section = "ports"
                continue
            if words[0] == "*D_NET":
                section = "net"
                net = {"name": resolve(words[1], names), "cap": float(words[2]), "conn": [], "cap_lines": [], "res": []}
                nets.append(net)
                continue
            if words[0] == "*R_NET":
                raise ValueError(f"{path}: reduced nets are not read")
            if section == "header":
                header.append(words)
            elif section == "map":
                names[words[0]] = words[1]
            elif section == "ports":
                ports.append([resolve(words[0], names)] + words[1:])
            elif section == "net":
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    part = words[0]
                elif words[0] == "*END":
                    net = None
                elif part == "*CONN":
                    net["conn"].append([words[0], resolve(words[1], names)] + words[2:])
                elif part == "*CAP":
                    net["cap_lines"].append([resolve(word, names) for word in words[1:-1]] + [words[-1]])
                elif part == "*RES":
                    net["res"].append([resolve(words[1], names), resolve(words[2], names), words[3]])
    return header, ports, nets


def header_value(header, key):
    for words in header:
        if words[0] == key:
            return " ".join(words[1:])
    return None


def unit(text):
    """A SPEF unit such as '1 KOHM' or '1 PF' in ohms or farads."""
    scales = {"KOHM": 1e3, "OHM": 1.0, "PF": 1e-12, "FF": 1e-15}
    number, name = text.split()
    if name not in scales:
        raise ValueError(f"unit {text} is not read")
    return float(number) * scales[name]


def main():
    parser = argparse.ArgumentParser(description="Stitch the partitions' SPEF into the top's, copy by copy")
    parser.add_argument("top_spef")
    parser.add_argument("lane_spef")
    parser.add_argument("output")
    parser.add_argument("lanes", nargs="+", help="instance names of the partition's copies")
    arguments = parser.parse_args()

    print(f"flat_spef: reading {arguments.top_spef}", flush=True)
    top_header, top_ports, top_nets = read_spef(arguments.top_spef)
    print(f"flat_spef: reading {arguments.lane_spef}", flush=True)
    lane_header, lane_ports, lane_nets = read_spef(arguments.lane_spef)

    # Both files must name hierarchy the same way. The top's values are scaled to the partition's units.
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if header_value(top_header, key) != header_value(lane_header, key):
            sys.exit(f"flat_spef: {key} differs: {header_value(top_header, key)} against {header_value(lane_header, key)}")
    if header_value(top_header, "*DIVIDER") != "/" or header_value(top_header, "*DELIMITER") != ":":
        sys.exit("flat_spef: the divider must be / and the delimiter :")

    cap_scale = unit(header_value(top_header, "*C_UNIT")) / unit(header_value(lane_header, "*C_UNIT"))
    res_scale = unit(header_value(top_header, "*R_UNIT")) / unit(header_value(lane_header, "*R_UNIT"))
    for net in top_nets:
        net["cap"] *= cap_scale
        for words in net["cap_lines"]:
            words[-1] = f"{float(words[-1]) * cap_scale:.6g}"
        for words in net["res"]:
            words[-1] = f"{float(words[-1]) * res_scale:.6g}"
    units = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
    if any(header_value(lane_header, key) is None for key in units):
        sys.exit(f"flat_spef: {arguments.lane_spef} lacks one of {' '.join(units)}")
    top_header = [words for words in top_header if words[0] not in units] + \
        [[key] + header_value(lane_header, key).split() for key in units]

    # Find the top net on each partition pin
    top_by_name = {net["name"]: net for net in top_nets}
    net_on_pin = {}
    for net in top_nets:
        for entry in net["conn"]:
            instance, _, pin = entry[1].partition(":")
            if entry[0] == "*I" and instance in arguments.lanes:
                net_on_pin[(instance, pin)] = net["name"]
    lane_port_set = {port[0] for port in lane_ports}

    # A partition's port net joins the top's net on that pin, its nodes numbered apart; every other net keeps its
    # name under the copy's path
    merged = 0
    kept = []
    for index, lane in enumerate(arguments.lanes):
        target = {}
        for number, net in enumerate(lane_nets):
            name = net["name"]
            # A port's net may carry another name, such as a buffer's output net: find it by its *P entry
            ports = [entry[1] for entry in net["conn"] if entry[0] == "*P" and (lane, entry[1]) in net_on_pin]
            if ports:
                target[name] = (net_on_pin[(lane, ports[0])], 1000000 * (index + 1) + 1000 * number)
            else:
                target[name] = (f"{lane}/{name}", None)

        def node(token):
            head, colon, tail = token.partition(":")
            if not colon:
                if head not in lane_port_set:
                    raise ValueError(f"{token} is neither a port nor a node of the partition")
                return f"{lane}:{head}"
            if tail.isdigit() and head in target:
                new_name, offset = target[head]
                return f"{new_name}:{int(tail) + offset if offset is not None else tail}"
            return f"{lane}/{token}"

        for net in lane_nets:
            new_name, offset = target[net["name"]]
            conn = [[entry[0] if entry[0] != "*P" else "*I", node(entry[1])] + entry[2:] for entry in net["conn"]
                    if not (entry[0] == "*P" and offset is not None)]
            cap_lines = [[node(word) for word in words[:-1]] + [words[-1]] for words in net["cap_lines"]]
            res = [[node(words[0]), node(words[1]), words[2]] for words in net["res"]]
            if offset is None:
                kept.append({"name": new_name, "cap": net["cap"], "conn": conn, "cap_lines": cap_lines, "res": res})
            else:
                top_net = top_by_name[new_name]
                top_net["cap"] += net["cap"]
                top_net["conn"] += conn
                top_net["cap_lines"] += cap_lines
                top_net["res"] += res
                merged += 1
        print(f"flat_spef: {lane}: {len(lane_nets)} nets", flush=True)

    # Write the flat file without a name map
    with open(arguments.output, "w") as stream:
        for words in top_header:
            if words[0] == "*DESIGN":
                stream.write('*DESIGN "warthog_imc"\n')
            else:
                stream.write(" ".join(words) + "\n")
        stream.write("\n*PORTS\n")
        for port in top_ports:
            stream.write(" ".join(port) + "\n")
        for net in top_nets + kept:
            stream.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                stream.write(" ".join(entry) + "\n")
            stream.write("*CAP\n")
            for number, words in enumerate(net["cap_lines"], 1):
                stream.write(f"{number} {' '.join(words)}\n")
            stream.write("*RES\n")
            for number, words in enumerate(net["res"], 1):
                stream.write(f"{number} {' '.join(words)}\n")
            stream.write("*END\n")
    print(f"flat_spef: {merged} port nets joined to the top's nets, {len(kept)} partition nets under their copies, "
          f"{len(top_nets)} top nets; wrote {arguments.output}")


if __name__ == "__main__":
    main()
