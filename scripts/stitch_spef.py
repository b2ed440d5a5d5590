#!/usr/bin/env python3
"""Parasitics of the nets that cross the slice boundary, stitched for flat timing.

The flat-timing check reads the slice's SPEF under each slice instance and
the top's SPEF. A net that crosses a slice's edge is in both files, each with
its own half, and the second read replaces the first: in flat timing of the
drive-stage top such nets had no wire at all (the slice's clock pin net, 11 fF
in the slice's SPEF, read 1.2 fF of pin load), and OpenSTA listed 404
unannotated and 6,082 partly annotated drivers.

This script writes one SPEF of those nets alone, each the top's half and the
slice's half joined at the slice pin, which becomes an inner node. Read after
the other two, it replaces their halves. Coupling capacitors of the joined
nets are grounded at their own node, as OpenSTA's delay calculation takes
them. Names are written in full, without a name map.

usage: stitch_spef.py TOP.spef SLICE.spef INSTANCE [INSTANCE ...] -o OUT.spef

It fails on a slice pin of the top's SPEF that has no net in the slice's
SPEF, on a slice net without the port, on differing units or dividers, and
on any line it cannot read.
"""
import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, name map, ports and nets {name: (total, conn, cap, res)}."""
    header = {}
    header_lines = []
    names = {}
    ports = set()
    nets = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            where = f"{path}:{number}"
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"{where}: unread *D_NET line: {line}")
                net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                section = "net"
                continue
            if section == "header":
                if line == "*NAME_MAP":
                    section = "names"
                    continue
                if line in ("*PORTS",):
                    section = "ports"
                    continue
                key = line.split()[0]
                if key in HEADER_KEYS:
                    header[key] = line.split(None, 1)[1]
                header_lines.append(line)
                continue
            if section == "names":
                if line == "*PORTS":
                    section = "ports"
                    continue
                match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
                if not match:
                    raise SpefError(f"{where}: unread name map line: {line}")
                names[match.group(1)] = match.group(2)
                continue
            if section == "ports":
                if re.fullmatch(r"\S+\s+[IOB]", line):
                    ports.add(expand(line.split()[0], names))
                    continue
                raise SpefError(f"{where}: unread port line: {line}")
            if section in ("net", "conn", "cap", "res"):
                if line == "*CONN":
                    section = "conn"
                elif line == "*CAP":
                    section = "cap"
                elif line == "*RES":
                    section = "res"
                elif line == "*END":
                    nets[net["name"]] = net
                    net = None
                    section = "between"
                elif section == "conn" and (line.startswith("*P ") or line.startswith("*I ")):
                    net["conn"].append(line)
                elif section == "cap" and re.fullmatch(r"\d+\s+\S+(\s+\S+)?\s+\S+", line):
                    net["cap"].append(line)
                elif section == "res" and re.fullmatch(r"\d+\s+\S+\s+\S+\s+\S+", line):
                    net["res"].append(line)
                else:
                    raise SpefError(f"{where}: unread line in net {net['name']}: {line}")
                continue
            if section == "between":
                continue
            raise SpefError(f"{where}: unread line: {line}")
    if net is not None:
        raise SpefError(f"{path}: net {net['name']} has no *END")
    return header, header_lines, names, ports, nets


def expand(name, names):
    """A name with its name-map index replaced, in the node forms *N, *N:X."""
    if not name.startswith("*"):
        return name
    base, sep, rest = name.partition(":")
    if base not in names:
        raise SpefError(f"name {base} is not in the name map")
    return names[base] + sep + rest


class Joined:
    """One joined net: its inner nodes are renamed net:index."""

    def __init__(self, name):
        self.name = name
        self.conn = []
        self.caps = {}
        self.res = []
        self.nodes = {}

    def node(self, key, pin_name=None):
        if pin_name is not None:
            return pin_name
        if key not in self.nodes:
            self.nodes[key] = f"{self.name}:{len(self.nodes) + 1}"
        return self.nodes[key]

    def add_cap(self, node, value):
        self.caps[node] = self.caps.get(node, 0.0) + value


def join_half(joined, net, names, prefix, pins, joints):
    """Adds one half of a joined net. pins: this half's real pin nodes, kept
    under the prefix ('' for the top, 'u_sliceN/' for a slice). joints: {node
    of this half: joint node}, the slice pins as the top names them or the
    slice's port; every other node becomes an inner node of the joined net."""
    net_full = expand(net["name"], names)

    def local(full):
        # A slice's flat names hold the divider ('u_requester/_5416_'); under
        # the instance's prefix it is escaped, or the reader takes it for a
        # level of hierarchy
        return prefix + (full.replace("/", "\\/") if prefix else full)

    def rename(raw):
        full = expand(raw, names)
        if full in joints:
            return joints[full]
        if full in pins:
            return local(full)
        return joined.node((prefix, full))

    def own(raw):
        full = expand(raw, names)
        return full in joints or full in pins or full.split(":")[0] == net_full

    for line in net["conn"]:
        fields = line.split()
        pin = expand(fields[1], names)
        if pin in joints:
            continue
        fields[1] = local(pin)
        joined.conn.append(" ".join(fields))
    for line in net["cap"]:
        fields = line.split()
        if len(fields) == 3:
            joined.add_cap(rename(fields[1]), float(fields[2]))
            continue
        # A coupling capacitor, grounded at this net's node
        first, second, value = fields[1], fields[2], float(fields[3])
        if own(first):
            joined.add_cap(rename(first), value)
        elif own(second):
            joined.add_cap(rename(second), value)
        else:
            raise SpefError(f"net {net_full}: coupling capacitor {line} touches none of its nodes")
    for line in net["res"]:
        fields = line.split()
        for raw in fields[1:3]:
            if not own(raw):
                raise SpefError(f"net {net_full}: resistor {line} leaves the net")
        joined.res.append((rename(fields[1]), rename(fields[2]), fields[3]))


