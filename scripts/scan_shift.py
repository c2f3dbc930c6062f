#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate netlist in Icarus, with the kit's cell models."""
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("R", "L", "SL")


def read_netlist(path, top):
    """Ports and instances of one module: {name: (cell, {pin: net})}."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"scan_shift: FAIL no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[name] = (cell, connections)
    return ports, instances


def trace_chain(scan_in, scan_out, instances):
    """Flops from scan_in to scan_out. Between two flops the chain may pass
    hold buffers, and the flop output may also feed logic, so each hop
    searches through one-input cells for the single next scan input."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    net, flops, seen = scan_in, [], set()
    while True:
        reached, frontier, visited = [], [net], {net}
        while frontier:
            current = frontier.pop()
            if current == scan_out:
                reached.append(("PORT", None))
            for name, pin in loads.get(current, []):
                pins = instances[name][1]
                if pin == "SI":
                    reached.append((name, pins.get("QN")))
                elif set(pins) <= {"A", "Y"} and pins.get("Y") not in visited:
                    visited.add(pins["Y"])
                    frontier.append(pins["Y"])
        if len(reached) != 1:
            raise SystemExit(f"scan_shift: FAIL chain {scan_in} after {len(flops)} flops reaches {len(reached)} scan inputs or outputs from net {net}")
        name, net = reached[0]
        if name == "PORT":
            return flops
        if name in seen or net is None:
            raise SystemExit(f"scan_shift: FAIL chain {scan_in} loops or ends at {name}")
        seen.add(name)
        flops.append(name)


def write_models(work):
    """Kit models for every threshold flavour, from the kit's RVT files."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(f for f in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", f))
    if not files:
        raise SystemExit(f"scan_shift: FAIL no kit models in {source}")
    written = []
    for flavour in FLAVOURS:
        for name in files:
            with open(os.path.join(source, name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # The clock tree has no delay here, so a flop whose clock passes
            # fewer buffers could change its output before the next flop
            # samples. A 10 ps clock-to-output delay keeps the order.
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
            path = os.path.join(work, name.replace("RVT", flavour + "VT"))
            with open(path, "w") as handle:
                handle.write(text)
            written.append(path)
    return written


def write_bench(work, top, ports, chains, extra):
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    longest = max(len(chain["flops"]) for chain in chains) + extra
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, width in inputs:
        lines.append(f"  reg {width} {name} = 0;")
    for name, width in outputs:
        lines.append(f"  wire {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name, _ in inputs + outputs)});")
    lines += ["", "  // shift clocks, 10 ns"]
    for clock in sorted({chain["clock"] for chain in chains}):
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")
    for index, chain in enumerate(chains):
        generator = random.Random(index + 1)
        bits = "".join(str(generator.randint(0, 1)) for _ in range(longest))
        lines.append(f"  reg [0:{longest - 1}] pattern{index} = {longest}'b{bits};")
    lines += ["  integer cycle, errors;", "", "  initial begin", "    scan_en = 1;", "    errors = 0;"]
    lines += [f"    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin", "      @(negedge clk);"]
    for index, chain in enumerate(chains):
        length, invert = len(chain["flops"]), len(chain["flops"]) % 2
        port = chain["out"]
        lines += [
            f"      if (cycle >= {length} && cycle < {length + extra}) begin",
            f"        if ({port} !== (pattern{index}[cycle - {length}] ^ 1'b{invert})) begin",
            f"          if (errors < 10) $display(\"scan_shift: chain {chain['in']} cycle %0d: {port} is %b, expected %b\", cycle, {port}, pattern{index}[cycle - {length}] ^ 1'b{invert});",
            "          errors = errors + 1;",
            "        end",
            "      end",
            f"      {chain['in']} = pattern{index}[cycle];",
        ]
    lines += ["    end",
              "    if (errors == 0) $display(\"scan_shift: all chains pass\");",
              "    else $display(\"scan_shift: FAIL %0d wrong bits\", errors);",
              "    $finish;",
              "  end", "endmodule", ""]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist, e.g. 6_final.v")
    parser.add_argument("--top", default="vlsu_tile")
    parser.add_argument("--chain", action="append", required=True, metavar="IN:OUT:CLOCK",
                        help="scan input port, scan output port and shift clock of a chain")
    parser.add_argument("--work", required=True, help="folder for the models, bench and log")
    parser.add_argument("--bits", type=int, default=200, help="bits checked at each output")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"scan_shift: FAIL {args.netlist} does not exist")
        return 1
    os.makedirs(args.work, exist_ok=True)
    ports, instances = read_netlist(args.netlist, args.top)
    chains = []
    for spec in args.chain:
        scan_in, scan_out, clock = spec.split(":")
        flops = trace_chain(scan_in, scan_out, instances)
        print(f"scan_shift: chain {scan_in} to {scan_out} on {clock}: {len(flops)} flops, output {'inverted' if len(flops) % 2 else 'upright'}")
        chains.append({"in": scan_in, "out": scan_out, "clock": clock, "flops": flops})
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    chained = {flop for chain in chains for flop in chain["flops"]}
    if scan_flops != chained:
        print(f"scan_shift: FAIL {len(scan_flops - chained)} of {len(scan_flops)} scan flops are on no chain")
        return 1

    models = write_models(args.work)
    bench = write_bench(args.work, args.top, ports, chains, args.bits)
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = subprocess.run(["iverilog", "-g2012", "-o", binary, bench, args.netlist] + models,
                                 capture_output=True, text=True)
    if compile_log.returncode != 0:
        print(compile_log.stderr[-3000:])
        print("scan_shift: FAIL the bench does not compile")
        return 1
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(lines))
    if run.returncode != 0 or not lines or lines[-1] != "scan_shift: all chains pass":
        print("scan_shift: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
