#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import write_models

KNOWN_LINES = (r"reset asserted at .*", r"CONTROL written at .*", r"\d+ columns taken, .*",
               r"FAIL .*", r"XSTATE (PASS|FAIL)", r".*\$finish called at .*",
               r"warning: ce_in=1, .* in fakeram_256x128")


def fail(message):
    print(f"FAIL {message}")
    print("x-state check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/stereo_engine")
    parser.add_argument("--slice-build", default="build/stereo_slice")
    parser.add_argument("--stage", choices=["detail_place", "final"], default="final",
                        help="the stage whose netlists are simulated, at both levels")
    parser.add_argument("--netlist", help="another top netlist in place of BUILD/STAGE.v")
    parser.add_argument("--slice-netlist", help="another slice netlist in place of SLICE_BUILD/STAGE.v")
    parser.add_argument("--work", default="build/own_checks/xstate")
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()
    started = time.time()

    args.netlist = args.netlist or f"{args.build}/{args.stage}.v"
    args.slice_netlist = args.slice_netlist or f"{args.slice_build}/{args.stage}.v"
    for path in (args.netlist, args.slice_netlist, "tests/xstate_tb.v"):
        if not os.path.exists(path):
            fail(f"missing {path}")
    print(f"netlist {args.netlist}, slices {args.slice_netlist}")
    for tool in ("iverilog", "vvp", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    # four-state simulation of the top with the slices, from copies that the flow cannot
    # rewrite meanwhile
    os.makedirs(args.work, exist_ok=True)
    program = os.path.join(args.work, "xstate.vvp")
    slice_netlist = shutil.copy(args.slice_netlist, os.path.join(args.work, "slice_netlist.v"))
    netlist = shutil.copy(args.netlist, os.path.join(args.work, "netlist.v"))
    sources = [write_models(os.path.join(args.work, "cells.v")), slice_netlist, netlist, "tests/xstate_tb.v"]
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "xstate_tb", "-o", program] + sources,
                                  capture_output=True, text=True, timeout=300)
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        if compiled.returncode or errors:
            fail(f"iverilog stopped: {(errors or compiled.stderr.splitlines() or ['no message'])[0][:120]}")
        simulated = subprocess.run(["vvp", "-n", program] + [f"+{plusarg}" for plusarg in args.plusarg],
                                   capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired as timeout:
        fail(f"time-out: {timeout.cmd[0]}")
    with open(os.path.join(args.work, "sim.log"), "w") as log:
        log.write(simulated.stdout + simulated.stderr)

    lines = simulated.stdout.splitlines()
    for line in lines:
        if not any(re.fullmatch(pattern, line) for pattern in KNOWN_LINES):
            fail(f"unparsed line in {args.work}/sim.log: {line[:100]}")
        if not line.startswith("warning"):
            print(line)
    verdicts = [line for line in lines if line.startswith("XSTATE")]
    passed = simulated.returncode == 0 and verdicts == ["XSTATE PASS"] and not any(line.startswith("FAIL") for line in lines)
    if not verdicts:
        print(f"FAIL the bench ended with no verdict, see {args.work}/sim.log")
    print(f"{time.time() - started:.0f} s")
    print(f"x-state check: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
