#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
MUXED_FLOP_CELL = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_\w+$")
# Buffers and inverters followed between two scan elements; the top's link from scan_in[4] to u_ch0 runs through
# 20 repeaters (route-top-24)
TRACE_DEPTH = 64


class TraceError(Exception):
    pass


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"scan shift: {message}", flush=True)


# Netlist reading

def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        character = text[index]

        # Copy an escaped identifier whole, up to its closing blank
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand_expression(expression, buses):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand_expression(part, buses))
        return bits
    if re.match(r"^\d+'[bB][01xXzZ]+$", expression):
        return ["const:" + bit for bit in expression.split("'")[1][1:]]
    name = strip_name(expression)
    if not expression.startswith("\\") and name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if header is None:
            raise TraceError(f"{self.path}: no module")
        self.module = header.group(1)
        body = text[header.end():]
        end = body.find("endmodule")
        if end < 0:
            raise TraceError(f"{self.path}: no endmodule")
        statements = split_statements(body[:end])
        for statement in statements[1:]:
            self.read_statement(statement)

    def read_statement(self, statement):
        statement = statement.strip()
        if not statement:
            return
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in split_top_level(declaration.group(5)):
                name = strip_name(name)
                if declaration.group(2):
                    self.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind != "wire":
                    self.ports[name] = (kind, self.buses.get(name))
            return
        if statement.startswith("assign"):
            raise TraceError(f"{self.path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            raise TraceError(f"{self.path}: unparsed statement: {statement[:80]}")
        cell = instance.group(1)
        name = strip_name(instance.group(2))
        pins = {}
        for connection in split_top_level(instance.group(3)):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if pin is None:
                raise TraceError(f"{self.path}: unparsed connection of {name}: {connection[:80]}")
            pins[pin.group(1)] = expand_expression(pin.group(2), self.buses)
        self.instances[name] = (cell, pins)

    def port_bits(self, name):
        kind, bus = self.ports[name]
        if bus is None:
            return [name]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    return statements


# Cell pin directions, read from the kit's models

def read_model_directions(paths):
    directions = {}
    keyword = re.compile(r"\b(input|output|inout)\b")
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}

            # Read ANSI port lists, where a direction holds until the next one
            kind = None
            for piece in header.split(","):
                found = keyword.findall(piece)
                if found:
                    kind = found[-1]
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
                if kind and words:
                    pins[words[-1]] = kind

            # Read the body's declarations
            for statement in body.split(";"):
                found = re.match(r"\s*(input|output|inout)\b(.*)$", statement, re.S)
                if not found:
                    continue
                for piece in found.group(2).split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
                    if words:
                        pins[words[-1]] = found.group(1)
            directions[name] = pins
        for name in re.findall(r"\bmodule\s+(\w+)\s*;", text):
            directions[name] = {}
    return directions


# Cell functions, read from the gate primitives of the kit's models

GATES = {"and", "or", "nand", "nor", "xor", "xnor", "not", "buf"}


def read_model_functions(paths):
    functions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, _, body = match.groups()
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            gates = []
            combinational = True
            for statement in body.split(";"):
                statement = statement.strip()
                found = re.match(r"^(\w+)\s*(?:#\s*\([^)]*\)\s*)?\((.*)\)$", statement, re.S)
                if not found or found.group(1) in ("input", "output", "wire", "reg", "inout"):
                    continue
                if found.group(1) not in GATES:
                    combinational = False
                    break
                terms = [term.strip() for term in found.group(2).split(",")]
                gates.append((found.group(1), terms[0], terms[1:]))
            if combinational and gates:
                functions[name] = gates
    return functions