def pin_nodes(net, names):
    found = set()
    for line in net["conn"]:
        found.add(expand(line.split()[1], names))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("slice")
    parser.add_argument("instances", nargs="+")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    top_header, top_lines, top_names, _, top_nets = read_spef(args.top)
    slice_header, _, slice_names, slice_ports, slice_nets = read_spef(args.slice)
    for key in HEADER_KEYS:
        if top_header.get(key) != slice_header.get(key):
            raise SpefError(f"{key} differs: {top_header.get(key)!r} in the top, {slice_header.get(key)!r} in the slice")
    divider = top_header["*DIVIDER"]
    delimiter = top_header["*DELIMITER"]

    # The slice's net of each port
    port_net = {}
    for name, net in slice_nets.items():
        for line in net["conn"]:
            fields = line.split()
            if fields[0] == "*P":
                port = expand(fields[1], slice_names)
                if port in port_net:
                    raise SpefError(f"slice port {port} is on two nets")
                port_net[port] = name

    instances = set(args.instances)
    joined_nets = []
    unloaded = set()
    for name, net in top_nets.items():
        slice_pins = []
        for line in net["conn"]:
            fields = line.split()
            if fields[0] != "*I":
                continue
            instance, _, pin = expand(fields[1], top_names).rpartition(delimiter)
            if instance in instances:
                slice_pins.append((instance, pin))
        if not slice_pins:
            continue
        top_full = expand(name, top_names)
        joined = Joined(top_full)
        joints = {f"{instance}{delimiter}{pin}": joined.node(("joint", instance, pin)) for instance, pin in slice_pins}
        top_pins = pin_nodes(net, top_names) - set(joints)
        join_half(joined, net, top_names, "", top_pins, joints)
        for instance, pin in slice_pins:
            if pin not in port_net:
                # A port that the slice leaves unconnected: the wire ends at
                # the pin, which stays an inner node without load
                if pin not in slice_ports:
                    raise SpefError(f"{instance}{delimiter}{pin} of top net {top_full} is no port of {args.slice}")
                unloaded.add(pin)
                continue
            slice_net = slice_nets[port_net[pin]]
            pins = pin_nodes(slice_net, slice_names) - {pin}
            join_half(joined, slice_net, slice_names, instance + divider, pins,
                      {pin: joints[f"{instance}{delimiter}{pin}"]})
        joined_nets.append(joined)

    if not joined_nets:
        raise SpefError(f"no net of {args.top} reaches {', '.join(sorted(instances))}")

    with open(args.out, "w") as out:
        for line in top_lines:
            out.write(line + "\n")
        out.write("\n")
        for joined in joined_nets:
            total = sum(joined.caps.values())
            out.write(f"*D_NET {joined.name} {total:.6g}\n*CONN\n")
            for line in joined.conn:
                out.write(line + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(joined.caps.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(joined.res, 1):
                out.write(f"{index} {first} {second} {value}\n")
            out.write("*END\n\n")
    print(f"stitch_spef: {len(joined_nets)} nets joined across {len(instances)} instances into {args.out}; "
          f"{len(unloaded)} slice ports without a net in the slice: {' '.join(sorted(unloaded)[:8])}"
          f"{' ...' if len(unloaded) > 8 else ''}")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(1)
