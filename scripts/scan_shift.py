#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate netlist in Icarus, with the kit's cell models."""
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("R", "L", "SL")
BACKSLASH = "\\"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fxz_]+|\d+|[\[\]().,{}:;=]", re.I)


class Tokens:
    """Cursor over the tokens of a netlist; a token out of place ends the run as unparsed."""

    def __init__(self, text, path):
        self.path = path
        self.items = []
        self.lines = []
        for number, line in enumerate(text.splitlines(), 1):
            line = re.sub(r"(^|\s)//.*", "", line)
            position = 0
            for match in TOKEN.finditer(line):
                if line[position:match.start()].strip():
                    self.fail(f"line {number}: unparsed text {line[position:match.start()].strip()!r}")
                position = match.end()
                self.items.append(match.group())
                self.lines.append(number)
            if line[position:].strip():
                self.fail(f"line {number}: unparsed text {line[position:].strip()!r}")
        self.index = 0

    def fail(self, message):
        raise SystemExit(f"scan_shift: FAIL {self.path} {message}")

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token or (expected is not None and token != expected):
            line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
            self.fail(f"line {line}: expected {expected or 'more text'}, found {token or 'the end'!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"\\|[A-Za-z_]", token):
            self.index -= 1
            self.take("a name")
        return token

    def net(self):
        if re.match(r"\d+'", self.peek()):
            return self.take()
        name = self.name()
        if self.peek() == "[" and not name.startswith("\\"):
            self.take("[")
            bit = self.take()
            self.take("]")
            name = f"{name}[{bit}]"
        return name


def read_netlist(path, top):
    """Ports and instances of one module: ports {name: (direction, width)} and
    instances {name: (cell, {pin: net})}, bus pins split into bits MSB first.
    An assign becomes an instance of cell "assign" with pins A and Y."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = Tokens(text, path)
    modules = []
    while tokens.peek():
        tokens.take("module")
        name = tokens.name()
        modules.append(name)
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.name()
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        ports, instances = read_body(tokens)
        if name == top:
            return ports, instances
    raise SystemExit(f"scan_shift: FAIL no module {top} in {path} (found {', '.join(modules) or 'none'})")


def read_body(tokens):
    ports, instances = {}, {}
    while True:
        keyword = tokens.name()
        if keyword == "endmodule":
            return ports, instances

        # declarations
        if keyword in ("input", "output", "inout", "wire"):
            width = ""
            if tokens.peek() == "[":
                width = "".join(tokens.take() for _ in range(5))
                if not re.fullmatch(r"\[\d+:\d+\]", width):
                    tokens.fail(f"line {tokens.lines[tokens.index - 1]}: range {width}")
            while True:
                name = tokens.name()
                if keyword != "wire":
                    ports[name] = (keyword, width)
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue

        if keyword == "assign":
            output = tokens.net()
            tokens.take("=")
            instances[f"assign {output}"] = ("assign", {"A": tokens.net(), "Y": output})
            tokens.take(";")
            continue

        # cell instance
        name = tokens.name()
        pins = {}
        tokens.take("(")
        while tokens.peek() == ".":
            tokens.take(".")
            pin = tokens.name()
            tokens.take("(")
            if tokens.peek() == "{":
                tokens.take("{")
                bits = [tokens.net()]
                while tokens.peek() == ",":
                    tokens.take(",")
                    bits.append(tokens.net())
                tokens.take("}")
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            elif tokens.peek() != ")":
                pins[pin] = tokens.net()
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        instances[name] = (keyword, pins)


def scan_loads(instances, blocks):
    """Scan inputs, one-input cells and block chain inputs on each net."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A") or (cell in blocks and pin.startswith("scan_in[")):
                loads.setdefault(net, []).append((name, pin))
    return loads


def trace_chain(scan_in, scan_out, instances, loads):
    """Stages from scan_in to scan_out: a flop name, or (instance, chain) for a
    chain through a block. Between two stages the chain may pass hold buffers,
    and a flop output may also feed logic, so each hop searches through
    one-input cells for the single next scan input."""
    net, stages, seen = scan_in, [], set()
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
                elif pin.startswith("scan_in["):
                    chain = int(pin[len("scan_in["):-1])
                    reached.append(((name, chain), pins.get(f"scan_out[{chain}]")))
                elif set(pins) <= {"A", "Y"} and pins.get("Y") not in visited:
                    visited.add(pins["Y"])
                    frontier.append(pins["Y"])
        if len(reached) != 1:
            raise SystemExit(f"scan_shift: FAIL chain {scan_in} after {len(stages)} stages reaches {len(reached)} scan inputs or outputs from net {net}")
        stage, net = reached[0]
        if stage == "PORT":
            return stages
        if stage in seen or net is None:
            raise SystemExit(f"scan_shift: FAIL chain {scan_in} loops or ends at {stage}")
        seen.add(stage)
        stages.append(stage)


