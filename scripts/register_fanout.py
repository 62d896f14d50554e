import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\?\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(\s*\n((?:\s*\..*?\n)*?)\s*\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*$", re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", re.M)
CONSTANT = "<constant>"


def split_concatenation(text):
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.index(" ", index)
            current += text[index:end + 1]
            index = end + 1
            continue
        depth += (char == "{") - (char == "}")
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def bits_of(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_concatenation(expression[1:-1]) for bit in bits_of(part, widths)]
    if re.match(r"^\d+'[hbd]", expression):
        width = int(expression.split("'")[0])
        return [CONSTANT] * width
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.match(r"^([\w$.]+)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), match.group(3)
        low = high if low is None else int(low)
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    if expression in widths:
        high, low = widths[expression]
        return [f"{expression}[{bit}]" for bit in range(high, low - 1, -1)]
    return [expression]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        widths, ports = {}, {}
        for kind, high, low, name in DECLARATION.findall(body):
            name = name.lstrip("\\")
            if high:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                ports[name] = kind
        instances = []
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign"):
                continue
            instances.append((cell.lstrip("\\"), name.lstrip("\\"), dict(CONNECTION.findall(connections))))
        modules[match.group(1).lstrip("\\")] = {
            "widths": widths,
            "ports": {name: bits_of(name, widths) for name in ports},
            "instances": instances,
            "assignments": ASSIGNMENT.findall(body),
        }
    return modules


class FlatNetlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.alias = {}
        self.cells = []
        self.flatten(top, "")
        self.loads = defaultdict(list)
        for index, (path, cell, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net != CONSTANT:
                    self.loads[self.find(net)].append(index)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def flatten(self, module_name, prefix):
        module = self.modules[module_name]
        widths = module["widths"]

        def scoped(bit):
            return bit if bit == CONSTANT else prefix + bit

        for left, right in module["assignments"]:
            for left_bit, right_bit in zip(bits_of(left, widths), bits_of(right, widths)):
                if CONSTANT not in (left_bit, right_bit):
                    self.join(scoped(left_bit), scoped(right_bit))
        for cell, name, connections in module["instances"]:
            if cell in self.modules:
                ports = self.modules[cell]["ports"]
                for pin, expression in connections.items():
                    for port_bit, bit in zip(ports.get(pin, []), bits_of(expression, widths)):
                        if bit != CONSTANT:
                            self.join(f"{prefix}{name}/{port_bit}", scoped(bit))
                self.flatten(cell, f"{prefix}{name}/")
            else:
                pins = {pin: scoped(bits_of(expression, widths)[0])
                        for pin, expression in connections.items() if expression.strip()}
                self.cells.append((prefix + name, cell, pins))

    def logic_loads(self, net):
        found = []
        for index in self.loads.get(self.find(net), []):
            path, cell, pins = self.cells[index]
            if cell.startswith(("INV", "BUF")) and "Y" in pins:
                found += self.logic_loads(pins["Y"])
            else:
                found.append(path)
        return found


def main():
    parser = argparse.ArgumentParser(description="Loads of registers in a mapped netlist, past inverters and buffers")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="hierarchical instance that holds the registers")
    parser.add_argument("registers", nargs="+", help="register bit names as regular expressions")
    args = parser.parse_args()

    flat = FlatNetlist(read_netlist(args.netlist), args.top)
    prefix = args.instance + "/"
    status = 0
    for pattern in args.registers:
        rows = []
        for path, cell, pins in flat.cells:
            local = path[len(prefix):] if path.startswith(prefix) else None
            if local is None or "/" in local or not re.fullmatch(pattern, local.split("$")[0]):
                continue
            output = pins.get("QN", pins.get("Q"))
            loads = flat.logic_loads(output)
            units = Counter(load.rsplit("/", 1)[0] if "/" in load else "(top)" for load in loads)
            rows.append((local.split("$")[0], cell, len(loads), units))
        if not rows:
            print(f"no register of {args.instance} matches {pattern}", file=sys.stderr)
            status = 1
        natural = lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])]
        for name, cell, count, units in sorted(rows, key=natural):
            shares = ", ".join(f"{unit} {number}" for unit, number in sorted(units.items()))
            print(f"{name:20s} {cell:24s} {count:5d}   {shares}")
    return status


if __name__ == "__main__":
    sys.exit(main())
