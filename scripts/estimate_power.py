#!/usr/bin/env python3
"""Instance power of a placed top from a signed-off one"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"estimate_power: FAIL: {message}")
    sys.exit(1)


def read_reference(path):
    table = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} is not a power table of instance, cell, ..., total_w")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            try:
                table[row[0]] = (row[1], [float(value) for value in row[2:]])
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
    if not table:
        fail(f"{path} holds no instance")
    return header, table


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def name_class(name):
    return re.sub(r"\d+", "#", name)


def main():
    parser = argparse.ArgumentParser(description="Estimate each instance's power of a placed top from a signed-off top's power table")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed top's DEF")
    parser.add_argument("--reference", required=True, help="the sign-off command's power table of a signed-off top")
    parser.add_argument("--out", required=True, help="power table to write, in the reference's columns")
    args = parser.parse_args()

    header, reference = read_reference(args.reference)
    components = read_components(args.def_file)

    # Means by cell and by name pattern and cell, for instances that the reference lacks
    sums = defaultdict(lambda: [0, None])
    for name, (cell, figures) in reference.items():
        for key in ((cell,), (cell, name_class(name))):
            entry = sums[key]
            entry[0] += 1
            entry[1] = figures if entry[1] is None else [a + b for a, b in zip(entry[1], figures)]
    means = {key: [value / count for value in total] for key, (count, total) in sums.items()}

    # Take each instance's figures: its own where name and cell agree, else the mean of its kind
    counts = defaultdict(int)
    watts = defaultdict(float)
    rows = []
    for name, master in components:
        if master == "imc_lane":
            continue
        if name in reference and reference[name][0] == master:
            figures, source = reference[name][1], "same instance"
        elif (master, name_class(name)) in means:
            figures, source = means[(master, name_class(name))], "mean of its name pattern"
        elif (master,) in means:
            figures, source = means[(master,)], "mean of its cell"
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            figures, source = [0.0] * (len(header) - 2), "filler"
        else:
            fail(f"{name}: the reference has no {master}")
        counts[source] += 1
        watts[source] += figures[-1]
        rows.append([name, master] + [f"{value:.6e}" for value in figures])

    with open(args.out, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    total = sum(watts.values())
    reference_total = sum(figures[-1] for cell, figures in reference.values())
    for source in ("same instance", "mean of its name pattern", "mean of its cell", "filler"):
        print(f"estimate_power: {counts[source]} instances, {1e3 * watts[source]:.2f} mW, from the {source}")
    print(f"estimate_power: {1e3 * total:.2f} mW in all against {1e3 * reference_total:.2f} mW in the reference; table in {args.out}")


if __name__ == "__main__":
    main()
