#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:]")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
MAX_CHAINS = 16  # width of the testbench's scan ports


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # name, direction, msb, lsb
        self.widths = {}
        self.instances = []  # master, name, {pin: [nets]}


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")


def parse(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = {}
    module = None
    for statement in split_statements(TOKEN.findall(text)):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: text outside a module near {' '.join(statement[:4])}")
        elif head in ("input", "output", "inout", "wire"):
            parse_declaration(module, statement)
        elif head == "assign":
            raise NetlistError(f"{path}: assign statements are not expected in a final netlist")
        else:
            parse_instance(module, statement, path)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def parse_declaration(module, statement):
    direction = statement[0]
    rest = statement[1:]
    msb = lsb = None
    if rest and rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        name = name.lstrip("\\")
        if msb is not None:
            module.widths[name] = (msb, lsb)
        if direction != "wire":
            module.ports.append((name, direction, msb, lsb))


def bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_instance(module, statement, path):
    master, name = statement[0], statement[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise NetlistError(f"{path}: instance {name} has positional connections")
        pin = statement[position + 1].lstrip("\\")
        depth = 0
        end = position + 2
        while True:
            token = statement[end]
            depth += token == "("
            depth -= token == ")"
            end += 1
            if depth == 0:
                break
        pins[pin] = parse_expression(module, statement[position + 3:end - 1])
        position = end
    module.instances.append((master, name, pins))


def parse_expression(module, tokens):
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            nets.extend(f"const{(value >> bit) & 1}" for bit in reversed(range(int(width))))
            position += 1
            continue
        name = token.lstrip("\\")
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            nets.append(f"{name}[{tokens[position + 2]}]")
            position += 4
        else:
            nets.extend(bits(module, name))
            position += 1
    return nets


class Level:
    """One module with the drivers of its nets."""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.driver = {}
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                widths = self.pin_bits(master, pin, len(nets))
                for bit, net in zip(widths, nets):
                    if self.is_output(master, pin):
                        self.driver[net] = (master, name, bit, pins)

    def pin_bits(self, master, pin, count):
        if master in self.partitions:
            return bits(self.partitions[master].module, pin)
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(count))]

    def is_output(self, master, pin):
        if master in self.partitions:
            return any(name == pin and direction == "output"
                       for name, direction, _, _ in self.partitions[master].module.ports)
        return pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS

    def flops(self):
        return [name for master, name, _ in self.module.instances if master.startswith("SDF")]

    def trace(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain]."""
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        lockups = 0
        steps = []
        last = "scan_out"
        seen = set()
        while net != start:
            if not net:
                raise NetlistError(f"chain {chain} is open at {last}")
            if net in seen:
                raise NetlistError(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net not in self.driver:
                raise NetlistError(f"chain {chain} reaches net {net}, which no cell drives")
            master, name, pin, pins = self.driver[net]
            last = name
            if master in self.partitions:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise NetlistError(f"chain {chain} leaves {name} at {pin}")
                inner = self.partitions[master].chains[int(match.group(1))]
                flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                inversions += inner["inversions"]
                lockups += inner["lockups"]
                steps.append(f"{name}/scan_out[{match.group(1)}]")
                in_pins = self.pin_bits(master, "scan_in", len(pins["scan_in"]))
                net = pins["scan_in"][in_pins.index(f"scan_in[{match.group(1)}]")]
            elif master.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = single(pins, "SI", name)
            elif master.startswith(("DLL", "DHL")) and pin == "Q":
                lockups += 1
                steps.append(name)
                net = single(pins, "D", name)
            elif master.startswith(("BUF", "HB")) and pin == "Y":
                net = single(pins, "A", name)
            elif master.startswith("INV") and pin == "Y":
                inversions += 1
                net = single(pins, "A", name)
            elif master.startswith("TIE"):
                raise NetlistError(f"chain {chain} ends on the tie cell {name}")
            else:
                raise NetlistError(f"chain {chain} passes through {master} {name} at {pin}")
        flops.reverse()
        return {"flops": flops, "inversions": inversions, "lockups": lockups, "steps": steps[::-1]}


def single(pins, pin, name):
    nets = pins.get(pin)
    if not nets:
        return ""
    if len(nets) != 1:
        raise NetlistError(f"{name} has {len(nets)} nets on {pin}")
    return nets[0]


def load_level(path, top, partitions):
    modules = parse(path)
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    level = Level(modules[top], partitions)
    count = scan_width(level.module)
    level.chains = [level.trace(chain) for chain in range(count)]
    return level


def scan_width(module):
    widths = {name: (msb, lsb) for name, direction, msb, lsb in module.ports}
    for port in ("scan_in", "scan_out"):
        if port not in widths:
            raise NetlistError(f"{module.name} has no {port} port")
    if widths["scan_in"] != widths["scan_out"]:
        raise NetlistError(f"{module.name}: scan_in and scan_out differ in width")
    msb, lsb = widths["scan_in"]
    if msb is None:
        return 1
    return abs(msb - lsb) + 1


def write_wrapper(module, count, path):
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{MAX_CHAINS - 1}:0] scan_in,",
        f"  output logic [{MAX_CHAINS - 1}:0] scan_out",
        ");",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
    ]
    if count < MAX_CHAINS:
        lines.append(f"  assign scan_out[{MAX_CHAINS - 1}:{count}] = '0;")
        lines.append("")
    connections = []
    for name, direction, msb, lsb in module.ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name}[{count - 1}:0])")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a partition's final netlist, linked into the level")
    parser.add_argument("--out", required=True, type=Path, help="folder for the table and wrapper")
    args = parser.parse_args()

    try:
        partitions = {}
        for entry in args.partition:
            name, path = entry.split("=", 1)
            partitions[name] = load_level(path, name, {})
        level = load_level(args.netlist, args.top, partitions)
    except NetlistError as error:
        sys.exit(f"chains: {error}")

    count = len(level.chains)
    if count > MAX_CHAINS:
        sys.exit(f"chains: {count} chains, more than the bench's {MAX_CHAINS}")

    # Every scan flop of the level and its partitions must sit on exactly one chain.
    chained = [flop for chain in level.chains for flop in chain["flops"]]
    expected = set(level.flops())
    for master, name, _ in level.module.instances:
        if master in partitions:
            expected.update(f"{name}/{flop}" for flop in partitions[master].flops())
    problems = []
    if len(chained) != len(set(chained)):
        problems.append(f"{len(chained) - len(set(chained))} flops on more than one chain")
    missing = expected - set(chained)
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "chains.txt", "w") as table:
        for index, chain in enumerate(level.chains):
            length = len(chain["flops"])
            table.write(f"{index} {length} {chain['inversions'] % 2}\n")
            print(f"chains: {args.top} chain {index}: {length} flops, {chain['inversions']} inversions, "
                  f"{chain['lockups']} lockup latches")
            if length == 0:
                problems.append(f"chain {index} holds no flop")
    with open(args.out / "members.txt", "w") as members:
        for index, chain in enumerate(level.chains):
            for position, flop in enumerate(chain["flops"]):
                members.write(f"{index} {position} {flop}\n")
    write_wrapper(level.module, count, args.out / "scan_dut.sv")
    print(f"chains: {args.top} has {len(expected)} scan flops on {count} chains")
    for problem in problems:
        print(f"chains: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
