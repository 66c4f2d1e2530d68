# Scan chain trace of a flattened netlist

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl(?!ygate)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PARTITION = re.compile(r"^(u_lane\d+)\.")

parser = argparse.ArgumentParser()
parser.add_argument("netlist_json")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--lengths", required=True, help="file for the chain lengths")
parser.add_argument("--order", required=True, help="file for every chain's flops in shift order")
args = parser.parse_args()

module = json.load(open(args.netlist_json))["modules"][args.top]
cells = module["cells"]
ports = module["ports"]
problems = []
for port in ("scan_in", "scan_out"):
    if port not in ports or len(ports[port]["bits"]) != args.chains:
        sys.exit(f"trace: ERROR {args.top} has no {args.chains}-bit port {port}")

# index drivers and loads of every bit
drivers = {}
loads = defaultdict(list)
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, str):
                continue
            if directions.get(pin) == "output":
                drivers[bit] = (name, pin)
            else:
                loads[bit].append((name, pin))
port_of_bit = {}
for port, info in ports.items():
    for index, bit in enumerate(info["bits"]):
        if isinstance(bit, str):
            continue
        label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
        port_of_bit[bit] = (info["direction"], label)


def pin_bit(name, pin):
    bits = cells[name]["connections"].get(pin, [])
    if len(bits) != 1 or isinstance(bits[0], str):
        return None
    return bits[0]


# follow a clock pin back through buffers, inverters and clock gates to its port, counting inversions
clock_cache = {}


