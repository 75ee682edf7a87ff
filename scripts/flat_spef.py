#!/usr/bin/env python3
"""Parasitics of a level whose hardened blocks are timed flat, with each net that crosses a
block's edge joined into one network.

A timer that reads the level's extraction and each block's extraction under its instance
path annotates a boundary net twice: once as the level's net, ending at the block's pin,
and once as the block's net, ending at its port. It looks a driver's load up on the
highest net, the level's, whose network does not hold the pins inside the block, so the
wire and pins on the far side are lost: a score output of the tile drove 0.6 fF where its
net holds 8.6 fF of the level's wire.

This writes the level's extraction again with each such net extended by the block's own
network: the block's pin becomes an inner node of the joined net, the block's port node
the same node, the block's inner nodes and pins come under the instance path, and the
block's coupling to its other nets is counted to ground, as the timer counts it. The
block's other nets are left to the block's own extraction, read under its instance path.

usage: flat_spef.py --top TOP.spef --block MASTER=BLOCK.spef [...] --out FLAT.spef
"""

import argparse
import re
import sys


def read_name_map(lines, start):
    """(map, index after the map) from the *NAME_MAP section at or after start."""
    names = {}
    i = start
    while i < len(lines) and lines[i].strip() != "*NAME_MAP":
        i += 1
    if i == len(lines):
        return names, start
    i += 1
    while i < len(lines):
        line = lines[i].strip()
        if line.startswith("*") and not line.startswith("*NAME_MAP") and re.match(r"^\*\d+ ", line):
            key, name = line.split(" ", 1)
            names[key] = name
            i += 1
        elif not line:
            i += 1
        else:
            break
    return names, i


def split_blocks(lines, start):
    """Sections from start on: ('text', [lines]) and ('net', [lines]) for each *D_NET."""
    sections = []
    text = []
    i = start
    n = len(lines)
    while i < n:
        if lines[i].startswith("*D_NET"):
            if text:
                sections.append(("text", text))
                text = []
            block = []
            while i < n:
                block.append(lines[i])
                if lines[i].startswith("*END"):
                    i += 1
                    break
                i += 1
            else:
                sys.exit("flat_spef: a *D_NET has no *END")
            sections.append(("net", block))
        else:
            text.append(lines[i])
            i += 1
    if text:
        sections.append(("text", text))
    return sections


def parse_net(block):
    """{'head', 'name', 'total', 'conn', 'cap', 'res'} of one *D_NET block."""
    head = block[0].split()
    net = {"name": head[1], "total": float(head[2]), "conn": [], "cap": [], "res": []}
    part = None
    for line in block[1:]:
        s = line.strip()
        if not s:
            continue
        if s in ("*CONN", "*CAP", "*RES"):
            part = s[1:].lower()
            continue
        if s.startswith("*END"):
            break
        if part is None:
            sys.exit(f"flat_spef: line outside a section in net {head[1]}: {s}")
        net[part].append(s)
    return net


def node_parts(node):
    """(prefix, suffix) of a node name at its last delimiter, or (node, None)."""
    # An escaped delimiter stays part of the name.
    at = -1
    for m in re.finditer(r"(?<!\\):", node):
        at = m.start()
    if at < 0:
        return node, None
    return node[:at], node[at + 1:]


class Block:
    """One block's extraction: its name map and its nets by port."""

    def __init__(self, path):
        with open(path) as f:
            lines = f.read().split("\n")
        self.names, after = read_name_map(lines, 0)
        self.by_port = {}
        for kind, block in split_blocks(lines, after):
            if kind != "net":
                continue
            if not any(line.startswith("*P ") for line in block):
                continue
            net = parse_net(block)
            ports = [c.split()[1] for c in net["conn"] if c.startswith("*P ")]
            if len(ports) != 1:
                sys.exit(f"flat_spef: {path}: net {net['name']} joins {len(ports)} ports")
            self.by_port[self.name(ports[0])] = net

    def name(self, token):
        return self.names.get(token, token)


def block_pins(net, blocks):
    """[(pin, master)] of the block pins on one level net, in connection order."""
    found = []
    for c in net["conn"]:
        fields = c.split()
        if fields[0] == "*I" and "*D" in fields:
            master = fields[fields.index("*D") + 1]
            if master in blocks:
                found.append((fields[1], master))
    return found


def junction_name(net_name, k):
    return f"{net_name}:{100000 * (k + 1)}"


def rename_couplings(lines, junctions):
    """Cap lines with a coupling to a block pin, which is now a junction node."""
    out = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[2] in junctions:
            fields[2] = junctions[fields[2]]
            line = " ".join(fields)
        out.append(line)
    return out


