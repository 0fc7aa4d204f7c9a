#!/usr/bin/env python3
"""Scan shift check of one level's netlist, with the chains traced from the netlist and then shifted in simulation."""

import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVxp?\d+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
PORT = re.compile(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def connections(body):
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(body):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        if depth:
            raise CheckError(f"unbalanced pin {match.group(1)}")
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    return pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"netlist not readable: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\bendmodule\b", ";", text)
        module = None
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if statement.startswith("module "):
                module = Module(statement.split()[1].split("(")[0])
                modules[module.name] = module
                continue
            if module is None:
                raise CheckError(f"{path}: statement outside a module: {statement[:60]}")
            port = PORT.match(statement)
            if port:
                width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 0
                for name in port.group(5).split(","):
                    module.ports[name.strip()] = (port.group(1), width)
                continue
            if re.match(r"^(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                module.aliases.append((net_name(right), net_name(left)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
            module.instances.append((instance.group(1), net_name(instance.group(2)),
                                     connections(instance.group(3))))
    return modules


def port_bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def chain(self, module_name, index):
        key = (module_name, index)
        if key not in self.chains:
            self.chains[key] = self.trace(self.modules[module_name], index)
        return self.chains[key]

    def sinks(self, module):
        if hasattr(module, "sink_index"):
            return module.sink_index
        index = {}
        outputs = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                index.setdefault(net_name(pins.get("SI", "")), []).append(("flop", name, pins))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                index.setdefault(net_name(pins.get("A", "")), []).append(
                    ("inverter" if INVERTER.match(cell) else "buffer", name, pins))
            elif cell in self.modules:
                child = self.modules[cell]
                for pin, expression in pins.items():
                    direction, width = child.ports.get(pin, ("", 0))
                    if pin != "scan_in" or direction != "input":
                        continue
                    bits = split_bits(expression)
                    if len(bits) != width:
                        raise CheckError(f"{name}.{pin}: {len(bits)} bits for a {width}-bit port")
                    for bit, net in zip(range(width - 1, -1, -1), bits):
                        index.setdefault(net, []).append(("child", name, (cell, bit, pins)))
        for source, target in module.aliases:
            index.setdefault(source, []).append(("alias", target, None))
        direction, width = module.ports.get("scan_out", ("", 0))
        for bit, name in enumerate(reversed(port_bits("scan_out", width))):
            outputs[name] = bit
        module.sink_index = index
        module.output_bits = outputs
        return index

    def next_stage(self, module, start):
        # Follow buffers and inverters from one net to the next scan input or scan output
        index = self.sinks(module)
        found = []
        frontier = [(start, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in module.output_bits:
                found.append(("out", module.output_bits[net], inversions))
            for kind, name, pins in index.get(net, []):
                if kind == "flop":
                    found.append(("flop", (name, pins), inversions))
                elif kind == "child":
                    found.append(("child", (name, pins), inversions))
                elif kind == "alias":
                    frontier.append((name, inversions))
                else:
                    frontier.append((net_name(pins.get("Y", "")), inversions + (kind == "inverter")))
        return found

    def trace(self, module, index):
        direction, width = module.ports.get("scan_in", ("", 0))
        if direction != "input" or index >= width:
            raise CheckError(f"{module.name} has no scan_in[{index}]")
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        flops = []
        seen = set()
        while True:
            found = self.next_stage(module, net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if not found:
                    raise CheckError(f"{module.name} chain {index} is cut after {where} ({length} flops)")
                raise CheckError(f"{module.name} chain {index} forks after {where}: {len(found)} scan inputs")
            kind, item, stage_inversions = found[0]
            inversions += stage_inversions
            if kind == "out":
                if item != index:
                    raise CheckError(f"{module.name} chain {index} ends at scan_out[{item}]")
                return length, inversions % 2, flops
            name, pins = item
            if name in seen:
                raise CheckError(f"{module.name} chain {index} loops at {name}")
            seen.add(name)
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(name)
                net = net_name(pins.get("QN", ""))
                if not net:
                    raise CheckError(f"{name} has no QN connection")
            else:
                cell, bit, child_pins = pins
                child_length, child_inversions, child_flops = self.chain(cell, bit)
                length += child_length
                inversions += child_inversions
                flops.extend(f"{name}/{flop}" for flop in child_flops)
                child = self.modules[cell]
                outputs = split_bits(child_pins.get("scan_out", ""))
                if len(outputs) != child.ports["scan_out"][1]:
                    raise CheckError(f"{name}.scan_out is not fully connected")
                net = outputs[len(outputs) - 1 - bit]


def scan_flops(modules, name):
    count = 0
    for cell, _, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += scan_flops(modules, cell)
    return count


def write_bench(path, module, lengths, inversions):
    chains = len(lengths)
    cycles = max(lengths) + EXTRA_CYCLES
    lines = ["module scan_shift_check;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};")
    lines.append(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(value) for value in inversions)}}};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] shifted_in [CYCLES+1];")
    lines.append("  logic [31:0] pattern = 32'h1d87_2b41;")
    lines.append("  int errors [CHAINS];")
    lines.append("  int early [CHAINS];")
    lines.append("")
    connections = []
    for name, (direction, width) in module.ports.items():
        if direction == "input":
            if name == "clk":
                value = "clk"
            elif name == "scan_in":
                value = "scan_in"
            elif name in ("scan_en", "rst_n", "s_axi_aresetn"):
                value = "1'b1"
            else:
                value = "'0"
            connections.append(f"    .{name}({value})")
        elif name == "scan_out":
            connections.append("    .scan_out(scan_out)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append(f"""
  // Shift at {SHIFT_PERIOD_NS:g} ns: inputs change mid-cycle, outputs are read before each edge
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      early[chain] = 0;
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern = {{pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]}};
        scan_in[chain] = pattern[chain % 32] ^ pattern[(chain + 7) % 32];
      end
      shifted_in[cycle] = scan_in;
      #({SHIFT_PERIOD_NS / 2:g});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > LENGTH[chain]) begin
          if (scan_out[chain] !== (shifted_in[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("MISMATCH chain %0d before edge %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], shifted_in[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);
            end
          end
        end else if (scan_out[chain] !== 1'bx) begin
          early[chain]++;
        end
      end
      clk = 1'b1;
      #({SHIFT_PERIOD_NS / 2:g});
      clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d invert %0d checked %0d mismatches %0d known_early %0d", chain,
               LENGTH[chain], INVERT[chain], CYCLES - LENGTH[chain], errors[chain], early[chain]);
    end
    $finish;
  end

endmodule""")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def judge(log_text, lengths, inversions):
    failures = []
    seen = set()
    for line in log_text.splitlines():
        match = re.match(r"^CHAIN (\d+) length (\d+) invert (\d+) checked (\d+) mismatches (\d+) known_early (\d+)$", line)
        if not match:
            continue
        chain, length, invert, checked, mismatches, early = (int(value) for value in match.groups())
        seen.add(chain)
        if length != lengths[chain] or invert != inversions[chain] or checked < EXTRA_CYCLES:
            failures.append(f"chain {chain}: bench does not match the trace")
        if mismatches:
            failures.append(f"chain {chain}: {mismatches} of {checked} bits wrong at scan_out")
        if early:
            # Outputs start unknown, so a known bit before the chain length means a shorter path
            failures.append(f"chain {chain}: {early} known bits before {length} cycles")
    missing = sorted(set(range(len(lengths))) - seen)
    if missing:
        failures.append("no result for chains " + " ".join(str(chain) for chain in missing))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--submodule", action="append", default=[], help="netlist of a hardened child")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "scan.txt")
    lines = [f"{arguments.level}  {arguments.netlist}"]
    failures = []

    try:
        modules = parse_netlists([arguments.netlist] + arguments.submodule)
        if arguments.level not in modules:
            raise CheckError(f"module {arguments.level} not in {arguments.netlist}")
        module = modules[arguments.level]
        chain_count = module.ports.get("scan_in", ("", 0))[1]
        if chain_count == 0 or module.ports.get("scan_out", ("", 0))[1] != chain_count:
            raise CheckError("scan_in and scan_out are missing or differ in width")
        tracer = Tracer(modules)
        lengths = []
        inversions = []
        on_chains = 0
        for index in range(chain_count):
            length, inversion, flops = tracer.chain(arguments.level, index)
            lengths.append(length)
            inversions.append(inversion)
            on_chains += len(flops)
            lines.append(f"chain {index}: {length} flops, {'inverting' if inversion else 'not inverting'}")
            if length == 0:
                failures.append(f"chain {index} holds no flop")
        total = scan_flops(modules, arguments.level)
        lines.append(f"{on_chains} of {total} scan flops on the chains")
        if on_chains != total:
            failures.append(f"{total - on_chains} scan flops are on no chain")
    except CheckError as error:
        failures.append(str(error))
        lengths = []

    # Shift simulation
    if lengths:
        bench = os.path.join(arguments.out, "scan_shift_check.sv")
        write_bench(bench, module, lengths, inversions)
        files = os.path.join(arguments.out, "files.f")
        netlist_copy = os.path.join(arguments.out, "netlist.v")
        # The kit has models of its RVT cells only, and the other Vt flavours behave the same
        with open(netlist_copy, "w") as output:
            for path in [arguments.netlist] + arguments.submodule:
                output.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", open(path).read()))
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        memories = [os.path.join(root, "rtl", "memory", name) for name in sorted(os.listdir(os.path.join(root, "rtl", "memory")))]
        with open(files, "w") as output:
            output.write("\n".join(memories + [netlist_copy, bench]) + "\n")
        cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        log_path = os.path.join(arguments.out, "simulation.log")
        command = [os.path.join(root, "tools", "simulate_check.sh"), files, "scan_shift_check", "--cells", cells]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            log_text = open(log_path).read()
            if result.returncode != 0:
                failures.append(f"simulator exit {result.returncode}, see {log_path}")
            failures.extend(judge(log_text, lengths, inversions))
            lines.extend(line for line in log_text.splitlines() if line.startswith(("CHAIN", "MISMATCH")))
        except subprocess.TimeoutExpired:
            failures.append(f"simulation timed out after {arguments.timeout} s")
        except OSError as error:
            failures.append(f"simulator not started: {error}")

    for failure in failures:
        lines.append("SCAN CHECK FAIL: " + failure)
    if not failures:
        lines.append(f"SCAN CHECK PASS: {len(lengths)} chains shifted at {SHIFT_PERIOD_NS:g} ns")
    report = "\n".join(lines) + "\n"
    with open(report_path, "w") as output:
        output.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
