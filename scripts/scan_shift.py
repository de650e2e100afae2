#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
CLOCK_PERIOD_NS = 10
EXTRA_BITS = 16

# longest chain allowed, against the mean of the level's chains
BALANCE_LIMIT = 1.2

# spare cells, which no chain holds (the plan's section on spare cells)
SPARE_CELL = re.compile(r"^\\?spare_\d{3}_")

started = time.time()


def report(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Liberty expressions

class Expression:
    """Boolean function of a Liberty pin, ff or latch group."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    """Pins and role of one library cell."""

    def __init__(self, name, text):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.invert = 0
        starts = [match for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                self.inputs.append(match.group(1))
            elif direction.group(1) == "output":
                self.outputs.append(match.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function:
                    self.functions[match.group(1)] = Expression(function.group(1))
        if "clock_gating_integrated_cell" in text:
            self.classify_clock_gate()
        elif re.search(r"\bff\s*\(", text):
            self.classify_flop(text)
        elif re.search(r"\blatch\s*\(", text):
            self.kind = "latch"
        elif len(self.inputs) == 1 and len(self.outputs) == 1 and self.outputs[0] in self.functions:
            self.classify_buffer()

    def classify_buffer(self):
        function = self.functions[self.outputs[0]]
        values = [function.evaluate({self.inputs[0]: bit}) for bit in (0, 1)]
        if values == [0, 1]:
            self.kind = "buffer"
        elif values == [1, 0]:
            self.kind = "buffer"
            self.invert = 1

    def classify_clock_gate(self):
        if sorted(self.inputs) != ["CLK", "ENA", "SE"] or self.outputs != ["GCLK"]:
            raise ValueError(f"{self.name}: clock gate pins {self.inputs} {self.outputs}")
        self.kind = "clock_gate"
        self.clock = "CLK"

    def classify_flop(self, text):
        group = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group.group(3))
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", group.group(3))
        self.kind = "flop"
        self.clock = clocked_on.group(1).strip()
        if "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1:
            return

        # Find the polarity from SI to the output with SE high, for every D.
        state, complement = group.group(1), group.group(2)
        next_function = Expression(next_state.group(1))
        output = self.outputs[0]
        polarity = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {"D": data, "SI": scan, "SE": 1}
                stored = next_function.evaluate(values)
                seen = self.functions[output].evaluate({state: stored, complement: 1 - stored})
                polarity.add(seen ^ scan)
        if len(polarity) == 1:
            self.kind = "scan_flop"
            self.invert = polarity.pop()
            self.output = output


def read_cells(names, lib_dir):
    """Find each cell in the typical Liberty files and note its file."""
    cells = {}
    files = {}
    wanted = set(names)
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib*"))):
        if "SRAM" in os.path.basename(path) or not wanted:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            if match.group(1) not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = Cell(match.group(1), text[match.end():end])
            files.setdefault(path, []).append(match.group(1))
            wanted.discard(match.group(1))
    return cells, files, wanted


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Ports, instances and assignments of one flat module."""

    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.name = None
        while self.position < len(self.tokens):
            if self.take() == "module":
                name = self.take()
                if top is None or name == top:
                    self.name = name
                    self.read_module()
                    return
                self.skip_to("endmodule")

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, token):
        while self.take() != token:
            pass

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.take()
        lsb = int(self.take())
        self.take()
        return (msb, lsb)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.read_expression()
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            return [token]
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take()
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take()
            return [f"{name}[{first}]"]
        return self.bits(name)

    def read_module(self):
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.read_range()
                while True:
                    name = self.take()
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        self.ranges[name] = width
                    if token != "wire":
                        self.ports[name] = token
                        self.order.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.read_expression()
                self.take()
                right = self.read_expression()
                self.take()
                self.assigns += list(zip(left, right))
            else:
                cell = token
                name = self.take()
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                self.take()
                while self.peek() != ")":
                    if self.take() == ".":
                        pin = self.take()
                        self.take()
                        pins[pin] = [] if self.peek() == ")" else self.read_expression()
                        self.take()
                self.take()
                self.take()
                self.instances.append((cell, name, pins))

    def port_bits(self, direction):
        return [bit for name in self.order if self.ports[name] == direction for bit in self.bits(name)]


