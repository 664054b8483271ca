#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import cells  # noqa: E402

PERIOD_NS = 10
EXTRA_BITS = 200


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Tracer:
    """Follows scan data from a port through buffers, inverters and hierarchy to the next SI pin or port."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.instance_of = {}

    def module_loads(self, name):
        if name not in self.loads:
            module = self.modules[name]
            loads = {}
            for inst in module.instances:
                self.instance_of[(name, inst.name)] = inst
                for pin, bits in inst.pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((inst, pin, index))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[name] = loads
        return self.loads[name]

    def port_bit(self, module, pin, index):
        bits = self.modules[module].ports.get(pin)
        if bits is None or index >= len(bits):
            raise netlist.NetlistError(f"{module} has no port bit {pin}[{index}]")
        return bits[index]

    def output_bits(self, name):
        module = self.modules[name]
        if not hasattr(module, "output_bits"):
            module.output_bits = {bit: (port, index) for port, bits in module.ports.items()
                                  if module.directions[port] == "output" for index, bit in enumerate(bits)}
        return module.output_bits

    def successors(self, path, module, net):
        """Scan inputs and top ports that a net reaches, each with the inverters passed on the way."""
        found = []
        seen = set()
        work = [(path, module, net, 0)]
        while work:
            path, module, net, inverters = work.pop()
            if (path, module, net) in seen or net.startswith("$const"):
                continue
            seen.add((path, module, net))
            for inst, pin, index in self.module_loads(module).get(net, []):
                if inst is None:
                    work.append((path, module, pin, inverters))
                    continue
                if inst.cell in self.modules:
                    inner = self.port_bit(inst.cell, pin, index)
                    work.append((path + (inst.name,), inst.cell, inner, inverters))
                    continue
                role = cells.scan_role(inst.cell, pin)
                if role == "si":
                    found.append(("flop", path, module, inst, inverters))
                elif role in ("buffer", "inverter"):
                    output = inst.pins.get("Y")
                    if not output:
                        raise netlist.NetlistError(f"{'/'.join(path + (inst.name,))} has no output")
                    work.append((path, module, output[0], inverters + (role == "inverter")))
            if net in self.output_bits(module):
                port, index = self.output_bits(module)[net]
                if not path:
                    if port == "scan_out":
                        found.append(("port", path, module, (port, net), inverters))
                    continue
                parent = self.owner(path[:-1])
                outer = self.instance_of[(parent, path[-1])].pins.get(port, [])
                if index < len(outer):
                    work.append((path[:-1], parent, outer[index], inverters))
        return found

    def owner(self, path):
        module = self.top
        for name in path:
            self.module_loads(module)
            module = self.instance_of[(module, name)].cell
        return module

    def chain(self, port_bit):
        """Flops of the chain that starts at a top input bit, with the inverters between them."""
        flops = []
        inverters = 0
        visited = set()
        path, module, net = (), self.top, port_bit
        while True:
            found = self.successors(path, module, net)
            if not found:
                return flops, inverters, None, f"chain stops after {len(flops)} flops at net {'/'.join(path + (net,))}"
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                return flops, inverters, None, f"chain forks after {len(flops)} flops: {names}"
            kind, path, module, target, passed = found[0]
            inverters += passed
            if kind == "port":
                return flops, inverters, target[1], None
            name = "/".join(path + (target.name,))
            if name in visited:
                return flops, inverters, None, f"chain loops back to {name}"
            visited.add(name)
            flops.append(name)
            output, inverting = cells.scan_output(target.cell)
            bits = target.pins.get(output)
            if not bits:
                return flops, inverters, None, f"{name} has no {output} connection"
            inverters += inverting
            net = bits[0]

    def scan_flops(self, module=None, path=()):
        """Every scan flop below a module, by hierarchical name."""
        module = module or self.top
        names = []
        for inst in self.modules[module].instances:
            if inst.cell in self.modules:
                names.extend(self.scan_flops(inst.cell, path + (inst.name,)))
            elif cells.is_scan_flop(inst.cell):
                names.append("/".join(path + (inst.name,)))
        return names


def describe(item):
    kind, path, _, target, _ = item
    if kind == "port":
        return target[1]
    return "/".join(path + (target.name,))


def testbench(module, clocks, high, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in module.port_order:
        width = len(module.ports[port])
        kind = "logic" if module.directions[port] == "input" else "wire"
        vector = f" [{width - 1}:0]" if port in module.ranges else ""
        lines.append(f"  {kind}{vector} {port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")
    for name, bits in patterns.items():
        lines.append(f"  localparam bit [{len(bits) - 1}:0] pattern_{name} = {len(bits)}'b{''.join(str(b) for b in reversed(bits))};")
    lines.append("")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions[port] != "input":
            continue
        value = "'1" if port in high else "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    #{PERIOD_NS // 2};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for name, bit in chains:
        lines.append(f"      {bit} = pattern_{name}[cycle];")
    lines.append(f"      #{PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    outputs = " ".join(f"%b" for _ in chains)
    observed = ", ".join(out for _, out in chains_out(chains))
    lines.append(f'      $display("SHIFT %0d {outputs}", cycle + 1, {observed});')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chains_out(chains):
    return [(name, bit.replace("scan_in", "scan_out")) for name, bit in chains]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's final netlist, then those of its partitions")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM simulation models")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--high", default="rst_n,scan_en,test_mode", help="inputs held at 1 in shift")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sim", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / f"{args.level}.rpt"
    failures = []

    # read the netlists
    for path in args.netlist + args.models:
        if not Path(path).is_file():
            failures.append(f"missing input {path}")
    if failures:
        return finish(args.level, report, [], failures)
    say(f"reading {', '.join(args.netlist)}")
    try:
        modules = netlist.read(args.netlist)
    except (netlist.NetlistError, OSError) as error:
        return finish(args.level, report, [], [f"netlist: {error}"])
    if args.level not in modules:
        return finish(args.level, report, [], [f"no module {args.level} in the netlists"])
    top = modules[args.level]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.ports:
            failures.append(f"{args.level} has no port {port}")
    if failures:
        return finish(args.level, report, [], failures)
    if len(top.ports["scan_in"]) != args.chains or len(top.ports["scan_out"]) != args.chains:
        return finish(args.level, report, [], [f"{args.level} has {len(top.ports['scan_in'])} scan inputs, {args.chains} expected"])

    # trace every chain
    tracer = Tracer(modules, args.level)
    rows = []
    chains = []
    chained = set()
    for index in range(args.chains):
        start = f"scan_in[{index}]"
        try:
            flops, inverters, end, problem = tracer.chain(start)
        except (netlist.NetlistError, KeyError) as error:
            flops, inverters, end, problem = [], 0, None, f"trace failed: {error}"
        if problem is None and end != f"scan_out[{index}]":
            problem = f"chain ends at {end}"
        if problem is None and not flops:
            problem = "chain holds no flop"
        say(f"chain {index}: {len(flops)} flops, {inverters} inversions" + (f", {problem}" if problem else ""))
        rows.append({"chain": index, "length": len(flops), "inversions": inverters, "problem": problem})
        chained.update(flops)
        if problem:
            failures.append(f"chain {index}: {problem}")
        else:
            chains.append(index)
    every = tracer.scan_flops()
    loose = [name for name in every if name not in chained]
    say(f"{len(every)} scan flops, {len(loose)} on no chain")
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    if not chains:
        return finish(args.level, report, rows, failures)

    # write the cell models and the testbench
    try:
        model_files = cells.simulation_models(Path(args.cells), out / "cells")
    except (OSError, ValueError) as error:
        return finish(args.level, report, rows, failures + [f"cell models: {error}"])
    longest = max(rows[i]["length"] for i in chains)
    cycles = longest + EXTRA_BITS
    generator = random.Random(7)
    patterns = {str(i): [generator.randint(0, 1) for _ in range(cycles)] for i in chains}
    bench = testbench(top, args.clocks.split(","), set(args.high.split(",")),
                      [(str(i), f"scan_in[{i}]") for i in chains], patterns, cycles)
    bench_path = out / f"{args.level}_tb.sv"
    bench_path.write_text(bench)
    file_list = out / f"{args.level}.f"
    file_list.write_text("\n".join(str(Path(p).resolve()) for p in model_files + args.models + args.netlist + [str(bench_path)]) + "\n")

    # run the simulation
    command = args.sim.format(top="scan_shift_tb", files=str(file_list.resolve()))
    say(f"simulating {cycles} shift cycles: {command}")
    log_path = out / f"{args.level}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return finish(args.level, report, rows, failures + [f"simulation timed out after {args.timeout} s"])
    text = log_path.read_text(errors="replace")
    if result.returncode != 0:
        return finish(args.level, report, rows, failures + [f"simulator exit {result.returncode}, see {log_path}"])

    # compare what left each chain
    samples = {}
    for match in re.finditer(r"^SHIFT (\d+) ([01xXzZ ]+)$", text, re.M):
        samples[int(match.group(1))] = match.group(2).split()
    if "SHIFT DONE" not in text or len(samples) != cycles:
        return finish(args.level, report, rows, failures + [f"simulation log holds {len(samples)} of {cycles} cycles"])
    for position, index in enumerate(chains):
        row = rows[index]
        length, parity = row["length"], (row["inversions"]) % 2
        wrong = 0
        first = None
        checked = 0
        for cycle in range(length, cycles + 1):
            expected = patterns[str(index)][cycle - length] ^ parity
            seen = samples[cycle][position]
            checked += 1
            if seen != str(expected):
                wrong += 1
                first = first or (cycle, seen, expected)
        row["checked"] = checked
        row["wrong"] = wrong
        if wrong:
            row["problem"] = f"{wrong} of {checked} bits wrong, first at cycle {first[0]} ({first[1]} for {first[2]})"
            failures.append(f"chain {index}: {row['problem']}")
        say(f"chain {index}: {checked} bits compared, {wrong} wrong")
    return finish(args.level, report, rows, failures)


def finish(level, report, rows, failures):
    lines = [f"Scan shift simulation of {level}", "",
             f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>8} {'wrong':>6}  problem"]
    for row in rows:
        lines.append(f"{row['chain']:>5} {row['length']:>6} {row['inversions']:>10} {row.get('checked', '-'):>8} "
                     f"{row.get('wrong', '-'):>6}  {row['problem'] or ''}")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"scan_shift {level}: {verdict}")
    report.write_text("\n".join(lines) + "\n")
    for failure in failures:
        say(f"FAIL: {failure}")
    print(f"scan_shift {level}: {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_shift: crashed: {error!r}", flush=True)
        print("scan_shift: FAIL", flush=True)
        sys.exit(2)
