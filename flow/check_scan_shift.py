#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import write_models

MARGIN = 200
MATCH_BITS = 100


def fail(message):
    print(f"FAIL {message}")
    print("scan shift check: FAIL")
    sys.exit(1)


# A level's own chains ("chain INDEX CLOCK FLOPS FIRST LAST") and, at a level with blocks,
# the tails of its own flops that block chains run through before their scan_out port
# ("tail INDEX CLOCK FLOPS FIRST LAST BLOCK/scan_out[PIN]").
def read_chains(path, tails=None):
    chains = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            fields = line.split()
            if (len(fields) == 7 and fields[0] == "tail" and tails is not None
                    and fields[1].isdigit() and fields[3].isdigit()):
                tails[int(fields[1])] = (int(fields[3]), fields[4], fields[6])
                continue
            if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
                fail(f"unparsed line in {path}: {line.strip()}")
            chains[int(fields[1])] = (fields[2], int(fields[3]))
    return chains


# an instance name as the database writes it, in the netlist's escaped form
def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain) else "\\" + plain


def instances(netlist):
    text = open(netlist).read()
    for match in re.finditer(r"^ (\w+) +(\S+) +\((.*?)\);$", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def scan_flops(netlist):
    return len(re.findall(r"^ SDFHx\d+_ASAP7_75t_\w+ ", open(netlist).read(), re.M))


def bits(expression):
    return [name.strip() for name in expression.strip().strip("{}").split(",")]


# Chains through the slices have the length of the slice chain that they reach through
# buffers and inverters, with one inversion for each inverter on the way, and the length of
# the tail of top flops that follows it, if any.
def slice_chains(netlist, slice_lengths, tails):
    drivers = {}
    blocks = []
    scan_inputs = {}
    for cell, name, pins in instances(netlist):
        if re.match(r"(BUF|INV)x", cell):
            drivers[pins["Y"].strip()] = (pins["A"].strip(), cell.startswith("INV"))
        elif cell == "stereo_slice":
            blocks.append((name, bits(pins["scan_in"])[::-1], bits(pins["scan_out"])[::-1]))
        elif cell.startswith("SDFH"):
            scan_inputs[name] = pins.get("SI", "").strip()

    def source(net):
        inversions = 0
        while net in drivers:
            net, inverted = drivers[net]
            inversions += inverted
        return net, inversions

    expected = {}
    for name, inputs, outputs in blocks:
        for index, net in enumerate(inputs):
            port, into = source(net)
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not found:
                fail(f"{name} scan_in[{index}] comes from {port}, not a scan_in port")
            chain = int(found.group(1))
            if index not in slice_lengths:
                fail(f"the slice's chain report has no chain {index}")
            length = slice_lengths[index][1]
            tail = tails.pop(chain, None)
            if tail:
                flops, first, after = tail
                if after != f"{name}/scan_out[{index}]":
                    fail(f"the tail of chain {chain} follows {after}, not {name}/scan_out[{index}]")
                first = verilog_name(first)
                if first not in scan_inputs:
                    fail(f"the tail of chain {chain} starts on {first}, which is no scan flop of the netlist")
                port, between = source(scan_inputs[first])
                if port != outputs[index]:
                    fail(f"{first} SI comes from {port}, not {name} scan_out[{index}]")
                _, out_of = source(f"scan_out[{chain}]")
                expected[chain] = (f"{name}[{index}] and {flops} top flops", length + flops, into + between + out_of)
                continue
            port, out_of = source(f"scan_out[{chain}]")
            if port != outputs[index]:
                fail(f"scan_out[{chain}] comes from {port}, not {name} scan_out[{index}]")
            expected[chain] = (f"{name}[{index}]", length, into + out_of)
    if tails:
        fail(f"tails {sorted(tails)} follow no slice chain")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["stereo_slice", "stereo_engine"])
    parser.add_argument("--build", help="the level's build folder, build/LEVEL by default")
    parser.add_argument("--stage", choices=["detail_place", "final"], default="final",
                        help="the stage whose netlist is shifted, at both levels")
    parser.add_argument("--netlist", help="another netlist in place of BUILD/STAGE.v")
    parser.add_argument("--chains", help="another chain report in place of BUILD/reports/scan_chains.txt")
    parser.add_argument("--slice-build", default="build/stereo_slice")
    parser.add_argument("--slice-netlist", help="another slice netlist in place of SLICE_BUILD/STAGE.v")
    parser.add_argument("--work", default="build/own_checks")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    build = args.build or f"build/{args.level}"
    netlist = args.netlist or f"{build}/{args.stage}.v"
    report = args.chains or f"{build}/reports/scan_chains.txt"
    slice_netlist = args.slice_netlist or f"{args.slice_build}/{args.stage}.v"
    slice_report = f"{args.slice_build}/reports/scan_chains.txt"
    pairs = [(netlist, report)]
    if args.level == "stereo_engine":
        pairs.append((slice_netlist, slice_report))
    for path in [path for pair in pairs for path in pair] + ["tests/scan_shift_tb.v"]:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # A chain report written after the netlist belongs to a later stitch, which the
    # netlist does not have yet.
    for checked, chains in pairs:
        if os.path.getmtime(chains) > os.path.getmtime(checked):
            fail(f"{chains} is newer than {checked}, which is from an earlier stitch")
    print(f"netlist {netlist}" + (f", slices {slice_netlist}" if args.level == "stereo_engine" else ""))
    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    # the flow may rewrite its outputs meanwhile, so the check reads copies
    work = os.path.join(args.work, f"scan_{args.level}")
    os.makedirs(work, exist_ok=True)
    netlist = shutil.copy(netlist, os.path.join(work, "netlist.v"))
    report = shutil.copy(report, os.path.join(work, "scan_chains.txt"))
    if args.level == "stereo_engine":
        slice_netlist = shutil.copy(slice_netlist, os.path.join(work, "slice_netlist.v"))
        slice_report = shutil.copy(slice_report, os.path.join(work, "slice_chains.txt"))

    ports = re.search(r"^ input \[(\d+):0\] scan_in;", open(netlist).read(), re.M)
    if not ports:
        fail(f"no scan_in port in {netlist}")
    count = int(ports.group(1)) + 1
    tails = {}
    expected = {chain: (clock, length, 0) for chain, (clock, length) in read_chains(report, tails).items()}
    if args.level == "stereo_engine":
        expected.update(slice_chains(netlist, read_chains(slice_report), tails))
    elif tails:
        fail(f"{report} has tails, but the slice has no blocks")
    if sorted(expected) != list(range(count)):
        fail(f"{count} scan ports, but chains {sorted(expected)} are known")

    # every scan flop of the netlist must be on a chain, the slices' once for each instance
    flops = scan_flops(netlist)
    if args.level == "stereo_engine":
        flops += scan_flops(slice_netlist) * len(re.findall(r"^ stereo_slice ", open(netlist).read(), re.M))
    chained = sum(length for _, length, _ in expected.values())
    if chained != flops:
        fail(f"{flops} scan flops in the netlist, but {chained} on the chains")

    # build and run the bench with the netlist and the kit's cells
    cycles = max(length for _, length, _ in expected.values()) + MARGIN
    sources = [write_models(os.path.join(work, "cells.v")), netlist, "tests/scan_shift_tb.v"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", f"-GCHAINS={count}", f"-GCYCLES={cycles}",
               "-j", str(args.threads), "--Mdir", os.path.join(work, "obj"), "-o", "sim"]
    if args.level == "stereo_engine":
        # one copy of the slice's model serves every instance
        config = os.path.join(work, "slice.vlt")
        with open(config, "w") as vlt:
            vlt.write('`verilator_config\nno_inline -module "stereo_slice"\n')
        command += ["-DENGINE", config]
        sources.insert(1, slice_netlist)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    try:
        with open(os.path.join(work, "build.log"), "w") as log:
            built = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        if built.returncode:
            fail(f"verilator stopped, see {work}/build.log")
        simulated = subprocess.run([os.path.join(work, "obj", "sim")], capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired as timeout:
        fail(f"time-out: {' '.join(timeout.cmd)[:80]}")
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(simulated.stdout + simulated.stderr)

    # every scan_out must give back the scan_in stream exactly a chain's length later
    inputs, outputs = [], []
    for line in simulated.stdout.splitlines():
        if line.startswith("I ") and len(line) == count + 2:
            inputs.append(line[2:])
        elif line.startswith("O ") and len(line) == count + 2:
            outputs.append(line[2:])
        elif line != "DONE" and not line.startswith("- ") and "fakeram_256x128" not in line:
            fail(f"unparsed line in {work}/sim.log: {line[:80]}")
    if len(inputs) != cycles or len(outputs) != cycles or simulated.returncode:
        fail(f"simulation ended after {len(inputs)} of {cycles} cycles, see {work}/sim.log")

    failures = 0
    flip = str.maketrans("01", "10")
    for chain in range(count):
        where, length, inversions = expected[chain]
        sent = "".join(vector[count - 1 - chain] for vector in inputs)
        seen = "".join(vector[count - 1 - chain] for vector in outputs)
        inverted = sent.translate(flip)
        lags = [lag for lag in range(1, cycles - MATCH_BITS + 1)
                if seen[lag:] == ((inverted if (lag + inversions) % 2 else sent)[:cycles - lag])]
        if lags == [length]:
            print(f"ok   chain {chain} {where}: {length} flops, flushed in {length} shifts")
        else:
            failures += 1
            found = ", ".join(map(str, lags)) if lags else "no pattern at any length"
            print(f"FAIL chain {chain} {where}: {length} flops expected, shifted through {found}")

    print(f"{count} chains, {chained} flops, {cycles} shift cycles, {time.time() - started:.0f} s")
    print(f"scan shift check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