def clock_root(bit):
    path = []
    root = None
    while root is None:
        if bit is None:
            root, inverted = "unconnected", False
        elif bit in clock_cache:
            root, inverted = clock_cache[bit]
        elif bit in port_of_bit:
            root, inverted = port_of_bit[bit][1], False
        elif bit not in drivers or len(path) > 200:
            root, inverted = "undriven", False
        else:
            name, _ = drivers[bit]
            kind = cells[name]["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                path.append((bit, bool(INVERTER.match(kind))))
                bit = pin_bit(name, "A")
            elif CLOCK_GATE.match(kind):
                path.append((bit, False))
                bit = pin_bit(name, "CLK")
            else:
                root, inverted = f"{kind} {name}", False
    for visited, inverts in reversed(path):
        inverted ^= inverts
        clock_cache[visited] = (root, inverted)
    return root + (" inverted" if inverted else "")


def invert(clock):
    return clock[:-len(" inverted")] if clock.endswith(" inverted") else clock + " inverted"


# find the scan endpoints that a bit reaches through buffers and inverters, with the hops to each
def next_stops(bit):
    stops = []
    frontier = [(bit, False, 0)]
    seen = set()
    while frontier:
        current, inverted, hops = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_of_bit and port_of_bit[current][1].startswith("scan_out"):
            stops.append(("port", port_of_bit[current][1], inverted, hops))
        for name, pin in loads.get(current, []):
            kind = cells[name]["type"]
            if SCAN_FLOP.match(kind) and pin == "SCD":
                stops.append(("flop", name, inverted, hops))
            elif LATCH.match(kind) and pin == "D":
                stops.append(("latch", name, inverted, hops))
            elif BUFFER.match(kind) and pin == "A":
                out = pin_bit(name, "X")
                if out is not None:
                    frontier.append((out, inverted, hops + 1))
            elif INVERTER.match(kind) and pin == "A":
                out = pin_bit(name, "Y")
                if out is not None:
                    frontier.append((out, not inverted, hops + 1))
    return stops


# count the sequential cells
kinds = Counter()
for name, cell in cells.items():
    kind = cell["type"]
    if SCAN_FLOP.match(kind):
        kinds["scan"] += 1
    elif PLAIN_FLOP.match(kind):
        kinds["plain"] += 1
    elif LATCH.match(kind):
        kinds["latch"] += 1
print(f"trace: {kinds['scan']} scan flops, {kinds['plain']} flops without scan, {kinds['latch']} latches")

# walk every chain from scan_in[k] to scan_out[k]
on_chain = set()
lengths = []
shares = []
orders = []
for chain in range(args.chains):
    start = ports["scan_in"]["bits"][chain]
    expected_end = f"scan_out[{chain}]"
    bit = start
    flops = []
    latches = []
    buffers = 0
    inversions = 0
    by_partition = Counter()
    clocks = []
    last_clock = None
    latch_since_flop = None
    ended = False
    while True:
        stops = next_stops(bit)
        if len(stops) != 1:
            where = flops[-1] if flops else "scan_in"
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            problems.append(f"chain {chain}: after {where} the path reaches {found}")
            break
        kind, name, inverted, hops = stops[0]
        buffers += hops
        if inverted:
            inversions += 1
        if kind == "port":
            if name != expected_end:
                problems.append(f"chain {chain}: ends at {name}")
            ended = True
            break
        if name in on_chain:
            problems.append(f"chain {chain}: {name} is already on a chain")
            break
        on_chain.add(name)
        if kind == "latch":
            latches.append(name)
            if "GATE_N" in cells[name]["connections"]:
                latch_since_flop = clock_root(pin_bit(name, "GATE_N"))
            else:
                latch_since_flop = invert(clock_root(pin_bit(name, "GATE")))
            # The latch must be open while the launching clock is low, so that it holds through the capturing edge.
            if last_clock is not None and latch_since_flop != last_clock:
                problems.append(f"chain {chain}: lockup latch {name} is enabled by {latch_since_flop} low, the flop before it runs on {last_clock}")
            bit = pin_bit(name, "Q")
        else:
            clock = clock_root(pin_bit(name, "CLK"))
            if last_clock is not None and clock != last_clock and latch_since_flop is None:
                problems.append(f"chain {chain}: {flops[-1]} on {last_clock} feeds {name} on {clock} without a lockup latch")
            if clock != last_clock:
                clocks.append(clock)
            last_clock = clock
            latch_since_flop = None
            flops.append(name)
            match = PARTITION.match(name)
            by_partition[match.group(1) if match else "own"] += 1
            bit = pin_bit(name, "Q")
        if bit is None:
            problems.append(f"chain {chain}: {name} has no Q net")
            break
    if inversions:
        problems.append(f"chain {chain}: inverts the data at {inversions} links")
    if ended and flops and "first_stage" in flops[-1]:
        problems.append(f"chain {chain}: ends on the synchronizer stage {flops[-1]}")
    lengths.append(len(flops) if ended else -1)
    orders.append(flops)
    shares.append(by_partition)
    parts = ", ".join(f"{key} {value}" for key, value in sorted(by_partition.items()))
    print(f"trace: chain {chain} {'ends at ' + expected_end if ended else 'is broken'}: {len(flops)} flops ({parts}), "
          f"{len(latches)} lockup latches, {buffers} buffers, clocks {' then '.join(clocks) or 'none'}")
    if flops:
        print(f"trace:   first {flops[0]}, last {flops[-1]}")

# every flop on a chain
off_chain = []
for name, cell in cells.items():
    if (SCAN_FLOP.match(cell["type"]) or PLAIN_FLOP.match(cell["type"])) and name not in on_chain:
        off_chain.append(name)
if off_chain:
    where = Counter(PARTITION.match(name).group(1) if PARTITION.match(name) else "own" for name in off_chain)
    problems.append(f"{len(off_chain)} flops on no chain ({', '.join(f'{k} {v}' for k, v in sorted(where.items()))}), "
                    f"for example {', '.join(sorted(off_chain)[:3])}")
print(f"trace: {len(on_chain)} cells on chains, {len(off_chain)} flops on no chain")

# balance against the best that the partitions' fixed chains allow
if all(length >= 0 for length in lengths):
    fixed = [sum(value for key, value in share.items() if key != "own") for share in shares]
    own = sum(share["own"] for share in shares)
    filled = sorted(fixed)
    for _ in range(own):
        filled[0] += 1
        filled.sort()
    best = filled[-1] - filled[0]
    spread = max(lengths) - min(lengths)
    print(f"trace: chain lengths {' '.join(map(str, lengths))}, spread {spread}, best possible {best}")
    if spread > best:
        problems.append(f"chains unbalanced: spread {spread} where {best} is possible")

with open(args.lengths, "w") as out:
    out.write(f"scan_flops {kinds['scan']}\n")
    for chain, length in enumerate(lengths):
        out.write(f"chain {chain} {length}\n")
    if all(length >= 0 for length in lengths):
        out.write(f"best_spread {best}\n")
with open(args.order, "w") as out:
    for chain, flops in enumerate(orders):
        for position, name in enumerate(flops):
            out.write(f"{chain} {position} {name}\n")

for problem in problems:
    print(f"trace: ERROR {problem}")
sys.exit(1 if problems else 0)
