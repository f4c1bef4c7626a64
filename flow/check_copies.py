#!/usr/bin/env python3
"""Register copies check on a top netlist.

engine_broadcast keeps one copy of the final broadcast stage and of the slice reset for each
pair of slices (slices 2k and 2k+1 take copy k). The check reads a gate-level netlist of the
top and traces the nets on each slice's bc_valid and rst_n pins back through buffers and
inverters to the cell that drives them. It fails unless the slices of each pair share one
driver, the four pairs have four different drivers, and every driver is a flip-flop.
Anything that it can't read or trace is a failure.
"""
import argparse
import re
import sys

SLICES = 8
PINS = ("bc_valid", "rst_n")
# kit cells whose single output follows the single input A, either way round
PASS_THROUGH = re.compile(r"^(BUFx\w+|HB\dx\w+|INVx\w+)_ASAP7_75t_[LRS]L?$")
FLOP = re.compile(r"^(DFF\w+|SDF\w+|ASYNC_DFF\w+)_ASAP7_75t_[LRS]L?$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_[LRS]L?$")
# the kit's output pin names; a kit cell with none of them is a failure, except the
# physical-only cells that a layout netlist lists
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]L?$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_top(path, top):
    with open(path) as handle:
        source = handle.read()
    match = re.search(r"^module\s+\\?" + re.escape(top) + r"\b.*?^endmodule", source, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {path}")
        return None, None
    body = match.group(0)
    instances = {}
    aliases = {}
    # one statement at a time; escaped names end at whitespace, so ';' inside them is safe
    # only after the name's terminating space, which write_verilog always writes
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output",
                                                  "wire", "inout", "reg", "//", "(*")):
            continue
        if statement.startswith("assign"):
            parts = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+|\d+'[bh][0-9a-fA-Fx]+)\s*$",
                             statement + " ")
            if not parts:
                # only bit-wise aliases matter here; a bus assign has no bearing on the
                # traced single-bit nets unless one of them is on it, checked below
                aliases.setdefault("__unparsed__", []).append(statement[:120])
                continue
            aliases[net_name(parts.group(1))] = net_name(parts.group(2))
            continue
        head = re.match(r"(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
        if not head:
            fail(f"unparsed statement: {statement[:120]}")
            continue
        cell_type, name = head.group(1), net_name(head.group(2))
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", statement):
            pins[pin] = connection
        instances[name] = (cell_type, pins)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="stereo_engine")
    args = parser.parse_args()

    try:
        instances, aliases = read_top(args.netlist, args.top)
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
        instances = None
    if instances is None:
        print("copies check: FAIL")
        return 1
    unparsed_assigns = aliases.pop("__unparsed__", [])

    drivers = {}
    for name, (cell_type, pins) in instances.items():
        if not KIT_CELL.match(cell_type) or PHYSICAL.match(cell_type):
            continue
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if not outputs:
            fail(f"{name} ({cell_type}) has no known output pin")
            continue
        for pin in outputs:
            net = net_name(pins[pin])
            if not net:
                continue
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, cell_type, pin)

    def trace(net):
        path = []
        for _ in range(64):
            while net in aliases:
                net = aliases[net]
            if net not in drivers:
                for statement in unparsed_assigns:
                    if net in statement:
                        return None, path + [f"{net} is on an unparsed assign"]
                return None, path + [f"{net} has no kit-cell driver"]
            name, cell_type, _ = drivers[net]
            path.append(name)
            if PASS_THROUGH.match(cell_type):
                net = net_name(instances[name][1].get("A", ""))
                continue
            if not FLOP.match(cell_type):
                return None, path + [f"{name} is a {cell_type}, not a flip-flop"]
            return name, path
        return None, path + ["buffer chain longer than 64 cells"]

    for pin in PINS:
        found = {}
        for index in range(SLICES):
            slice_name = f"u_slice{index}"
            if slice_name not in instances:
                fail(f"{slice_name} not found")
                continue
            connection = instances[slice_name][1].get(pin)
            if connection is None or not re.fullmatch(r"\\\S+|\w+(\[\d+\])?", connection.strip()):
                fail(f"{slice_name}.{pin}: connection '{connection}' is not a single net")
                continue
            register, path = trace(net_name(connection))
            if register is None:
                fail(f"{slice_name}.{pin}: {' <- '.join(path)}")
                continue
            found[index] = register
            print(f"     {slice_name}.{pin} <- {' <- '.join(path)}")
        for pair in range(SLICES // 2):
            first, second = 2 * pair, 2 * pair + 1
            if first in found and second in found and found[first] != found[second]:
                fail(f"{pin}: slices {first} and {second} have different drivers "
                     f"({found[first]}, {found[second]})")
        for one in range(0, SLICES, 2):
            for other in range(one + 2, SLICES, 2):
                if one in found and other in found and found[one] == found[other]:
                    fail(f"{pin}: slices {one} and {other} of different pairs share the driver "
                         f"{found[one]}")
        if len(found) == SLICES and not any(pin in message for message in failures):
            print(f"ok   {pin}: four pairs, four registers")

    print(f"copies check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