def gate_value(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return value if value is None or kind == "buf" else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (1 if None not in values else None)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (0 if None not in values else None)
    else:
        value = None if None in values else sum(values) % 2
    if value is None or kind in ("and", "or", "xor"):
        return value
    return 1 - value


def cell_outputs(gates, inputs):
    # Evaluate the gates in three values (0, 1, None for unknown) until nothing changes
    values = dict(inputs)
    values["1'b1"], values["1'b0"] = 1, 0
    for _ in range(len(gates) + 1):
        changed = False
        for kind, output, terms in gates:
            value = gate_value(kind, [values.get(term) for term in terms])
            if values.get(output) != value:
                values[output] = value
                changed = True
        if not changed:
            break
    return values


# Chain tracing

class Level:
    def __init__(self, netlist, chain_file, directions, functions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.blocks = blocks
        self.loads = {}
        self.listed = read_chain_file(chain_file)
        self.listed_names = {name for names in self.listed.values() for name in names}
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            raise TraceError(f"{netlist.path}: no scan_in or scan_out port")
        self.scan_outputs = set(netlist.port_bits("scan_out"))
        self.index_loads()
        self.find_shift_constants()

    def direction(self, cell, pin):
        if cell in self.blocks:
            kind, _ = self.blocks[cell].netlist.ports.get(pin, (None, None))
            return kind
        if cell not in self.directions:
            raise TraceError(f"no model gives the pins of {cell}")
        return self.directions[cell].get(pin)

    def index_loads(self):
        for name, (cell, pins) in self.netlist.instances.items():
            for pin, bits in pins.items():
                kind = self.direction(cell, pin)
                if kind is None:
                    raise TraceError(f"{name} ({cell}) has no pin {pin} in its model")
                if kind != "input":
                    continue
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - position))

    def find_shift_constants(self):
        # Propagate the shift's constants (scan_en and test_mode high) through the logic. The routed repair renames
        # the scan muxes, swaps their inputs and merges them with the logic around them, so the shift path is found
        # by its function: a path through cells whose other inputs these constants fix
        self.constant = {}
        pending = []
        for port in ("scan_en", "test_mode"):
            if port in self.netlist.ports:
                for bit in self.netlist.port_bits(port):
                    self.constant[bit] = 1
                    pending.append(bit)
        cells = [name for name, (cell, _) in self.netlist.instances.items() if cell in self.functions]
        while True:
            for name in cells:
                self.settle(name, pending)
            if not pending:
                break
            cells = []
            for net in pending:
                cells.extend(name for name, _, _ in self.loads.get(net, []) if self.netlist.instances[name][0] in self.functions)
            pending = []

    def settle(self, name, pending):
        cell, pins = self.netlist.instances[name]
        values = cell_outputs(self.functions[cell], self.pin_values(pins))
        for pin, bits in pins.items():
            if self.direction(cell, pin) == "output" and values.get(pin) is not None and bits[0] not in self.constant:
                self.constant[bits[0]] = values[pin]
                pending.append(bits[0])

    def pin_values(self, pins):
        values = {}
        for pin, bits in pins.items():
            net = bits[0]
            values[pin] = int(net[-1]) if net in ("const:0", "const:1") else self.constant.get(net)
        return values

    def passes(self, name, shift):
        # Give each output of a cell that follows the shifted value under the shift's constants, with its
        # inversion. Every input on the shift path takes the shifted value, since the repair may feed it to a
        # cell twice (a mux split into an AND-OR pair that joins again)
        cell, pins = self.netlist.instances[name]
        results = []
        for value in (0, 1):
            values = self.pin_values(pins)
            for pin, bits in pins.items():
                if bits[0] in shift and self.direction(cell, pin) == "input":
                    values[pin] = value ^ (shift[bits[0]] % 2)
            results.append(cell_outputs(self.functions[cell], values))
        low, high = results
        found = []
        for output, bits in pins.items():
            if self.direction(cell, output) != "output":
                continue
            if low.get(output) is not None and high.get(output) is not None and low[output] != high[output]:
                found.append((bits[0], low[output]))
        return found

    def output_net(self, name, pin, bit=0):
        cell, pins = self.netlist.instances[name]
        if pin not in pins:
            return None
        bits = pins[pin]
        return bits[len(bits) - 1 - bit]

    def next_stages(self, net):
        # Follow the shift path from a net to every scan element that it reaches
        found = []
        shift = {net: 0}
        frontier = [net]
        for _ in range(TRACE_DEPTH):
            following = []
            for current in frontier:
                inversions = shift[current]
                if current in self.scan_outputs:
                    found.append(("port", current, inversions))
                for name, pin, bit in self.loads.get(current, []):
                    cell, _ = self.netlist.instances[name]
                    if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                        found.append(("flop", name, inversions))
                    elif MUXED_FLOP_CELL.match(cell) and pin == "D" and name in self.listed_names:
                        found.append(("muxed", name, inversions))
                    elif cell in self.blocks and pin == "scan_in":
                        found.append(("block", (name, bit), inversions))
                    elif cell in self.functions:
                        for output, inverted in self.passes(name, shift):
                            if output not in shift:
                                shift[output] = inverted
                                following.append(output)
            frontier = following
            if not frontier:
                break
        return found

    def trace(self, chain):
        stages = []
        own = []
        inversions = 0
        net = f"scan_in[{chain}]"
        if net not in self.netlist.port_bits("scan_in"):
            raise TraceError(f"chain {chain}: the netlist has no port {net}")
        while True:
            reached = self.next_stages(net)
            if len(reached) != 1:
                where = stages[-1] if stages else net
                if not reached:
                    raise TraceError(f"chain {chain}: the link after {where} (net {net}) reaches no scan element")
                names = ", ".join(str(item[1]) for item in reached[:4])
                raise TraceError(f"chain {chain}: the link after {where} (net {net}) forks to {names}")
            kind, target, path_inversions = reached[0]
            inversions += path_inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends on {target}")
                return stages, own, inversions
            if kind == "block":
                instance, block_chain = target
                block = self.blocks[self.netlist.instances[instance][0]]
                block_stages, block_inversions = block.traced[block_chain]
                self.via.setdefault(chain, []).append(f"{instance} chain {block_chain}")
                stages.extend(f"{instance}/{stage}" for stage in block_stages)
                inversions += block_inversions
                net = self.output_net(instance, "scan_out", block_chain)
                continue
            if len(stages) > 200000:
                raise TraceError(f"chain {chain} loops")
            cell, pins = self.netlist.instances[target]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"][0]
            elif "Q" in pins:
                net = pins["Q"][0]
            else:
                raise TraceError(f"chain {chain}: {target} has no output connected")
            stages.append(target)
            own.append(target)

    def trace_all(self):
        self.traced = {}
        self.via = {}
        chains = len(self.netlist.port_bits("scan_in"))
        for chain in range(chains):
            stages, own, inversions = self.trace(chain)
            listed = self.listed.get(chain, [])
            if own != listed:
                for position, (seen, expected) in enumerate(zip(own, listed)):
                    if seen != expected:
                        raise TraceError(f"chain {chain}: stage {position} is {seen} in the netlist "
                                         f"and {expected} in the chain file")
                raise TraceError(f"chain {chain}: {len(own)} stages in the netlist, {len(listed)} in the chain file")
            self.traced[chain] = (stages, inversions)
        extra = set(self.listed) - set(self.traced)
        if extra:
            raise TraceError(f"the chain file lists chains {sorted(extra)}, which have no scan_in port")
        return self.traced


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise TraceError(f"{path}:{number}: unparsed line: {line}")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise TraceError(f"{path}: no chain")
    return chains


