import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
KIT_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM_MODEL = ROOT / "tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"

# chains of the top by clock root, the partitions' chains by instance
TOP_CHAINS = {
    "core_clk": 4,
    "u_clock_divider/u_ctrl_clock_mux/u_mux": 5,
    "sample_clk": 6,
    "pixel_clk": 7,
}
PARTITION_CHAINS = {f"u_partition{index}": index for index in range(4)}
CLOCK_PORTS = ("core_clk", "sample_clk", "pixel_clk")
HELD_HIGH = ("scan_mode", "scan_enable", "rst_n")
HALF_PERIOD_NS = 20
WINDOW = 1024

FLOP = """module {name} ({ports});
  output reg Q;{qn_decl}
  input CLK, D, RESET_B{scan_inputs};

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= {next_state};{qn_assign}
endmodule
"""

CLOCK_GATE = """module {name} ({ports});
  output GCLK;
  input CLK, GATE{scan_input};
  reg enable;

  always @(CLK or GATE{scan_sense})
    if (!CLK)
      enable = GATE{scan_term};

  assign GCLK = CLK & enable;
endmodule
"""

LATCH = """module {name} (Q, D, GATE_N, RESET_B);
  output reg Q;
  input D, GATE_N, RESET_B;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
endmodule
"""


class CheckError(Exception):
    pass


def sequential_models():
    models = {}
    for scan in (True, False):
        for width in (1, 2):
            for complement in (True, False):
                name = f"sg13g2_{'s' if scan else ''}dfrbp{'' if complement else 'q'}_{width}"
                ports = ["Q"] + (["Q_N"] if complement else []) + ["CLK", "D", "RESET_B"]
                ports += ["SCD", "SCE"] if scan else []
                models[name] = FLOP.format(
                    name=name,
                    ports=", ".join(ports),
                    qn_decl="\n  output Q_N;" if complement else "",
                    scan_inputs=", SCD, SCE" if scan else "",
                    next_state="SCE ? SCD : D" if scan else "D",
                    qn_assign="\n\n  assign Q_N = !Q;" if complement else "",
                )
    for name, scan in (("sg13g2_slgcp_1", True), ("sg13g2_lgcp_1", False)):
        ports = ["GCLK", "CLK", "GATE"] + (["SCE"] if scan else [])
        models[name] = CLOCK_GATE.format(
            name=name,
            ports=", ".join(ports),
            scan_input=", SCE" if scan else "",
            scan_sense=" or SCE" if scan else "",
            scan_term=" | SCE" if scan else "",
        )
    models["sg13g2_dllrq_1"] = LATCH.format(name="sg13g2_dllrq_1")
    return models


