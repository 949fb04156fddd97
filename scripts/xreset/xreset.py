#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import cell_models  # noqa: E402

LEVELS = {
    "sandpoint": {"design": "design.json", "bench": "xreset_tb",
                  "models": ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]},
    "sandpoint_link": {"design": "designs/sandpoint_link.json", "bench": "xreset_link_tb", "models": []},
}
CHECKED = re.compile(r"^XRESET checked (\d+) signals in (\d+) samples, (\d+) unknown$")


class CheckError(Exception):
    pass


def sources(level, rtl_root, netlist):
    if netlist:
        if level != "sandpoint_link":
            raise CheckError("only the partition is simulated as a netlist")
        if not os.path.exists(netlist):
            raise CheckError(f"{netlist} does not exist")
        return [netlist]
    with open(LEVELS[level]["design"]) as handle:
        files = json.load(handle)["files"]
    found = [os.path.join(rtl_root, name) for name in files]
    missing = [name for name in found if not os.path.exists(name)]
    if missing:
        raise CheckError(f"missing sources: {missing}")
    return found + LEVELS[level]["models"]


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/, for a modified copy")
    parser.add_argument("--netlist", help="simulate this netlist of the partition in place of its RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    bench = LEVELS[args.level]["bench"]
    subject = args.netlist or f"RTL under {args.rtl_root}"

    try:
        files = sources(args.level, args.rtl_root, args.netlist)
        cells = cell_models.build(files, os.path.join(args.out, "cells.v"))
        image = os.path.join(args.out, "xreset.vvp")
        if os.path.exists(image):
            os.remove(image)
        started = time.time()
        command = ["iverilog", "-g2012", "-s", bench, "-o", image, *files, cells,
                   os.path.join(HERE, f"{bench}.sv")]
        if run(command, os.path.join(args.out, "compile.log"), args.timeout) != 0 or not os.path.exists(image):
            raise CheckError(f"iverilog failed, see {args.out}/compile.log")
        compiled = time.time()
        log = os.path.join(args.out, "sim.log")
        if run(["vvp", "-n", image], log, args.timeout) != 0:
            raise CheckError(f"vvp failed, see {log}")
        print(f"compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s")

        verdict = None
        with open(log) as handle:
            for line in handle:
                line = line.rstrip()
                if line.startswith(("UNKNOWN", "PHASE", "NOTE", "XRESET")):
                    print(line)
                if line.startswith("XRESET ERROR"):
                    raise CheckError(line)
                match = CHECKED.match(line)
                if match:
                    verdict = [int(value) for value in match.groups()]
        if verdict is None:
            raise CheckError(f"no result line in {log}")
        signals, samples, unknown = verdict
        if samples == 0 or signals == 0:
            raise CheckError("nothing was checked")
        if unknown:
            raise CheckError(f"{unknown} unknown control values in {samples} samples")
    except (CheckError, cell_models.ModelError, OSError, subprocess.TimeoutExpired) as error:
        print(f"XRESET FAIL: {args.level}, {subject}: {error}")
        return 1
    print(f"XRESET PASS: {args.level}, {subject}, {signals} signals known in {samples} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