# Testbench writing

def write_testbench(path, level, traced, pattern_length, scan_clocks, resets, seed, hold_clears):
    netlist = level.netlist
    chains = sorted(traced)
    lengths = [len(traced[chain][0]) for chain in chains]
    inversions = [traced[chain][1] % 2 for chain in chains]
    cycles = max(lengths) + pattern_length
    generator = random.Random(seed)
    patterns = []
    for chain in chains:
        # Start each pattern with both levels held and both edges, then random bits
        bits = [0, 0, 1, 1, 0, 1] + [generator.randint(0, 1) for _ in range(cycles - 6)]
        patterns.append(bits)

    lines = ["// Scan shift testbench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int PATTERN = {pattern_length};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real PERIOD = 10.0;")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  bit invert [CHAINS] = '{{{', '.join(map(str, inversions))}}};")
    lines.append("  bit [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  logic [CYCLES-1:0] seen [CHAINS];")
    lines.append("")

    # Declare a variable for every input and a wire for every output
    connections = []
    for port, (kind, bus) in netlist.ports.items():
        width = "" if bus is None else f"[{bus[0]}:{bus[1]}] "
        if kind == "input":
            lines.append(f"  logic {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("  logic scan_clock = 1'b0;")
    lines.append("  bit hold_clears = 1'b0;")
    lines.append("")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Run the scan clock")
    lines.append("  always #(PERIOD / 2) scan_clock = ~scan_clock;")
    for clock in scan_clocks:
        lines.append(f"  assign {clock} = scan_clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int failures;")
    lines.append("    int delay;")
    for index, bits in enumerate(patterns):
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    pattern[{index}] = {cycles}'b{value};")
    lines.append("")
    lines.append("    // Hold every input idle, test mode and shift on, resets asserted")
    for port, (kind, bus) in netlist.ports.items():
        if kind != "input" or port in scan_clocks:
            continue
        if port in ("test_mode", "scan_en"):
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("    repeat (16) @(negedge scan_clock);")
    lines.append("")
    lines.append("    // Release the resets and let the clock muxes settle on the scan clock")
    for reset in resets:
        lines.append(f"    {reset} = '1;")
    lines.append("    repeat (16) @(negedge scan_clock);")
    if hold_clears:
        lines.append("")
        lines.append("    // Hold every clear and preset inactive from here on, as a reset bypass in test mode would")
        lines.append("    $display(\"scan shift: holding every clear and preset inactive\");")
        lines.append("    hold_clears = 1'b1;")
    lines.append("")
    lines.append("    // Shift, sampling each output before the next input bit goes in")
    lines.append(f"    $display(\"scan shift: shifting %0d cycles through %0d chains\", CYCLES, CHAINS);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge scan_clock);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        seen[chain][cycle] = scan_out[chain];")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append("      if (cycle % 1000 == 999) $display(\"scan shift: %0d cycles shifted\", cycle + 1);")
    lines.append("    end")
    lines.append("")
    lines.append("    // Compare each chain's output with its input, delayed by its length")
    lines.append("    failures = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      int wrong;")
    lines.append("      int unknown;")
    lines.append("      wrong = 0;")
    lines.append("      unknown = 0;")
    lines.append("      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin")
    lines.append("        logic out_bit;")
    lines.append("        out_bit = seen[chain][bit_index + length[chain]];")
    lines.append("        if (out_bit !== 1'b0 && out_bit !== 1'b1) unknown++;")
    lines.append("        else if (out_bit !== (pattern[chain][bit_index] ^ invert[chain])) wrong++;")
    lines.append("      end")
    lines.append("      if (wrong == 0 && unknown == 0) begin")
    lines.append("        $display(\"scan shift: chain %0d length %0d inverted %0d PASS\", chain, length[chain], invert[chain]);")
    lines.append("      end else begin")
    lines.append("        failures++;")
    lines.append("        delay = -1;")
    lines.append("        for (int trial = 1; trial + PATTERN <= CYCLES && delay < 0; trial++) begin")
    lines.append("          int misses;")
    lines.append("          misses = 0;")
    lines.append("          for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin")
    lines.append("            if (seen[chain][bit_index + trial] !== (pattern[chain][bit_index] ^ invert[chain])) misses++;")
    lines.append("          end")
    lines.append("          if (misses == 0) delay = trial;")
    lines.append("        end")
    lines.append("        $display(\"scan shift: chain %0d length %0d inverted %0d FAIL: %0d of %0d bits wrong, %0d unknown, pattern found after %0d cycles (-1: nowhere)\",")
    lines.append("                 chain, length[chain], invert[chain], wrong, PATTERN, unknown, delay);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (failures != 0) begin")
    lines.append("      $error(\"scan shift: %0d of %0d chains failed\", failures, CHAINS);")
    lines.append("    end")
    lines.append("    $display(\"scan shift: %0d passed, %0d failed\", CHAINS - failures, failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Cell models for the netlist's threshold flavours

def write_cell_models(work, kit_folder, cells, hold_clears):
    kit_files = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit_folder) / "empty.v"]
    for path in kit_files:
        if not path.is_file():
            raise TraceError(f"missing cell models: {path}")
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell} - {"R"})

    # Delay every register and latch output by 10 ps. Without it, a flop whose clock passes one more gate
    # than its neighbour's (a clock gate, the mux) takes the neighbour's new value in the same edge.
    model_files = []
    for path in kit_files:
        text = path.read_text()
        if "_SEQ_" in path.name:
            text, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", text)
            if count == 0:
                raise TraceError(f"{path}: no register output found to delay")
            if hold_clears:
                text, count = re.subn(r"\bnot\s*\((int_fwire_[rs]),\s*(delayed_(RESETN|SETN))\)",
                                      r"not (\1, \2 | scan_shift_tb.hold_clears)", text)
                if count == 0:
                    raise TraceError(f"{path}: no clear or preset found to hold")
        for flavour in ["R"] + flavours:
            copy = Path(work) / f"{path.stem}_{flavour}.v"
            copy.write_text(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
            model_files.append(str(copy))
    return model_files


def snapshot(path, work, role):
    copy = Path(work) / f"{role}_{Path(path).name}"
    shutil.copyfile(path, copy)
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST,CHAINS",
                        help="placed netlist and chain file of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's standard cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-clock", action="append", default=[], help="input driven by the scan clock")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--pattern", type=int, default=256, help="bits checked at each chain's output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-clears", action="store_true",
                        help="diagnosis: hold every flop's clear and preset inactive while shifting")
    parser.add_argument("--simulate", required=True, help="simulator command; {files} and {top} are filled in")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [arguments.netlist, arguments.chains] + arguments.model:
            if not Path(path).is_file():
                raise TraceError(f"missing file {path}")

        # Copy the inputs first, so that a layout run that rewrites them cannot mix two versions
        arguments.netlist = snapshot(arguments.netlist, work, "netlist")
        arguments.chains = snapshot(arguments.chains, work, "chains")
        blocks_copied = []
        for number, entry in enumerate(arguments.block):
            if "," not in entry:
                raise TraceError(f"--block wants NETLIST,CHAINS, not {entry}")
            block_path, block_chains = entry.split(",", 1)
            for path in (block_path, block_chains):
                if not Path(path).is_file():
                    raise TraceError(f"missing file {path}")
            blocks_copied.append(snapshot(block_path, work, f"block{number}_netlist") + "," +
                                 snapshot(block_chains, work, f"block{number}_chains"))
        arguments.block = blocks_copied

        # Read the netlists and the pins of every cell
        note(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        block_netlists = []
        for entry in arguments.block:
            block_path, block_chains = entry.split(",", 1)
            note(f"reading {block_path}")
            block_netlists.append((Netlist(block_path), block_chains))
        cells = set(cell for cell, _ in netlist.instances.values())
        for block_netlist, _ in block_netlists:
            cells |= set(cell for cell, _ in block_netlist.instances.values())
        model_files = write_cell_models(work, arguments.cells, cells, arguments.hold_clears)
        directions = read_model_directions(model_files + arguments.model)
        functions = read_model_functions(model_files)

        # Trace the blocks' chains first, then the level's own
        blocks = {}
        for block_netlist, block_chains in block_netlists:
            block = Level(block_netlist, block_chains, directions, functions, {})
            block.trace_all()
            blocks[block_netlist.module] = block
            for chain, (stages, inversions) in sorted(block.traced.items()):
                note(f"{block_netlist.module} chain {chain}: {len(stages)} stages, {inversions} inversions, traced")
        level = Level(netlist, arguments.chains, directions, functions, blocks)
        traced = level.trace_all()
        for chain, (stages, inversions) in sorted(traced.items()):
            through = "".join(f", through {item}" for item in level.via.get(chain, []))
            note(f"{netlist.module} chain {chain}: {len(stages)} stages, {inversions} inversions{through}, traced")
        missing = sorted(cells - set(directions) - set(blocks))
        if missing:
            raise TraceError(f"no model for cells {', '.join(missing[:8])}")
    except TraceError as error:
        fail(str(error))

    # Write the testbench and its file list, then simulate
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, level, traced, arguments.pattern, arguments.scan_clock, arguments.reset, arguments.seed,
                    arguments.hold_clears)
    files = work / "files.f"
    sources = model_files + arguments.model
    sources += [str(Path(entry.split(",")[0]).resolve()) for entry in arguments.block]
    sources += [str(Path(arguments.netlist).resolve()), str(testbench.resolve())]
    files.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    command = shlex.split(arguments.simulate.replace("{files}", str(files)).replace("{top}", "scan_shift_tb"))
    note(f"simulating: {' '.join(command)}")
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        status = process.wait()

    # Accept only a clean exit with a pass line for every chain
    log_text = log_path.read_text()
    passed = set(int(chain) for chain in re.findall(r"scan shift: chain (\d+) length \d+ inverted \d PASS", log_text))
    failed = set(int(chain) for chain in re.findall(r"scan shift: chain (\d+) length \d+ inverted \d FAIL", log_text))
    if status != 0 or failed or passed != set(traced):
        fail(f"simulation exit {status}, {len(passed)} of {len(traced)} chains passed, {len(failed)} failed")
    if arguments.hold_clears:
        note(f"diagnosis only: {len(passed)} chains of {netlist.module} shift their pattern with every clear held")
    else:
        note(f"PASS: {len(passed)} chains of {netlist.module} shift their pattern")


if __name__ == "__main__":
    main()