class Graph:
    """Drivers and loads of every net, with assigned nets joined."""

    def __init__(self, netlist, cells, partitions):
        self.parent = {}
        for left, right in netlist.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for bit in netlist.port_bits("input"):
            self.driver[self.find(bit)] = ("port", bit)
        for bit in netlist.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("port", bit))
        for cell, name, pins in netlist.instances:
            library = cells.get(cell)
            partition = partitions.get(cell)

            # Split the bus pins of a partition into single bits.
            if partition is not None:
                split = {}
                for pin, bits in pins.items():
                    for index, bit in enumerate(partition.netlist.bits(pin)):
                        if index < len(bits):
                            split[bit] = [bits[index]]
                pins = split
            self.instances[name] = (cell, pins)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if library is not None and pin in library.outputs:
                    self.driver[net] = (name, pin)
                elif partition is not None and partition.netlist.ports.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


def trace_back(graph, cells, net, through_gates):
    """Follow a net back through buffers (and clock gates) to its source."""
    invert = 0
    gates = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = graph.driver.get(net)
        if source is None:
            return None, invert, gates
        name, pin = source
        if name == "port":
            return pin, invert, gates
        cell = cells.get(graph.instances[name][0])
        if cell is None:
            return None, invert, gates
        if cell.kind == "buffer":
            invert ^= cell.invert
            net = graph.net(name, cell.inputs[0])
        elif cell.kind == "clock_gate" and through_gates:
            gates += 1
            net = graph.net(name, cell.clock)
        else:
            return f"{name}/{pin}", invert, gates
    return None, invert, gates


