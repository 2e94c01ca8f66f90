#!/usr/bin/env python3
"""Merge SPEF files: the nets of each later file replace or join those of the first."""

import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")
SCALE = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.path = path
        self.head, self.ports, self.names, self.nets, self.order = [], [], {}, {}, []
        section = "head"
        current = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("*D_NET"):
                    section = "nets"
                elif stripped == "*NAME_MAP":
                    section = "names"
                    continue
                elif stripped == "*PORTS":
                    section = "ports"
                elif stripped.startswith("*") and section in ("names", "ports") and not INDEX.match(stripped):
                    section = "head"
                if section == "head":
                    self.head.append(line)
                elif section == "names":
                    if stripped:
                        index, name = stripped.split(None, 1)
                        self.names[index[1:]] = name
                elif section == "ports":
                    self.ports.append(line)
                elif stripped.startswith("*D_NET"):
                    key = stripped.split()[1]
                    current = [line]
                elif current is not None:
                    current.append(line)
                    if stripped == "*END":
                        net = self.names.get(key[1:], key) if key.startswith("*") else key
                        if net in self.nets:
                            sys.exit(f"FAIL {path}: net {net} twice")
                        self.nets[net] = current
                        self.order.append(net)
                        current = None
                elif stripped:
                    sys.exit(f"FAIL {path}: line outside a net: {stripped}")
        if current is not None:
            sys.exit(f"FAIL {path}: the last net has no *END")
        if not self.nets:
            sys.exit(f"FAIL {path}: no nets")
        self.units = {}
        for line in self.head:
            fields = line.split()
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in SCALE:
                    sys.exit(f"FAIL {path}: unit line not understood: {line.strip()}")
                self.units[fields[0]] = float(fields[1]) * SCALE[fields[2].upper()]
        if set(self.units) != {"*C_UNIT", "*R_UNIT"}:
            sys.exit(f"FAIL {path}: no capacitance or resistance unit")


def rescale(lines, capacitance, resistance):
    """Values of a net in another file's units."""
    out = []
    section = None
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * capacitance:.6g}"
            line = " ".join(fields) + "\n"
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif fields and section in ("*CAP", "*RES"):
            factor = capacitance if section == "*CAP" else resistance
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Spef(args.base)
    names = dict(base.names)
    by_name = {name: index for index, name in names.items()}
    next_index = max((int(index) for index in names), default=0) + 1
    nets = dict(base.nets)
    order = list(base.order)
    replaced = added = 0
    for path in args.patches:
        patch = Spef(path)
        remap = {}
        for index, name in patch.names.items():
            if name not in by_name:
                by_name[name] = str(next_index)
                names[str(next_index)] = name
                next_index += 1
            remap[index] = by_name[name]
        capacitance = patch.units["*C_UNIT"] / base.units["*C_UNIT"]
        resistance = patch.units["*R_UNIT"] / base.units["*R_UNIT"]
        for net in patch.order:
            body = [INDEX.sub(lambda match: "*" + remap.get(match.group(1), match.group(1)), line)
                    for line in patch.nets[net]]
            if net in nets:
                replaced += 1
            else:
                order.append(net)
                added += 1
            nets[net] = rescale(body, capacitance, resistance)

    with open(args.out, "w") as handle:
        handle.writelines(base.head)
        if names:
            handle.write("*NAME_MAP\n\n")
            for index in sorted(names, key=int):
                handle.write(f"*{index} {names[index]}\n")
            handle.write("\n")
        handle.writelines(base.ports)
        handle.write("\n")
        for net in order:
            handle.writelines(nets[net])
            handle.write("\n")
    print(f"{args.out}: {len(order)} nets, {replaced} replaced and {added} added from {len(args.patches)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