def trace_level(instances, chains, blocks):
    """Trace every chain of one level and check that each scan flop, and each
    chain of each block instance, is on exactly one of them."""
    loads = scan_loads(instances, blocks)
    for chain in chains:
        chain["stages"] = trace_chain(chain["in"], chain["out"], instances, loads)
        chain["flops"] = [stage for stage in chain["stages"] if isinstance(stage, str)]
        chain["blocks"] = [stage for stage in chain["stages"] if not isinstance(stage, str)]
        chain["length"] = len(chain["flops"]) + sum(blocks[instances[name][0]][index] for name, index in chain["blocks"])

    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    chained = {flop for chain in chains for flop in chain["flops"]}
    if scan_flops != chained:
        raise SystemExit(f"scan_shift: FAIL {len(scan_flops - chained)} of {len(scan_flops)} scan flops are on no chain")
    block_chains = {(name, index) for name, (cell, _) in instances.items() if cell in blocks for index in range(len(blocks[cell]))}
    missing = block_chains - {stage for chain in chains for stage in chain["blocks"]}
    if missing:
        raise SystemExit(f"scan_shift: FAIL {len(missing)} block chains are on no chain, e.g. {sorted(missing)[0]}")


def read_block(spec):
    """Chain lengths of a hardened block from its own netlist, chain i running
    from scan_in[i] to scan_out[i]."""
    cell, _, path = spec.partition("=")
    if not os.path.exists(path):
        raise SystemExit(f"scan_shift: FAIL {path} does not exist")
    ports, instances = read_netlist(path, cell)
    width = re.fullmatch(r"\[(\d+):0\]", ports.get("scan_in", ("", ""))[1])
    if not width:
        raise SystemExit(f"scan_shift: FAIL {cell} in {path} has no scan_in bus")
    chains = [{"in": f"scan_in[{index}]", "out": f"scan_out[{index}]"} for index in range(int(width.group(1)) + 1)]
    trace_level(instances, chains, {})
    for chain in chains:
        print(f"scan_shift: {cell} chain {chain['in']} to {chain['out']}: {chain['length']} flops")
    return cell, path, [chain["length"] for chain in chains]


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