# liberty
def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[A-Za-z0-9_.!\'*+^&|\-]+|[{}();:,]')
    root = {"kind": "library", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    words = []
    for match in token.finditer(text):
        item = match.group(0)
        if item == "{":
            head = " ".join(words)
            kind = head.split("(")[0].strip()
            args = re.findall(r'"[^"]*"|[^\s(),"]+', head[len(kind):])
            group = {"kind": kind, "args": [a.strip('"') for a in args], "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            words = []
        elif item == "}":
            stack.pop()
            words = []
        elif item == ";":
            if ":" in words:
                colon = words.index(":")
                key = " ".join(words[:colon])
                stack[-1]["attrs"][key] = " ".join(words[colon + 1:]).strip('"')
            words = []
        else:
            words.append(item)
    return root


def liberty_cells(library):
    cells = {}
    for lib in library["groups"]:
        for cell in lib["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            sequential = False
            for group in cell["groups"]:
                if group["kind"] == "pin":
                    direction = group["attrs"].get("direction", "")
                    if direction in ("input", "output"):
                        pins[group["args"][0]] = (direction, group["attrs"].get("function"))
                elif group["kind"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    sequential = True
            cells[cell["args"][0]] = {"pins": pins, "sequential": sequential}
    return cells


# liberty function to verilog
def function_to_verilog(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"!{primary()}"
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{function}'")
            value = f"({inner})"
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item in inputs:
            value = item
        else:
            raise CheckError(f"function '{function}' uses unknown pin {item}")
        while peek() == "'":
            take()
            value = f"!({value})"
        return value

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return f"({' ^ '.join(terms)})" if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return f"({' & '.join(terms)})" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return f"({' | '.join(terms)})" if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read function '{function}'")
    return result


def kit_ports():
    text = Path(KIT_MODELS).read_text()
    return {name: {p.strip() for p in ports.split(",")} - {""}
            for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", text, flags=re.M)}


def write_cell_models(used, cells, path):
    kit = kit_ports()
    hand = sequential_models()
    lines = [f"// generated by scripts/scan_shift.py from {Path(LIBERTY).name}; do not edit", ""]
    for name in sorted(used):
        if name not in cells:
            raise CheckError(f"cell {name} is not in the Liberty file")
        if name not in kit:
            raise CheckError(f"cell {name} has no kit Verilog model")
        cell = cells[name]
        if set(cell["pins"]) != kit[name]:
            raise CheckError(f"cell {name}: Liberty pins {sorted(cell['pins'])} differ from kit pins {sorted(kit[name])}")
        if cell["sequential"]:
            if name not in hand:
                raise CheckError(f"sequential cell {name} has no model")
            ports = re.search(r"\(([^)]*)\)", hand[name]).group(1)
            if set(p.strip() for p in ports.split(",")) != set(cell["pins"]):
                raise CheckError(f"model of {name} does not match its Liberty pins")
            lines.append(hand[name])
            continue
        inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
        outputs = [p for p, (d, _) in cell["pins"].items() if d == "output"]
        body = [f"module {name} ({', '.join(outputs + inputs)});"]
        body += [f"  output {p};" for p in outputs] + [f"  input {p};" for p in inputs]
        for pin in outputs:
            function = cell["pins"][pin][1]
            if function is None:
                raise CheckError(f"output {name}/{pin} has no function")
            body.append(f"  assign {pin} = {function_to_verilog(function, inputs)};")
        body.append("endmodule\n")
        lines.append("\n".join(body))
    path.write_text("\n".join(lines))


# gate netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None

    def bits(expression):
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            depth = 0
            item = []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    result += bits(item)
                    item = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                item.append(token)
            return result + bits(item)
        name = expression[0]
        if name.startswith("\\"):
            return [name]
        if "'" in name:
            width, value = name.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"const{digit}" for digit in digits]
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                high, low = int(expression[2]), int(expression[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{expression[2]}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    statement = []
    statements = []
    for token in tokens:
        if token == "endmodule" and not statement:
            statements.append([token])
        elif token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)

    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (t for t in rest if t != ","):
                if span:
                    module.widths[name] = span
                if head != "wire":
                    module.ports[name] = head
            continue
        if head == "assign":
            equal = statement.index("=")
            left, right = bits(statement[1:equal]), bits(statement[equal + 1:])
            for index, (target, source) in enumerate(zip(left, right)):
                module.instances.append(("assign", f"assign{index}_{target}", {"A": [source], "X": [target]}))
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                start = index + 3
                index = start
                depth = 0
                while statement[index] != ")" or depth:
                    depth += statement[index] == "("
                    depth -= statement[index] == ")"
                    index += 1
                pins[pin] = bits(statement[start:index])
            index += 1
        module.instances.append((cell, name, pins))
    return modules


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.cells = {}
        for port, direction in module.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", port)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, nets in pins.items():
                direction = directions(cell, pin)
                for offset, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin if len(nets) == 1 else f"{pin}[{offset}]"))

    def port_bits(self, port):
        if port in self.module.widths:
            high, low = self.module.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_of(pins, pin):
    return pins[pin][0] if pins.get(pin) else None


def single_input(cell, cells):
    if cell == "assign":
        return "A", "X", False
    info = cells.get(cell)
    if not info or info["sequential"]:
        return None
    inputs = [p for p, (d, _) in info["pins"].items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in info["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    output, function = outputs[0][0], outputs[0][1].replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], output, False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0], output, True
    return None


def clock_root(design, net, cells):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return f"undriven net {plain(net)}"
        name, pin = driver
        if name == "port":
            return pin
        cell, pins = design.cells[name]
        through = single_input(cell, cells)
        if through:
            net = net_of(pins, through[0])
        elif cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            net = net_of(pins, "CLK")
        else:
            return plain(name)
    return f"loop at {plain(net)}"


# Spare flops are left out: their clock is tied low, so they belong to no chain.
def spare_flop(design, name):
    clock = net_of(design.cells[name][1], "CLK")
    driver = design.driver.get(clock)
    return (plain(name).startswith("spare_") and driver is not None and driver[0] != "port"
            and design.cells[driver[0]][0] == "sg13g2_tielo")


def scan_flops(design, cells):
    return [name for name, (cell, _) in design.cells.items()
            if "SCD" in cells.get(cell, {"pins": {}})["pins"] and not spare_flop(design, name)]


def trace_chain(design, start, cells, partition_length=None):
    net = start
    count = 0
    visited = set()
    while True:
        loads = []
        frontier = [net]
        reached = set(frontier)
        while frontier:
            current = frontier.pop()
            for name, pin in design.loads.get(current, []):
                if name == "port":
                    loads.append(("port", pin))
                    continue
                cell, pins = design.cells[name]
                through = single_input(cell, cells)
                if through and pin == through[0] and not through[2]:
                    output = net_of(pins, through[1])
                    if output is not None and output not in reached:
                        reached.add(output)
                        frontier.append(output)
                elif pin == "SCD" or (cell == "grd_partition" and pin == "scan_in"):
                    loads.append((name, pin))
        ends = [load for load in loads if load[0] == "port" and load[1].startswith("scan_out")]
        steps = [load for load in loads if load[0] != "port"]
        if ends and not steps:
            return count, ends[0][1], None
        if not steps:
            return count, None, f"net {plain(net)} reaches no scan flop and no scan output after {count} flops"
        if len(steps) > 1:
            names = ", ".join(plain(n) for n, _ in steps[:3])
            return count, None, f"chain forks after {count} flops, into {names}"
        name, pin = steps[0]
        if name in visited:
            return count, None, f"chain loops back to {plain(name)}"
        visited.add(name)
        cell, pins = design.cells[name]
        if cell == "grd_partition":
            if partition_length is None:
                return count, None, f"{plain(name)} has no traced chain"
            count += partition_length
            net = net_of(pins, "scan_out")
        else:
            count += 1
            net = net_of(pins, "Q")
        if net is None:
            return count, None, f"output of {plain(name)} is unconnected"


# value of a net in shift mode, None when it follows the flops
def shift_value(design, net, cells, memo):
    if net is None:
        return None
    if net in memo:
        return memo[net]
    memo[net] = None
    result = None
    if net.startswith("const"):
        result = int(net[-1])
    elif net in design.driver:
        name, pin = design.driver[net]
        if name == "port":
            result = 1 if pin in HELD_HIGH else None
        else:
            cell, pins = design.cells[name]
            if cell == "assign":
                result = shift_value(design, net_of(pins, "A"), cells, memo)
            elif cell in cells and not cells[cell]["sequential"]:
                inputs = [p for p, (d, _) in cells[cell]["pins"].items() if d == "input"]
                expression = function_to_verilog(cells[cell]["pins"][pin][1], inputs)
                expression = expression.replace("1'b1", "1").replace("1'b0", "0")
                expression = re.sub(r"!(\w+)", r"(1-\1)", expression).replace("!(", "1-(")
                known = {p: shift_value(design, net_of(pins, p), cells, memo) for p in inputs}
                unknown = [p for p in inputs if known.get(p) is None]
                outcomes = set()
                for combination in range(1 << len(unknown)):
                    values = dict(known)
                    values.update({p: (combination >> index) & 1 for index, p in enumerate(unknown)})
                    outcomes.add(eval(expression, {}, values))
                result = outcomes.pop() if len(outcomes) == 1 else None
    memo[net] = result
    return result


def unheld_resets(design, flops, cells):
    memo = {}
    return [plain(name) for name in flops
            if shift_value(design, net_of(design.cells[name][1], "RESET_B"), cells, memo) != 1]


# chains counted in the netlists
def count_chains(level, top, partition, cells, sram_ports):
    def directions(cell, pin):
        if cell == "assign":
            return "output" if pin == "X" else "input"
        if cell == "grd_partition":
            return partition.ports.get(pin, "input")
        if cell in cells:
            return cells[cell]["pins"].get(pin, ("input", None))[0]
        if cell == "RM_IHPSG13_2P_1024x32_c2_bm_bist":
            return sram_ports.get(pin, "input")
        raise CheckError(f"no model for cell {cell}")

    problems = []
    inner = Design(partition, directions)
    roots = {}
    for name in scan_flops(inner, cells):
        root = clock_root(inner, net_of(inner.cells[name][1], "CLK"), cells)
        roots.setdefault(root, []).append(name)
    if set(roots) != {"core_clk"}:
        problems.append(f"partition flops clocked from {sorted(set(roots) - {'core_clk'})}, not core_clk")
    partition_flops = len(roots.get("core_clk", []))
    partition_resets = unheld_resets(inner, scan_flops(inner, cells), cells)
    partition_traced, end, error = trace_chain(inner, "scan_in", cells)
    if error:
        problems.append(f"partition chain: {error}")
    unscanned = [name for name, (cell, _) in inner.cells.items()
                 if re.match(r"sg13g2_(dfrbp|dfrbpq)_\d", cell)]
    if unscanned:
        problems.append(f"partition has {len(unscanned)} flops without scan, first {plain(unscanned[0])}")

    if level == "partition":
        return [{"chain": 0, "flops": partition_flops, "traced": None if error else partition_traced,
                 "problem": error, "resets": partition_resets}], problems

    outer = Design(top, directions)
    members = {chain: 0 for chain in TOP_CHAINS.values()}
    resets = {chain: [] for chain in list(TOP_CHAINS.values()) + list(PARTITION_CHAINS.values())}
    memo = {}
    for name in scan_flops(outer, cells):
        root = clock_root(outer, net_of(outer.cells[name][1], "CLK"), cells)
        if root not in TOP_CHAINS:
            problems.append(f"top flop {plain(name)} is clocked from {root}, which has no chain")
            continue
        members[TOP_CHAINS[root]] += 1
        if shift_value(outer, net_of(outer.cells[name][1], "RESET_B"), cells, memo) != 1:
            resets[TOP_CHAINS[root]].append(plain(name))
    unscanned = [name for name, (cell, _) in outer.cells.items()
                 if re.match(r"sg13g2_(dfrbp|dfrbpq)_\d", cell)]
    if unscanned:
        problems.append(f"top has {len(unscanned)} flops without scan, first {plain(unscanned[0])}")
    instances = {plain(name): name for name, (cell, _) in outer.cells.items() if cell == "grd_partition"}
    if set(instances) != set(PARTITION_CHAINS):
        problems.append(f"partition instances {sorted(instances)}, expected {sorted(PARTITION_CHAINS)}")
    for name in set(instances) & set(PARTITION_CHAINS):
        chain = PARTITION_CHAINS[name]
        members[chain] = partition_flops
        resets[chain] = list(partition_resets)
        if shift_value(outer, net_of(outer.cells[instances[name]][1], "rst_n"), cells, memo) != 1:
            resets[chain].insert(0, f"{name}/rst_n")

    chains = []
    for chain in sorted(members):
        traced, end, trace_error = trace_chain(
            outer, f"scan_in[{chain}]", cells, None if error else partition_traced)
        if not trace_error and end != f"scan_out[{chain}]":
            trace_error = f"scan_in[{chain}] reaches {end}"
        chains.append({"chain": chain, "flops": members[chain], "traced": None if trace_error else traced,
                       "problem": trace_error, "resets": resets[chain]})
    return chains, problems


# testbench
def write_testbench(path, top, width, cycles, stream_file, output_file):
    connections = []
    for port, direction in top.ports.items():
        if port in CLOCK_PORTS:
            value = "clock"
        elif port in HELD_HIGH:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    text = f"""// generated by scripts/scan_shift.py; do not edit
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stream [0:CYCLES-1];
  integer log;

  {top.name} dut (
{ports}
  );

  // Sample scan_out a nanosecond before each rising edge, so a chain of n flops shows scan_in
  // delayed by exactly n samples.
  initial begin
    $readmemh("{stream_file}", stream);
    log = $fopen("{output_file}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clock = 1'b0;
      scan_in = stream[cycle];
      #{HALF_PERIOD_NS - 1};
      $fwrite(log, "%h\\n", scan_out);
      #1 clock = 1'b1;
      #{HALF_PERIOD_NS};
    end
    $fclose(log);
    $display("scan shift: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
"""
    path.write_text(text)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {result.returncode} (see {log}):\n" + "\n".join(tail))


# delay at which scan_out follows scan_in
def measure(inputs, outputs, longest):
    stream = sum(bit << t for t, bit in enumerate(inputs))
    seen = sum(bit << t for t, bit in enumerate(outputs))
    best = None
    for delay in range(0, longest + 1):
        window = len(outputs) - delay
        errors = bin(((seen >> delay) ^ stream) & ((1 << window) - 1)).count("1")
        if best is None or errors < best[1]:
            best = (delay, errors, window)
        if errors == 0:
            break
    return best


def main():
    parser = argparse.ArgumentParser(description="shift through every scan chain of the gate netlists")
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--top", help="gate netlist of grd_top")
    parser.add_argument("--partition", required=True, help="gate netlist of grd_partition")
    parser.add_argument("--sram", default=str(SRAM_MODEL))
    parser.add_argument("--out", default=str(ROOT / "build/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    try:
        chains, problems, top, netlists = prepare(args, out)
        results = simulate(args, out, chains, top, netlists)
    except CheckError as error:
        print(f"scan shift: cannot run: {error}")
        print("scan shift FAIL")
        return 1

    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'traced':>6} {'measured':>8}  result")
    for chain, (measured, note) in zip(chains, results):
        reasons = []
        if chain["problem"]:
            reasons.append(f"trace: {chain['problem']}")
        elif chain["traced"] != chain["flops"]:
            reasons.append(f"{chain['traced']} flops traced from scan_in, {chain['flops']} in its domain")
        if note:
            reasons.append(note)
        elif measured != chain["flops"]:
            reasons.append(f"scan_out follows scan_in after {measured} cycles, {chain['flops']} flops counted")
        traced = "-" if chain["traced"] is None else chain["traced"]
        shown = "-" if measured is None else measured
        status = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        print(f"{chain['chain']:>5} {chain['flops']:>6} {traced:>6} {shown:>8}  {status}"
              + (f"  {'; '.join(reasons)}" if reasons else ""))
    for chain in chains:
        if chain["resets"]:
            names = ", ".join(chain["resets"][:4]) + (", ..." if len(chain["resets"]) > 4 else "")
            print(f"scan shift: chain {chain['chain']}: reset not held high in shift mode on "
                  f"{len(chain['resets'])} flops: {names}")
    for problem in problems:
        print(f"scan shift: {problem}")
    total = len(chains)
    verdict = "PASS" if not failed and not problems else "FAIL"
    print(f"scan shift {verdict}: {total - failed} of {total} chains pass"
          + (f", {len(problems)} netlist problems" if problems else ""))
    return 0 if verdict == "PASS" else 1


def prepare(args, out):
    for path in [args.partition, args.sram, LIBERTY, KIT_MODELS] + ([args.top] if args.level == "top" else []):
        if not path:
            raise CheckError(f"level {args.level} needs a top netlist (--top)")
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    out.mkdir(parents=True, exist_ok=True)

    cells = liberty_cells(parse_liberty(LIBERTY))
    partition_modules = parse_netlist(args.partition)
    if "grd_partition" not in partition_modules:
        raise CheckError(f"{args.partition} has no module grd_partition")
    partition = partition_modules["grd_partition"]
    netlists = [args.partition]
    used = {cell for cell, _, _ in partition.instances}
    if args.level == "top":
        top_modules = parse_netlist(args.top)
        if "grd_top" not in top_modules:
            raise CheckError(f"{args.top} has no module grd_top")
        top = top_modules["grd_top"]
        if "grd_partition" in top_modules:
            raise CheckError(f"{args.top} defines grd_partition itself")
        used |= {cell for cell, _, _ in top.instances}
        netlists.insert(0, args.top)
    else:
        top = partition
    used -= {"assign", "grd_partition", "RM_IHPSG13_2P_1024x32_c2_bm_bist"}

    sram_text = Path(args.sram).read_text()
    sram_ports = {name: direction for direction, name in
                  re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", sram_text)}

    write_cell_models(used, cells, out / "cells.v")
    chains, problems = count_chains(args.level, top, partition, cells, sram_ports)
    return chains, problems, top, netlists


def simulate(args, out, chains, top, netlists):
    width = 8 if args.level == "top" else 1
    scan_width = top.widths.get("scan_in")
    if (scan_width[0] - scan_width[1] + 1 if scan_width else 1) != width:
        raise CheckError(f"scan_in of {top.name} is not {width} bits wide")

    counted = max([c["flops"] for c in chains] + [c["traced"] or 0 for c in chains])
    longest = 2 * counted + 64
    cycles = longest + WINDOW
    generator = random.Random(args.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    stream_file = out / "stream.hex"
    output_file = out / "scan_out.hex"
    stream_file.write_text("".join(
        f"{sum(streams[bit][t] << bit for bit in range(width)):02x}\n" for t in range(cycles)))
    if output_file.exists():
        output_file.unlink()
    write_testbench(out / "scan_shift_tb.sv", top, width, cycles, stream_file, output_file)

    objects = out / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    verilator = shutil.which("verilator")
    if not verilator:
        raise CheckError("verilator not found")
    command = [verilator, "--binary", "--timing", "-j", "4", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift",
               str(out / "scan_shift_tb.sv"), str(out / "cells.v"), str(Path(args.sram).resolve())]
    command += [str(Path(n).resolve()) for n in netlists]
    print(f"scan shift: building {', '.join(netlists)} with Verilator", flush=True)
    run(command, out / "build.log", args.timeout)
    print(f"scan shift: shifting {cycles} cycles at {2 * HALF_PERIOD_NS} ns", flush=True)
    # random power-up state in every flop
    run([str(objects / "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        out / "run.log", args.timeout, cwd=out)
    if not output_file.exists():
        raise CheckError(f"simulation wrote no {output_file}")
    lines = output_file.read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"simulation wrote {len(lines)} samples, expected {cycles}")
    if any(re.search(r"[^0-9a-fA-F]", line) for line in lines):
        raise CheckError("scan_out has unknown bits")
    samples = [int(line, 16) for line in lines]

    results = []
    for chain in chains:
        bit = chain["chain"] if width > 1 else 0
        outputs = [(sample >> bit) & 1 for sample in samples]
        delay, errors, window = measure(streams[bit], outputs, longest)
        if errors == 0:
            results.append((delay, None))
        elif errors < window // 4:
            results.append((delay, f"{errors} of {window} bits differ after the chain is full"))
        else:
            ones = sum(outputs[-WINDOW:])
            results.append((None, f"scan_out never follows scan_in within {longest} cycles"
                                  f" (high in {ones} of the last {WINDOW} samples)"))
    return results


if __name__ == "__main__":
    sys.exit(main())
