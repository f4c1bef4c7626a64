#!/usr/bin/env python3
"""Write a copy of an extracted SPEF in which one net is split in two at the point where the
wire to one of its loads leaves the rest of the net: the new net keeps that part of the old
wire, driven from the branch point by a new buffer, and the old net keeps the rest, with the
new buffer's input at the branch point. flow/eco_trunk.tcl times a split on it before any
edit, so that the new nets carry the wires that they are expected to be routed on.

usage: split_spef.py IN OUT NET LOAD BUFFER NEW_NET
  NET     the net to split, by name (slice_clock_root_net)
  LOAD    the load pin that moves to the new net, instance:pin (slice_clock_west:A)
  BUFFER  the new buffer's instance name; its pins are A (input) and Y (output)
  NEW_NET the new net's name

Coupling capacitance of the split net is written as grounded capacitance, as the timer
grounds it anyway when it reads the file without coupling. The script prints the branch
point: its resistance from the driver and the capacitance on either side.
"""
import collections
import sys


def fail(message):
    sys.exit(f"split_spef: {message}")


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().split("\n\n")[1])
    src, dst, net_name, load, buffer, new_net = sys.argv[1:]
    text = open(src).read()
    if "*NAME_MAP" not in text:
        fail(f"{src} has no name map")
    names = {}
    head, _, rest = text.partition("*NAME_MAP")
    for line in rest.split("\n"):
        fields = line.split()
        if not fields:
            continue
        if not fields[0].startswith("*") or not fields[0][1:].isdigit():
            break
        if len(fields) != 2:
            fail(f"name map line not understood: {line!r}")
        names[fields[1]] = fields[0]
    if net_name not in names:
        fail(f"{net_name} is not in the name map")
    load_inst, _, load_pin = load.partition(":")
    if load_inst not in names or not load_pin:
        fail(f"{load} is not a pin of a mapped instance")
    net_id = names[net_name]
    load_ref = f"{names[load_inst]}:{load_pin}"
    start = text.find(f"\n*D_NET {net_id} ")
    if start < 0:
        fail(f"no *D_NET for {net_name} ({net_id})")
    start += 1
    end = text.find("*END", start)
    if end < 0:
        fail(f"*D_NET {net_id} has no *END")
    end += len("*END")
    block = text[start:end].split("\n")

    driver = None
    loads = []
    cap = collections.defaultdict(float)
    edges = collections.defaultdict(list)
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            continue
        if section == "*CONN":
            if fields[0] != "*I" or len(fields) < 3:
                fail(f"connection not understood: {line!r}")
            if fields[2] == "O":
                if driver is not None:
                    fail(f"{net_name} has two drivers")
                driver = fields[1]
            elif fields[2] == "I":
                loads.append(fields[1])
            else:
                fail(f"connection direction not understood: {line!r}")
        elif section == "*CAP":
            if len(fields) == 3:
                cap[fields[1]] += float(fields[2])
            elif len(fields) == 4:
                own = [node for node in fields[1:3] if node.startswith(net_id + ":") or node == driver or node in loads]
                if len(own) != 1:
                    fail(f"coupling capacitance not understood: {line!r}")
                cap[own[0]] += float(fields[3])
            else:
                fail(f"capacitance not understood: {line!r}")
        elif section == "*RES":
            if len(fields) != 4:
                fail(f"resistance not understood: {line!r}")
            edges[fields[1]].append((fields[2], float(fields[3])))
            edges[fields[2]].append((fields[1], float(fields[3])))
        else:
            fail(f"line outside a section: {line!r}")
    if driver is None:
        fail(f"{net_name} has no driver")
    if load_ref not in loads:
        fail(f"{load} is not a load of {net_name}")

    # the resistor tree from the driver
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohm in edges[node]:
            if other not in parent:
                parent[other] = (node, ohm)
                order.append(other)
            elif parent[node][0] != other:
                fail(f"{net_name}'s resistors form a loop at {other}")
    for pin in loads:
        if pin not in parent:
            fail(f"{pin} is not joined to the driver by resistors")
    children = collections.defaultdict(list)
    for node, (up, _) in parent.items():
        if up is not None:
            children[up].append(node)

    def path(node):
        nodes = []
        while node is not None:
            nodes.append(node)
            node = parent[node][0]
        return nodes[::-1]

    # the branch point: the last node of the load's path that another load's path shares
    load_path = path(load_ref)
    shared = set()
    for pin in loads:
        if pin != load_ref:
            shared.update(path(pin))
    branch = [node for node in load_path if node in shared][-1]
    moved_top = load_path[load_path.index(branch) + 1]
    moved = set()
    stack = [moved_top]
    while stack:
        node = stack.pop()
        moved.add(node)
        stack.extend(children[node])
    if any(pin in moved for pin in loads if pin != load_ref):
        fail("another load lies below the branch point")

    def subtree_cap(node):
        return cap[node] + sum(subtree_cap(child) for child in children[node])

    ohm_to_branch = sum(parent[node][1] for node in path(branch)[1:])
    print(f"split_spef: {net_name} branches to {load} at {branch}, {ohm_to_branch:.0f} ohm from the driver; "
          f"{subtree_cap(moved_top) * 1e3:.1f} fF move to {new_net}, {(sum(cap.values()) - subtree_cap(moved_top)) * 1e3:.1f} fF stay")

    index = new_net + ":"

    def rename(node):
        if node in moved and node.startswith(net_id + ":"):
            return index + node.split(":", 1)[1]
        return node

    buffer_in = f"{buffer}:A"
    buffer_out = f"{buffer}:Y"
    kept_nodes = [node for node in order if node not in moved]
    old = [f"*D_NET {net_id} {sum(cap[node] for node in kept_nodes):.6g}", "*CONN", f"*I {driver} O"]
    old += [f"*I {pin} I" for pin in loads if pin != load_ref] + [f"*I {buffer_in} I", "*CAP"]
    old += [f"{number} {node} {cap[node]:.6g}" for number, node in enumerate(kept_nodes, 1)]
    old += ["*RES"]
    resistors = [(node, parent[node][0], parent[node][1]) for node in kept_nodes if parent[node][0] is not None]
    resistors.append((buffer_in, branch, 0.01))
    old += [f"{number} {a} {b} {ohm:.6g}" for number, (a, b, ohm) in enumerate(resistors, 1)]
    old += ["*END"]

    new_nodes = [node for node in order if node in moved]
    new = [f"*D_NET {new_net} {sum(cap[node] for node in new_nodes):.6g}", "*CONN", f"*I {buffer_out} O", f"*I {load_ref} I", "*CAP"]
    new += [f"{number} {rename(node)} {cap[node]:.6g}" for number, node in enumerate(new_nodes, 1)]
    new += ["*RES"]
    resistors = [(rename(node), rename(parent[node][0]) if parent[node][0] != branch else buffer_out, parent[node][1]) for node in new_nodes]
    new += [f"{number} {a} {b} {ohm:.6g}" for number, (a, b, ohm) in enumerate(resistors, 1)]
    new += ["*END"]

    with open(dst, "w") as handle:
        handle.write(text[:start])
        handle.write("\n".join(old) + "\n\n" + "\n".join(new))
        handle.write(text[end:])


if __name__ == "__main__":
    main()