def write_bench(work, top, ports, chains, extra, holds):
    """Bench that shifts the chain named by +chain=N. Only that chain's clock
    runs, so a flop on the wrong clock breaks its chain."""
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, width in inputs:
        lines.append(f"  reg {width} {name} = 0;")
    for name, width in outputs:
        lines.append(f"  wire {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name, _ in inputs + outputs)});")

    lines += ["", "  // shift clocks, 10 ns", f"  reg [{len(clocks) - 1}:0] clock_on = 0;"]
    for index, clock in enumerate(clocks):
        lines.append(f"  always #5 if (clock_on[{index}]) {clock} = ~{clock};")

    lines.append("")
    for index, chain in enumerate(chains):
        generator = random.Random(index + 1)
        cycles = chain["length"] + extra
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        lines.append(f"  reg [0:{cycles - 1}] pattern{index} = {cycles}'b{bits};")
    lines += ["  integer chain, cycle, errors, unknown;", "", "  initial begin", "    scan_en = 1;"]
    lines += [f"    {name} = {value};" for name, value in holds]
    lines += ["    errors = 0;", "    unknown = 0;",
              "    if (!$value$plusargs(\"chain=%d\", chain)) chain = -1;",
              "    case (chain)"]

    for index, chain in enumerate(chains):
        length, invert, port = chain["length"], chain["length"] % 2, chain["out"]
        expected = f"pattern{index}[cycle - {length}] ^ 1'b{invert}"
        lines += [
            f"      {index}: begin",
            f"        clock_on[{clocks.index(chain['clock'])}] = 1;",
            f"        for (cycle = 0; cycle < {length + extra}; cycle = cycle + 1) begin",
            f"          @(negedge {chain['clock']});",
            f"          if (cycle >= {length}) begin",
            f"            if ({port} !== 1'b0 && {port} !== 1'b1) unknown = unknown + 1;",
            f"            if ({port} !== ({expected})) begin",
            f"              if (errors < 10) $display(\"scan_shift: chain {chain['in']} cycle %0d: {port} is %b, expected %b\", cycle, {port}, {expected});",
            "              errors = errors + 1;",
            "            end",
            "          end",
            f"          {chain['in']} = pattern{index}[cycle];",
            "        end",
            f"        if (errors == 0) $display(\"scan_shift: chain {chain['in']} passes\");",
            f"        else $display(\"scan_shift: FAIL chain {chain['in']}: %0d wrong bits, %0d of them unknown\", errors, unknown);",
            "      end",
        ]
    lines += ["      default: $display(\"scan_shift: FAIL no chain %0d\", chain);",
              "    endcase",
              "    $finish;",
              "  end", "endmodule", ""]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def shift(binary, index, chain):
    start = time.time()
    run = subprocess.run(["vvp", "-n", binary, f"+chain={index}"], capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("scan_shift:")]
    passed = run.returncode == 0 and bool(lines) and lines[-1] == f"scan_shift: chain {chain['in']} passes"
    return passed, lines, run.stdout + run.stderr, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist, e.g. 6_final.v")
    parser.add_argument("--top", default="vlsu_tile")
    parser.add_argument("--chain", action="append", required=True, metavar="IN:OUT:CLOCK",
                        help="scan input port, scan output port and shift clock of a chain")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=NETLIST",
                        help="hardened block and its own gate netlist, whose chains scan_in[i] to scan_out[i] the top stitches")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift besides scan_en=1, e.g. scan_mode=1")
    parser.add_argument("--work", required=True, help="folder for the models, bench and log")
    parser.add_argument("--bits", type=int, default=200, help="bits checked at each output")
    parser.add_argument("--jobs", type=int, default=4, help="chains simulated at once")
    args = parser.parse_args()

    start = time.time()
    for path in [args.netlist] + args.model:
        if not os.path.exists(path):
            print(f"scan_shift: FAIL {path} does not exist")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # blocks, then the top level with the blocks' chains inside its own
    blocks = {}
    netlists = [args.netlist]
    for spec in args.block:
        cell, path, lengths = read_block(spec)
        blocks[cell] = lengths
        netlists.append(path)
    ports, instances = read_netlist(args.netlist, args.top)
    chains = []
    for spec in args.chain:
        scan_in, scan_out, clock = spec.split(":")
        if ports.get(clock, ("",))[0] != "input":
            print(f"scan_shift: FAIL {args.top} has no clock input {clock}")
            return 1
        chains.append({"in": scan_in, "out": scan_out, "clock": clock})
    trace_level(instances, chains, blocks)
    for chain in chains:
        inside = ""
        if chain["blocks"]:
            segments = ", ".join(f"{name.lstrip(BACKSLASH)}/{index}" for name, index in chain["blocks"])
            inside = f" ({len(chain['flops'])} of {args.top}, {chain['length'] - len(chain['flops'])} in {segments})"
        print(f"scan_shift: chain {chain['in']} to {chain['out']} on {chain['clock']}: {chain['length']} flops{inside}, "
              f"output {'inverted' if chain['length'] % 2 else 'upright'}")
    holds = []
    for spec in args.hold:
        name, _, value = spec.partition("=")
        if ports.get(name, ("",))[0] != "input" or value not in ("0", "1"):
            print(f"scan_shift: FAIL cannot hold {spec}")
            return 1
        holds.append((name, value))

    # compile once, shift each chain in a run of its own
    traced = time.time()
    models = write_models(args.work)
    bench = write_bench(args.work, args.top, ports, chains, args.bits, holds)
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = subprocess.run(["iverilog", "-g2012", "-o", binary, bench] + netlists + args.model + models,
                                 capture_output=True, text=True)
    if compile_log.returncode != 0:
        print(compile_log.stderr[-3000:])
        print("scan_shift: FAIL the bench does not compile")
        return 1
    compiled = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: shift(binary, *item), enumerate(chains)))
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write("".join(log for _, _, log, _ in results))
    for chain, (passed, lines, _, seconds) in zip(chains, results):
        print("\n".join(lines or [f"scan_shift: FAIL chain {chain['in']} printed nothing"]) + f" ({seconds:.0f} s)")
    print(f"scan_shift: tracing {traced - start:.0f} s, compile {compiled - traced:.0f} s, shift {time.time() - compiled:.0f} s with {args.jobs} runs at once")
    if not all(passed for passed, _, _, _ in results):
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: all chains pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