def trace_forward(graph, cells, partitions, net):
    """List the scan inputs and scan_out ports that a net reaches through buffers."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, invert))
                continue
            cell_name = graph.instances[name][0]
            if cell_name in partitions and pin.startswith("scan_in["):
                reached.append(("partition", (name, pin), invert))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                continue
            if cell.kind == "scan_flop" and pin == "SI":
                reached.append(("flop", name, invert))
            elif cell.kind == "buffer" and pin == cell.inputs[0]:
                stack.append((graph.net(name, cell.outputs[0]), invert ^ cell.invert))
    return reached


class Chain:
    """Length, polarity and clocks of one traced chain."""

    def __init__(self, index):
        self.index = index
        self.length = 0
        self.flops = []
        self.invert = 0
        self.clocks = set()
        self.problem = None


def trace_chain(graph, cells, partitions, index):
    """Walk one chain from scan_in to scan_out and check every flop on it."""
    chain = Chain(index)
    net = graph.find(f"scan_in[{index}]")
    visited = set()
    where = f"scan_in[{index}]"
    while True:
        reached = trace_forward(graph, cells, partitions, net)
        if len(reached) != 1:
            places = ", ".join(str(item[1]) for item in reached) or "nothing"
            chain.problem = f"after {where} the chain reaches {places}"
            return chain
        kind, name, path_invert = reached[0]
        chain.invert ^= path_invert
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.problem = f"the chain ends at {name}"
            return chain
        if kind == "partition":
            instance, pin = name
            sub = partitions[graph.instances[instance][0]].chains[int(pin[8:-1])]
            if sub.problem:
                chain.problem = f"{instance}/{pin}: {sub.problem}"
                return chain
            checks = [("scan_en", "scan_en")] + [(port, None) for port in sub.clocks]
            for port, expected in checks:
                source, source_invert, _ = trace_back(graph, cells, graph.net(instance, port), True)
                if source_invert or (source != expected if expected else source not in graph.clock_ports):
                    chain.problem = f"{port} of {instance} comes from {source or 'nothing'}"
                    return chain
                if expected is None:
                    chain.clocks.add(source)
            chain.length += sub.length
            chain.invert ^= sub.invert
            where = f"{instance}/scan_out[{pin[8:-1]}]"
            net = graph.net(instance, f"scan_out[{pin[8:-1]}]")
            continue
        if name in visited:
            chain.problem = f"the chain loops at {name}"
            return chain
        visited.add(name)
        chain.flops.append(name)
        chain.length += 1
        cell = cells[graph.instances[name][0]]
        chain.invert ^= cell.invert
        where = name

        # Check that scan_en reaches SE unchanged and that a clock port drives CLK.
        enable, enable_invert, _ = trace_back(graph, cells, graph.net(name, "SE"), False)
        if enable != "scan_en" or enable_invert:
            chain.problem = f"SE of {name} comes from {enable or 'nothing'}"
            return chain
        clock, clock_invert, _ = trace_back(graph, cells, graph.net(name, cell.clock), True)
        if clock is None or clock not in graph.clock_ports or clock_invert:
            chain.problem = f"CLK of {name} comes from {clock or 'nothing'}" + (" inverted" if clock_invert else "")
            return chain
        chain.clocks.add(clock)
        net = graph.net(name, cell.output)


def trace_level(level, netlist, cells, partitions):
    """Trace every chain of a level, and note its flops that no chain holds."""
    graph = Graph(netlist, cells, partitions)
    graph.clock_ports = set()
    inputs = set(netlist.port_bits("input"))
    for cell_name, name, pins in netlist.instances:
        cell = cells.get(cell_name)
        clock_pins = []
        if cell is not None and cell.kind in ("scan_flop", "flop"):
            clock_pins = [cell.clock]
        elif cell_name in partitions:
            clock_pins = sorted(partitions[cell_name].clock_ports)
        for pin in clock_pins:
            source, _, _ = trace_back(graph, cells, graph.net(name, pin), True)
            if source in inputs:
                graph.clock_ports.add(source)
    chains = {}
    for bit in netlist.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        chain = trace_chain(graph, cells, partitions, index)
        if chain.problem is None and len(chain.clocks) > 1:
            chain.problem = f"the chain mixes the clocks {', '.join(sorted(chain.clocks))}"
        chains[index] = chain
    # Spare flops stay out of the chains; the spare-cell check holds them.
    scan_flops = sum(1 for cell, name, _ in netlist.instances
                     if cell in cells and cells[cell].kind == "scan_flop" and not SPARE_CELL.match(name))
    chained = sum(len(chain.flops) for chain in chains.values())
    return graph, chains, scan_flops - chained


class Partition:
    """A hardened level that the netlist instantiates, traced on its own."""

    def __init__(self, path, netlist, chains, clock_ports):
        self.path = path
        self.netlist = netlist
        self.chains = chains
        self.clock_ports = clock_ports


# Models and testbench

CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(out, cells, files, physical):
    """Write the cells' models from their Liberty functions, clock gates by hand."""
    library = [name for name, cell in cells.items() if cell.kind != "clock_gate"]
    script = os.path.join(out, "models.ys")
    with open(script, "w") as handle:
        for path in files:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}\n")
        handle.write("select " + " ".join(sorted(library)) + "\n")
        handle.write(f"write_verilog -noattr -selected {out}/cells.v\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    with open(os.path.join(out, "clock_gates.v"), "w") as handle:
        handle.write("// Clock gate and physical cell models\n")
        for name in sorted(name for name, cell in cells.items() if cell.kind == "clock_gate"):
            handle.write(CLOCK_GATE_MODEL.format(name=name))
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n")
    return [os.path.join(out, "cells.v"), os.path.join(out, "clock_gates.v")]


def write_testbench(path, netlist, chains, clock_ports):
    seeds = [(0x1234567 + 0x9E3779B9 * (index + 1)) & 0xFFFFFFFF or 1 for index in range(len(chains))]
    cycles = max(2 * length + EXTRA_BITS for _, length, _ in chains)
    # Hold the active-low resets off, because a reset also opens the clock
    # gates and would hide a gate that scan_en does not open.
    connections = []
    for name in netlist.order:
        direction = netlist.ports[name]
        if name in clock_ports:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input" and name.endswith("_n"):
            connections.append(f".{name}('1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    width = len(netlist.bits("scan_in"))
    lines = [
        f"// Scan shift testbench of {netlist.name}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int PORT [CHAINS] = '{" + ", ".join(str(chain) for chain, _, _ in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(invert) for _, _, invert in chains) + "};",
        "  localparam logic [31:0] SEED [CHAINS] = '{" + ", ".join(f"32'h{seed:08x}" for seed in seeds) + "};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  logic [31:0] feed [CHAINS];",
        "  logic [31:0] expected [CHAINS];",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "  int cycle = 0;",
        "",
        f"  {netlist.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        f"  always #{CLOCK_PERIOD_NS // 2} clock = ~clock;",
        "",
        "  function automatic logic [31:0] step(input logic [31:0] state);",
        "    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int n = 0; n < CHAINS; n++) begin",
        "      feed[n] = SEED[n];",
        "      expected[n] = SEED[n];",
        "      errors[n] = 0;",
        "      checked[n] = 0;",
        "    end",
        "  end",
        "",
        "  // Compare and drive on the falling edge, so that every chain has shifted",
        "  // once per rising edge since its first bit went in.",
        "  always @(negedge clock) begin",
        "    for (int n = 0; n < CHAINS; n++) begin",
        "      if (cycle >= LENGTH[n] && cycle < 2 * LENGTH[n] + " + str(EXTRA_BITS) + ") begin",
        "        checked[n]++;",
        "        if (scan_out[PORT[n]] !== (expected[n][31] ^ INVERT[n])) begin",
        "          if (errors[n] == 0)",
        "            $display(\"MISMATCH chain %0d at cycle %0d: scan_out %b, expected %b\", PORT[n], cycle, scan_out[PORT[n]], expected[n][31] ^ INVERT[n]);",
        "          errors[n]++;",
        "        end",
        "        expected[n] = step(expected[n]);",
        "      end",
        "      if (cycle < LENGTH[n] + " + str(EXTRA_BITS) + ") begin",
        "        scan_in[PORT[n]] <= feed[n][31];",
        "        feed[n] = step(feed[n]);",
        "      end else begin",
        "        scan_in[PORT[n]] <= 1'b0;",
        "      end",
        "    end",
        "    cycle++;",
        "    if (cycle % 1000 == 0)",
        "      $display(\"cycle %0d of %0d\", cycle, CYCLES);",
        "    if (cycle == CYCLES) begin",
        "      for (int n = 0; n < CHAINS; n++)",
        "        $display(\"CHAIN %0d checked %0d errors %0d\", PORT[n], checked[n], errors[n]);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def write_netlist_from_def(out, level, def_file, lefs):
    """Write a Verilog netlist from the final DEF with OpenROAD."""
    netlist = os.path.join(out, f"{level}.v")
    script = os.path.join(out, "write_netlist.tcl")
    lef_dir = os.path.join(PLATFORM, "lef")
    with open(script, "w") as handle:
        handle.write(f"read_lef {lef_dir}/asap7_tech_1x_201209.lef\n")
        for vt in ("L", "R", "SL"):
            handle.write(f"read_lef {lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef\n")
        for lef in lefs:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {def_file}\n")
        handle.write(f"write_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"{level}: OpenROAD could not write a netlist from {def_file}: {result.stdout[-400:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, read when the netlist is missing")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a macro or partition for the DEF")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition that the level holds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib-dir", default=os.path.join(PLATFORM, "lib/NLDM"))
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    level = options.level
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # Read the netlist, or write one from the DEF.
    netlist_file = options.netlist
    if not os.path.exists(netlist_file):
        if not options.def_file or not os.path.exists(options.def_file):
            fail(f"{level}: neither {netlist_file} nor a final DEF exists")
        report(f"{level}: no netlist, writing one from {options.def_file}")
        netlist_file = write_netlist_from_def(out, level, options.def_file, options.lef)
    for path in options.macro + options.partition:
        if not os.path.exists(path):
            fail(f"{level}: {path} not found")
    report(f"{level}: reading {netlist_file}")
    netlist = Netlist(netlist_file, level)
    if netlist.name is None:
        fail(f"{level}: no module {level} in {netlist_file}")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"{level}: no port {port}")
    partition_netlists = {}
    for path in options.partition:
        report(f"{level}: reading the partition {path}")
        sub = Netlist(path, None)
        partition_netlists[sub.name] = (path, sub)
    used = {cell for cell, _, _ in netlist.instances}
    connected = {cell for cell, _, pins in netlist.instances if pins}
    for _, sub in partition_netlists.values():
        used |= {cell for cell, _, _ in sub.instances}
        connected |= {cell for cell, _, pins in sub.instances if pins}

    # Leave taps and fill, which connect to nothing, to empty models.
    physical = used - connected
    report(f"{level}: {len(netlist.instances)} instances, {len(used)} cell types with the partitions")

    # Look the cells up in the Liberty files.
    macros = {os.path.splitext(os.path.basename(model))[0] for model in options.macro}
    cells, files, missing = read_cells(sorted(connected - macros - set(partition_netlists)), options.lib_dir)
    if missing:
        fail(f"{level}: no model for {', '.join(sorted(missing))}")
    kinds = {}
    for cell in cells.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    report(f"{level}: cell types by role " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for cell in cells.values():
        if cell.kind == "flop" and re.match(r"SDF", cell.name):
            fail(f"{level}: cannot find the scan path of {cell.name}")

    # Trace the partitions' chains, then the level's, through the partitions.
    partitions = {}
    for name, (path, sub) in partition_netlists.items():
        graph, chains, _ = trace_level(name, sub, cells, {})
        partitions[name] = Partition(path, sub, chains, graph.clock_ports)
        report(f"{level}: partition {name} chains " + ", ".join(
            f"{index} {'broken' if chain.problem else chain.length}" for index, chain in sorted(chains.items())))
    graph, chains, unchained = trace_level(level, netlist, cells, partitions)
    report(f"{level}: clock ports {', '.join(sorted(graph.clock_ports)) or 'none'}")
    traced = []
    for index, chain in sorted(chains.items()):
        if chain.problem:
            print(f"FAIL: {level} chain {index}: {chain.problem}", flush=True)
            continue
        report(f"{level}: chain {index} has {chain.length} flops ({len(chain.flops)} of this level) on "
               f"{', '.join(sorted(chain.clocks)) or 'no clock'}, {'inverting' if chain.invert else 'not inverting'}")
        traced.append((index, chain.length, chain.invert))
    if unchained:
        print(f"FAIL: {level}: {unchained} scan flops of this level are on no chain", flush=True)

    # Simulate the chains that could be traced.
    results = {index: (chain.length, "FAIL") for index, chain in chains.items()}
    if traced:
        models = write_models(out, cells, files, physical)
        testbench = os.path.join(out, "scan_shift_tb.sv")
        cycles = write_testbench(testbench, netlist, traced, {bit.split("[")[0] for bit in graph.clock_ports})
        report(f"{level}: building the simulation of {cycles} cycles with Verilator")
        build = os.path.join(out, "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--build-jobs", str(options.threads),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
                   testbench, *models, *options.macro, *options.partition, netlist_file]
        with open(os.path.join(out, "verilator.log"), "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            fail(f"{level}: Verilator failed, see {out}/verilator.log")
        report(f"{level}: running the simulation")
        simulation = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True)
        with open(os.path.join(out, "simulation.log"), "w") as log:
            log.write(simulation.stdout + simulation.stderr)
        for line in simulation.stdout.splitlines():
            if line.startswith("MISMATCH"):
                print(f"{level}: {line}", flush=True)
        finished = {}
        for match in re.finditer(r"^CHAIN (\d+) checked (\d+) errors (\d+)$", simulation.stdout, re.M):
            finished[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        for index, length, _ in traced:
            checked, errors = finished.get(index, (0, -1))
            good = simulation.returncode == 0 and errors == 0 and checked == length + EXTRA_BITS
            if errors < 0:
                print(f"FAIL: {level} chain {index}: the simulation did not finish", flush=True)
            elif not good:
                print(f"FAIL: {level} chain {index}: {errors} of {checked} bits wrong at scan_out", flush=True)
            results[index] = (length, "ok" if good else "FAIL")

    # Summarise one line a chain.
    for index in sorted(results):
        length, verdict = results[index]
        print(f"SCAN_CHAIN {level} {index} {length} {verdict}", flush=True)

    # Hold the longest chain to the limit, since it sets the shift time.
    balanced = True
    if traced:
        total = sum(length for _, length, _ in traced)
        limit = BALANCE_LIMIT * total / len(traced)
        index, longest, _ = max(traced, key=lambda chain: chain[1])
        print(f"SCAN_BALANCE {level} longest {longest} limit {limit:.1f} total {total} chains {len(traced)}", flush=True)
        if longest > limit:
            print(f"FAIL: {level} chain {index} holds {longest} flops, over {BALANCE_LIMIT} x {total} / {len(traced)} = {limit:.1f}",
                  flush=True)
            balanced = False
    report(f"{level}: done")
    if any(verdict != "ok" for _, verdict in results.values()) or unchained or not results or not balanced:
        sys.exit(1)


if __name__ == "__main__":
    main()
