import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

KIT_MODELS = ("AO", "OA", "SIMPLE", "INVBUF")
FLAVOURS = ("L", "R", "SL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(L|R|SL)")
PASS_THROUGH = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)")
PATTERN_BITS = 96


class NetlistError(Exception):
    pass


# CELL MODELS
# The kit's combinational models are taken as they are, once for each threshold voltage. Its
# sequential models are UDPs whose outputs change in the same time step as the clock, which races
# through a zero-delay clock tree, so flops and clock gates get models with nonblocking updates.
SEQUENTIAL_MODELS = {
    "DFFHQNx{size}": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "SDFHx{size}": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "ICGx{size}": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}
SEQUENTIAL_SIZES = {"DFFHQNx{size}": "123", "SDFHx{size}": "1234", "ICGx{size}": "12345"}
# The project's own model under sim/ is used for the clock gate that the RTL instantiates
OWN_MODELS = {"ICGx1_ASAP7_75t_R"}


def write_models(kit, out):
    text = ["`timescale 1ns/10ps\n"]
    for group in KIT_MODELS:
        paths = sorted((kit / "verilog" / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(paths) != 1:
            raise NetlistError(f"models: expected one {group} model file in the kit, found {len(paths)}")
        source = paths[0].read_text()
        source = re.sub(r"^`ifdef _udp_def_.*?^`endif.*?$", "", source, flags=re.S | re.M)
        source = re.sub(r"^\s*`timescale.*$", "", source, flags=re.M)
        if "altos_" in source:
            raise NetlistError(f"models: {paths[0].name} uses the kit's UDPs")
        for flavour in FLAVOURS:
            text.append(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    for pattern, body in SEQUENTIAL_MODELS.items():
        for size in SEQUENTIAL_SIZES[pattern]:
            for flavour in FLAVOURS:
                name = pattern.format(size=size) + f"_ASAP7_75t_{flavour}"
                if name not in OWN_MODELS:
                    text.append(body.format(name=name))
    out.write_text("\n".join(text))


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"//.*?$|/\*.*?\*/", " ", text, flags=re.S | re.M)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0
        module = None

        def take(expected=None):
            nonlocal position
            token = stream[position]
            position += 1
            if expected is not None and token != expected:
                raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
            return token

        def peek():
            return stream[position]

        def range_():
            if peek() != "[":
                return None
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def expression():
            # A list of bits, most significant first
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            token = take()
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            if peek() == "[":
                take("[")
                high = int(take())
                if peek() == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{token}[{high}]"]
            return [("whole", token)]

        while position < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                take("(")
                while (name := take()) != ")":
                    if name != ",":
                        module.ports.append(name)
                take(";")
            elif token == "endmodule":
                modules[module.name] = module
                module = None
            elif token in ("input", "output", "inout", "wire"):
                width = range_()
                while True:
                    name = take()
                    if token != "wire":
                        module.directions[name] = token
                    if width is not None:
                        module.widths[name] = width
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
            else:
                cell = token
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
    return modules


def bits_of(module, item):
    if isinstance(item, tuple):
        name = item[1]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    return [item]


def expand(bits, module):
    return [bit for item in bits for bit in bits_of(module, item)]


# FLAT CONNECTIVITY
class Graph:
    def __init__(self):
        self.parent = {}
        self.pins = []

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def net_name(prefix, bit):
    return bit if bit.startswith("1'b") else prefix + bit


def flatten(modules, top):
    graph = Graph()

    def visit(module, prefix):
        for left, right in module.assigns:
            left, right = expand(left, module), expand(right, module)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                graph.join(net_name(prefix, target), net_name(prefix, source))
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    outer = expand(bits, module)
                    inner = bits_of(child, ("whole", pin))
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}: port {pin} has {len(inner)} bits, {len(outer)} connected")
                    for high, low in zip(outer, inner):
                        graph.join(net_name(prefix, high), f"{path}/{low}")
                visit(child, path + "/")
                continue
            for pin, bits in pins.items():
                bits = expand(bits, module)
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    graph.pins.append((path, cell, name, net_name(prefix, bit)))

    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    visit(modules[top], "")
    loads = defaultdict(list)
    drivers = {}
    for path, cell, pin, net in graph.pins:
        net = graph.find(net)
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            drivers[(path, pin)] = net
        else:
            loads[net].append((path, cell, pin))
    return graph, loads, drivers


# CHAIN TRACING
def next_stages(net, loads, drivers, outputs):
    # Scan inputs and chain outputs reachable from a net through buffers and inverters
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for path, cell, pin in loads.get(net, []):
            if SCAN_FLOP.fullmatch(cell) and pin == "SI":
                found.append(("flop", path, inversions))
            elif PASS_THROUGH.fullmatch(cell) and pin == "A":
                frontier.append((drivers[(path, "Y")], inversions))
            elif INVERTER.fullmatch(cell) and pin == "A":
                frontier.append((drivers[(path, "Y")], inversions + 1))
    return found


def trace(modules, top, chain_count):
    graph, loads, drivers = flatten(modules, top)
    outputs = {graph.find(f"scan_out[{index}]"): index for index in range(chain_count)}
    chains = []
    stitched = set()
    for index in range(chain_count):
        net = graph.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        visited = set()
        while True:
            stages = next_stages(net, loads, drivers, outputs)
            if len(stages) != 1:
                listed = ", ".join(f"{kind} {name}" for kind, name, _ in stages[:4]) or "nothing"
                raise NetlistError(f"chain {index}: after {len(flops)} flops the chain reaches {listed}")
            kind, name, count = stages[0]
            inversions += count
            if kind == "port":
                if name != index:
                    raise NetlistError(f"chain {index}: ends at scan_out[{name}]")
                break
            if name in visited:
                raise NetlistError(f"chain {index}: loops at {name}")
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = drivers[(name, "QN")]
        chains.append({"chain": index, "length": len(flops), "inverted": inversions % 2,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
        stitched.update(flops)

    # Every scan flop must lie on a chain
    scan_flops = {path for path, cell, _, _ in graph.pins if SCAN_FLOP.fullmatch(cell)}
    if scan_flops - stitched:
        left = sorted(scan_flops - stitched)
        raise NetlistError(f"{len(left)} scan flops lie on no chain, first {left[0]}")
    return chains


# TESTBENCH
# Every chain shifts a pseudo-random pattern, so that a chain one flop longer or shorter than traced
# shows as a mismatch. Inputs change and outputs are sampled on the falling edge.
def write_bench(top, chains, clocks, out):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = "\n".join(f"    length[{chain['chain']}] = {chain['length']};" for chain in chains)
    inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
    clock_ports = "\n".join(f"    .{clock}(clock)," for clock in clocks)
    out.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int PATTERN = {PATTERN_BITS};
  localparam int CYCLES = {longest} + PATTERN;
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  {top} dut (
{clock_ports}
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    logic [31:0] state;
    int failed;
{lengths}
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        pattern[cycle][chain] = state[0];
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int start;
        start = cycle - length[chain] + 1;
        if (start >= 0 && start < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[start][chain] ^ INVERTED[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[start][chain] ^ INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d errors %0d %s", chain, length[chain],
               INVERTED[chain], checked[chain], errors[chain],
               (errors[chain] == 0 && checked[chain] == PATTERN) ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != PATTERN) failed++;
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL in %0d chains", failed);
    $finish;
  end
endmodule
""")


def netlist_of(design, out, openroad):
    # A database is written out as a netlist first
    design = Path(design)
    if not design.is_file():
        raise NetlistError(f"no file {design}")
    if design.suffix != ".odb":
        return design
    netlist = out / f"{design.parent.name}_{design.stem}.v"
    environment = dict(os.environ, ODB=str(design), NETLIST=str(netlist))
    log = out / f"{netlist.stem}.log"
    with open(log, "w") as file:
        status = subprocess.run([*shlex.split(openroad), "scripts/write_netlist.tcl"], env=environment,
                                stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        raise NetlistError(f"writing the netlist of {design} failed, see {log}")
    return netlist


def run(command, log, seconds):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} ran past {seconds} s, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database or netlist of the level")
    parser.add_argument("--block", help="database or netlist of the hardened block inside it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros and the clock gate")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        netlists = [netlist_of(args.design, out, args.openroad)]
        if args.block:
            netlists.append(netlist_of(args.block, out, args.openroad))
        write_models(Path(args.kit), out / "cells.v")
        chains = trace(read_netlists(netlists), args.top, args.chains)
        lines = [f"{'chain':>5s} {'length':>6s} {'inverted':>8s}  first / last"]
        for chain in chains:
            lines.append(f"{chain['chain']:5d} {chain['length']:6d} {chain['inverted']:8d}  "
                         f"{chain['first']} / {chain['last']}")
        (out / "chains.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        if any(chain["length"] == 0 for chain in chains):
            raise NetlistError("a chain holds no flop")
        write_bench(args.top, chains, args.clocks, out / "scan_shift_tb.sv")

        # SIMULATION
        sources = [str(out / "cells.v"), *args.models, *map(str, netlists), str(out / "scan_shift_tb.sv")]
        status = run(["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources],
                     out / "compile.log", args.seconds)
        if status != 0:
            raise NetlistError(f"iverilog stopped with status {status}, see {out / 'compile.log'}")
        status = run(["vvp", "-n", str(out / "scan_shift.vvp")], out / "simulation.log", args.seconds)
        results = [line for line in (out / "simulation.log").read_text().splitlines()
                   if line.startswith(("CHAIN ", "SCAN ", "chain "))]
        print("\n".join(results))
        if status != 0 or not results or results[-1] != "SCAN PASS":
            raise NetlistError(f"the shift failed, see {out / 'simulation.log'}")
    except (NetlistError, IndexError, KeyError, ValueError, OSError) as error:
        sys.exit(f"scan {args.top}: FAIL ({type(error).__name__}: {error}) after {time.time() - started:.0f} s")
    print(f"scan {args.top}: PASS, {len(chains)} chains, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
