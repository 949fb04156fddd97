#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PARTITION = "sandpoint_link"
CHAINS = 8
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


# NETLIST CHOICE
def newer_or_same(path, reference):
    return not os.path.exists(reference) or os.path.getmtime(path) >= os.path.getmtime(reference)


def pick_netlist(results, out_dir, level):
    """The final netlist, else one written from the latest database built from the current placement."""
    placement = os.path.join(results, "3_place.odb")
    final = os.path.join(results, "6_final.v")
    if os.path.exists(final) and newer_or_same(final, placement):
        return final
    for stage in STAGES:
        database = os.path.join(results, stage)
        if os.path.exists(database) and newer_or_same(database, placement):
            return write_netlist(database, os.path.join(out_dir, f"{level}_{stage[:-4]}.v"))
    raise CheckError(f"no netlist or database of {level} in {results}")


def write_netlist(database, path):
    script = path[:-2] + "_write.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    if os.path.exists(path):
        os.remove(path)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(path):
        raise CheckError(f"openroad could not write {path} from {database}:\n{result.stdout}{result.stderr}")
    print(f"netlist written from {database}")
    return path


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        self.pin_net = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            block = modules.get(cell)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if block is not None:
                        port_bits = block.bits(pin)
                        if len(port_bits) != len(bits):
                            raise CheckError(f"{name}.{pin} connects {len(bits)} bits to {len(port_bits)}")
                        output = block.directions.get(pin) == "output"
                        key = (index, port_bits[position])
                    elif len(bits) == 1:
                        output = pin in CELL_OUTPUTS
                        key = (index, pin)
                    else:
                        output = False
                        key = (index, f"{pin}[{position}]")
                    net = find(bit)
                    self.pin_net[key] = net
                    if not output:
                        self.loads.setdefault(net, []).append(key)
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.loads.setdefault(find(bit), []).append((None, bit))

    def scan_sinks(self, net):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        sinks = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index is None:
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        sinks.append(("port", pin, inversion))
                    continue
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    sinks.append(("flop", index, inversion))
                elif LATCH.match(cell) and pin == "D":
                    sinks.append(("latch", index, inversion))
                elif cell == PARTITION and re.fullmatch(r"scan_in\[\d+\]", pin):
                    sinks.append(("block", (index, pin), inversion))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net.get((index, "Y"))
                    if output is not None:
                        pending.append((output, inversion ^ bool(INVERTER.match(cell))))
        return sinks


# TRACE
def trace_level(module, modules, partition_chains=None):
    """Follow scan_in[k] to scan_out[k] for every chain of one module."""
    wiring = Connectivity(module, modules)
    chains = []
    on_chain = {}
    blocks_used = {}
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        inversion = 0
        flops = 0
        latches = 0
        blocks = []
        element = "scan_in"
        while True:
            sinks = wiring.scan_sinks(net)
            if len(sinks) != 1:
                names = ", ".join(describe(module, sink) for sink in sinks) or "nothing"
                raise CheckError(f"chain {k}: after {element} the scan path reaches {names}")
            kind, target, inverted = sinks[0]
            inversion ^= inverted
            if kind == "port":
                if target != f"scan_out[{k}]":
                    raise CheckError(f"chain {k} leaves at {target}")
                break
            if kind == "flop":
                name = module.instances[target][1]
                if name in on_chain:
                    raise CheckError(f"chain {k}: {name} is already on chain {on_chain[name]}")
                on_chain[name] = k
                flops += 1
                inversion ^= 1
                net = wiring.pin_net.get((target, "QN"))
            elif kind == "latch":
                latches += 1
                net = wiring.pin_net.get((target, "Q"))
            else:
                index, pin = target
                name = module.instances[index][1]
                if partition_chains is None:
                    raise CheckError(f"chain {k} enters {name}, which is not expected at this level")
                inner = int(re.search(r"\d+", pin).group())
                if (name, inner) in blocks_used:
                    raise CheckError(f"chain {k} passes {name} chain {inner} a second time")
                blocks_used[(name, inner)] = k
                flops += partition_chains[inner]["flops"]
                inversion ^= partition_chains[inner]["inversion"]
                latches += partition_chains[inner]["latches"]
                blocks.append(f"{name}[{inner}]")
                net = wiring.pin_net.get((index, f"scan_out[{inner}]"))
            element = describe(module, sinks[0])
            if net is None:
                raise CheckError(f"chain {k}: output of {element} is not connected")
        chains.append({"chain": k, "flops": flops, "inversion": inversion, "latches": latches,
                       "blocks": blocks})

    scan_flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise CheckError(f"{len(missing)} scan flops of {module.name} are on no chain, first {missing[:5]}")
    plain = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
    if plain:
        raise CheckError(f"{len(plain)} flip-flops of {module.name} are not scan flops, first {plain[:5]}")
    partitions = sorted({name for cell, name, _ in module.instances if cell == PARTITION})
    for name in partitions:
        for inner in range(CHAINS):
            if (name, inner) not in blocks_used:
                raise CheckError(f"{name} chain {inner} is on no chain of {module.name}")
    return chains, len(scan_flops)