def extend(net, top_names, blocks, junctions):
    """Rewrite one level net, joining the block networks behind its block pins."""
    tile_pins = block_pins(net, blocks)
    if not tile_pins:
        return None

    name = net["name"]
    conn = [c for c in net["conn"] if c.split()[1] not in {p for p, _ in tile_pins}]
    cap = rename_couplings(net["cap"], junctions)
    res = list(net["res"])
    total = net["total"]
    joined = 0

    for k, (pin, master) in enumerate(tile_pins):
        inst_token, port = node_parts(pin)
        inst = top_names.get(inst_token, inst_token)
        block = blocks[master]
        inner = block.by_port.get(port)
        junction = junction_name(name, k)
        # the level's side: the block pin becomes the junction node
        cap = [" ".join(junction if f == pin else f for f in line.split()) for line in cap]
        res = [" ".join(junction if f == pin else f for f in line.split()) for line in res]
        if inner is None:
            # The port has no wire inside the block; the pin's load is its Liberty figure.
            continue
        joined += 1
        base = 100000 * (k + 1)

        def rename(node, inner=inner, block=block, inst=inst, base=base, junction=junction):
            prefix, suffix = node_parts(node)
            if suffix is None:
                # the block's port node
                if block.name(prefix) != port:
                    return None
                return junction
            if prefix == inner["name"]:
                return f"{name}:{base + int(suffix)}"
            return f"{inst}/{block.name(prefix)}:{suffix}"

        for c in inner["conn"]:
            fields = c.split()
            if fields[0] == "*P":
                continue
            if fields[0] != "*I":
                sys.exit(f"flat_spef: unexpected connection in {inner['name']}: {c}")
            fields[1] = rename(fields[1])
            conn.append(" ".join(fields))
        for line in inner["cap"]:
            fields = line.split()
            node = rename(fields[1])
            if node is None:
                sys.exit(f"flat_spef: cap on a foreign node in {inner['name']}: {line}")
            # coupling to another net of the block counts to ground
            cap.append(f"{len(cap) + 1} {node} {fields[-1]}")
        for line in inner["res"]:
            fields = line.split()
            a, b = rename(fields[1]), rename(fields[2])
            if a is None or b is None:
                sys.exit(f"flat_spef: resistor to a foreign node in {inner['name']}: {line}")
            res.append(f"{len(res) + 1} {a} {b} {fields[3]}")
        total += inner["total"]

    # number the entries again
    cap = [f"{i + 1} " + " ".join(line.split()[1:]) for i, line in enumerate(cap)]
    res = [f"{i + 1} " + " ".join(line.split()[1:]) for i, line in enumerate(res)]
    out = [f"*D_NET {name} {total:.6g}", "*CONN"] + conn + ["*CAP"] + cap + ["*RES"] + res + ["*END", ""]
    return out, joined


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=SPEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", help="write the level as this instance of a wrapper whose nets at the "
                        "level's ports carry the ports' names")
    args = parser.parse_args()

    blocks = {}
    for spec in args.block:
        master, path = spec.split("=", 1)
        blocks[master] = Block(path)
    with open(args.top) as f:
        lines = f.read().split("\n")
    top_names, after = read_name_map(lines, 0)

    sections = split_blocks(lines, after)
    # every block pin of the level and the junction node that takes its place
    junctions = {}
    for kind, block in sections:
        if kind == "net":
            net = parse_net(block)
            for k, (pin, _) in enumerate(block_pins(net, blocks)):
                junctions[pin] = junction_name(net["name"], k)

    # as an instance of a wrapper, every name but the port nets' comes under the instance,
    # so that the wire of a port net lands on the wrapper's net, which the timer looks up
    head = lines[:after]
    if args.instance:
        port_nets = set()
        for kind, block in sections:
            if kind == "net" and any(line.startswith("*P ") for line in block):
                port_nets.add(block[0].split()[1])
        head = []
        for line in lines[:after]:
            fields = line.split(" ", 1)
            if len(fields) == 2 and fields[0] in top_names and fields[0] not in port_nets:
                line = f"{fields[0]} {args.instance}/{fields[1]}"
                top_names[fields[0]] = f"{args.instance}/{top_names[fields[0]]}"
            head.append(line)
        unmapped = [b[0].split()[1] for k, b in sections if k == "net" and not b[0].split()[1].startswith("*")]
        if unmapped:
            sys.exit(f"flat_spef: {len(unmapped)} nets are named outside the name map, such as {unmapped[0]}")

    nets = joined = 0
    with open(args.out, "w") as out:
        out.write("\n".join(head) + "\n")
        for kind, block in sections:
            if kind == "net":
                net = parse_net(block)
                done = extend(net, top_names, blocks, junctions)
                if done:
                    text, count = done
                    out.write("\n".join(text) + "\n")
                    nets += 1
                    joined += count
                    continue
                if any(len(line.split()) == 4 and line.split()[2] in junctions for line in net["cap"]):
                    text = [block[0], "*CONN"] + net["conn"] + ["*CAP"] + rename_couplings(net["cap"], junctions) \
                        + ["*RES"] + net["res"] + ["*END", ""]
                    out.write("\n".join(text) + "\n")
                    continue
            out.write("\n".join(block) + "\n")
    print(f"flat_spef: {nets} nets cross a block's edge, {joined} joined with the block's own wire")
    if not nets:
        sys.exit("flat_spef: no net of the level reaches a block; nothing was joined")


if __name__ == "__main__":
    main()