def describe(module, sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "block":
        return f"{module.instances[target[0]][1]}.{target[1]}"
    return module.instances[target][1]


# BENCH
def write_bench_files(module, out_dir, cycles):
    """The DUT instance and the cycle count, included by the fixed bench."""
    has_scan_clock = "scan_clk" in module.directions
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_en", "scan_in", "scan_out", "scan_clk"):
            signal = port
        elif direction != "input":
            continue
        elif re.search(r"clk\d*$", port):
            signal = "1'b0" if has_scan_clock else "scan_clk"
        elif re.search(r"rst_n\d*$", port):
            signal = "1'b1"
        else:
            signal = "'0"
        connections.append(f"    .{port}({signal})")
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as handle:
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")
    with open(os.path.join(out_dir, "scan_cycles.svh"), "w") as handle:
        handle.write(f"localparam int SHIFT_CYCLES = {cycles};\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def simulate(netlists, models, out_dir, threads):
    build = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "--Mdir", build, "-I" + out_dir,
               "-CFLAGS", "-O1", "-o", "scan_shift_sim",
               *models, *netlists, os.path.join(HERE, "scan_shift_tb.sv")]
    started = time.time()
    if run(command, os.path.join(out_dir, "build.log"), 3600) != 0:
        raise CheckError(f"verilator failed, see {out_dir}/build.log")
    built = time.time()
    log = os.path.join(out_dir, "sim.log")
    if run([os.path.join(build, "scan_shift_sim")], log, 3600) != 0:
        raise CheckError(f"simulation failed, see {log}")
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    return log


# COMPARE
def read_streams(log, cycles):
    streams = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "STREAM":
                k, direction, bits = int(words[1]), words[2], words[3]
                if len(bits) != cycles:
                    raise CheckError(f"stream {k} {direction} has {len(bits)} bits, {cycles} expected")
                streams[(k, direction)] = bits
            elif line.startswith("SHIFT DONE"):
                done = True
    if not done or len(streams) != 2 * CHAINS:
        raise CheckError(f"the simulation log {log} is incomplete")
    return streams


def matches(sent, seen, delay, inversion):
    flip = {"0": "1", "1": "0"}
    return all(seen[cycle] == (flip.get(sent[cycle - delay], "?") if inversion else sent[cycle - delay])
               for cycle in range(delay, len(seen)))


def compare(chains, streams):
    failures = 0
    for chain in chains:
        sent = streams[(chain["chain"], "IN")]
        seen = streams[(chain["chain"], "OUT")]
        if matches(sent, seen, chain["flops"], chain["inversion"]):
            chain["result"] = "pass"
            continue
        failures += 1
        chain["result"] = "FAIL"
        for delay in range(len(seen) // 2):
            for inversion in (0, 1):
                if matches(sent, seen, delay, inversion):
                    chain["result"] = f"FAIL, stream seen after {delay} with inversion {inversion}"
                    break
            if chain["result"] != "FAIL":
                break
    return failures


def report(level, chains, scan_flops, path):
    lines = [f"{level}: {scan_flops} scan flops in the level's own netlist",
             f"{'chain':>5} {'flops':>6} {'inverts':>7} {'latches':>7}  result  partitions"]
    for chain in chains:
        lines.append(f"{chain['chain']:>5} {chain['flops']:>6} {chain['inversion']:>7} "
                     f"{chain['latches']:>7}  {chain.get('result', '-')}  {' '.join(chain['blocks'])}")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sandpoint", PARTITION])
    parser.add_argument("--results", help="the level's flow results")
    parser.add_argument("--partition-results", help="the partition's flow results, for the top")
    parser.add_argument("--netlist", help="use this netlist of the level")
    parser.add_argument("--partition-netlist", help="use this netlist of the partition")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    verdict = os.path.join(args.out, "result.txt")
    if os.path.exists(verdict):
        os.remove(verdict)

    try:
        top_netlist = args.netlist or pick_netlist(args.results, args.out, args.level)
        netlists = [top_netlist]
        if args.level != PARTITION:
            netlists.append(args.partition_netlist or pick_netlist(args.partition_results, args.out, PARTITION))
        print("netlists: " + " ".join(netlists))
        modules = netlist.read(netlists)
        if args.level not in modules:
            raise CheckError(f"module {args.level} is not in {netlists}")

        partition_chains = None
        if args.level != PARTITION:
            if PARTITION not in modules:
                raise CheckError(f"module {PARTITION} is not in {netlists}")
            partition_chains, _ = trace_level(modules[PARTITION], modules)
        chains, scan_flops = trace_level(modules[args.level], modules, partition_chains)

        longest = max(chain["flops"] for chain in chains)
        cycles = 2 * longest + 16
        write_bench_files(modules[args.level], args.out, cycles)
        cells = cell_models.build(netlists, os.path.join(args.out, "cells.v"))
        log = simulate(netlists, [cells, *args.models], args.out, args.threads)
        failures = compare(chains, read_streams(log, cycles))
        report(args.level, chains, scan_flops, os.path.join(args.out, "chains.txt"))
        if failures:
            raise CheckError(f"{failures} of {CHAINS} chains did not shift intact")
    except (CheckError, netlist.NetlistError, cell_models.ModelError, OSError,
            subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    with open(verdict, "w") as handle:
        handle.write("PASS\n")
    print(f"SCAN SHIFT PASS: {args.level}, {CHAINS} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
