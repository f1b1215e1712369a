#!/usr/bin/env python3

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)"
                   r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([{},;()=.#])|(\S)")
RANGE = re.compile(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")
MAX_SUPPORT = 22


class NetlistError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)(?:\[[\d:]+\])?"?\s*\)\s*\{', body))
            outputs = {}
            for number, pin in enumerate(pins):
                tail = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', tail)
                if direction and direction.group(1) in ("output", "inout"):
                    function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', tail)
                    outputs[pin.group(2)] = function.group(1) if function else None
            storage = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
            storage = storage or "clock_gating_integrated_cell" in body
            logic = not storage and bool(outputs) and all(
                function is not None and function.strip() not in ("0", "1") for function in outputs.values())
            cells.setdefault(match.group(1), {"outputs": outputs, "logic": logic})
    return cells


# VERILOG
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, select, punctuation, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif select is not None:
            yield ("select", select)
        elif punctuation is not None:
            yield ("punct", punctuation)
        else:
            yield ("other", other)


def bit_range(select):
    match = RANGE.fullmatch(select.strip())
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}

    def bits(self, name):
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in self.widths[name]]
        return [name]


def read_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take():
        nonlocal position
        item = peek()
        position += 1
        return item

    def expression(module):
        kind, value = take()
        if kind == "punct" and value == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                kind, value = take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"{module.name}: unexpected {value} in a concatenation")
        if kind == "constant":
            return [None] * int(value.split("'")[0])
        if kind != "name":
            raise NetlistError(f"{module.name}: unexpected {value} in an expression")
        if peek()[0] == "select":
            return [f"{value}[{bit}]" for bit in bit_range(take()[1])]
        return module.bits(value)

    while peek()[0] != "end":
        if take()[1] != "module":
            raise NetlistError("text outside a module")
        module = Module(take()[1])
        modules[module.name] = module
        while take()[1] != ";":
            pass
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg"):
                width = bit_range(take()[1]) if peek()[0] == "select" else None
                while True:
                    name = take()[1]
                    if value not in ("wire", "reg"):
                        module.directions[name] = value
                        module.ports.append(name)
                    if width is not None:
                        module.widths[name] = width
                    if take()[1] == ";":
                        break
            elif value == "assign":
                raise NetlistError(f"{module.name}: assign statements are not expected")
            elif kind == "name":
                master = value
                name = take()[1]
                if take()[1] != "(":
                    raise NetlistError(f"{module.name}: instance {name} without named connections")
                connections = {}
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise NetlistError(f"{module.name}: ordered connections on {name}")
                    pin = take()[1]
                    take()
                    bits = [] if peek()[1] == ")" else expression(module)
                    if take()[1] != ")":
                        raise NetlistError(f"{module.name}: unexpected text on {name}.{pin}")
                    connections[pin] = bits
                if take()[1] != ";":
                    raise NetlistError(f"{module.name}: missing ; after {name}")
                module.instances[name] = (master, connections)
            else:
                raise NetlistError(f"{module.name}: unexpected {value}")
    return modules


# CONES
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, (master, connections) in module.instances.items():
                if not connections and master not in cells and master not in modules:
                    continue
                for pin, bits in connections.items():
                    if not self.is_output(master, pin):
                        continue
                    for index, bit in enumerate(bits):
                        if bit is None:
                            continue
                        if bit in drivers:
                            raise NetlistError(f"{module.name}: {bit} has several drivers")
                        drivers[bit] = (name, pin, len(bits) - 1 - index)
            for port in module.ports:
                if module.directions[port] == "input":
                    for index, bit in enumerate(reversed(module.bits(port))):
                        drivers.setdefault(bit, (None, port, index))
            self.drivers[module.name] = drivers

    def is_output(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master]["outputs"]
        if master in self.modules:
            return self.modules[master].directions.get(pin) in ("output", "inout")
        raise NetlistError(f"unknown cell or module {master}")

    # The stack holds the path, module and instance connections of each level
    # from the top down to the module that holds the bit.
    def driver_of(self, stack, bit):
        while True:
            path, module_name, connections = stack[-1]
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                raise NetlistError(f"{join(path, bit)} has no driver")
            name, pin, index = driver
            if name is None:
                if len(stack) == 1:
                    return ("port", bit), stack
                outer = connections[pin]
                bit = outer[len(outer) - 1 - index]
                if bit is None:
                    raise NetlistError(f"{join(path, pin)} is tied to a constant")
                stack = stack[:-1]
                continue
            master, instance_connections = self.modules[module_name].instances[name]
            if master in self.modules:
                stack = stack + [(join(path, name), master, instance_connections)]
                inner = self.modules[master].bits(pin)
                bit = inner[len(inner) - 1 - index]
                continue
            pin_name = pin if len(instance_connections[pin]) == 1 else f"{pin}[{index}]"
            return ("cell", join(path, name), pin_name, master, name), stack


def join(path, name):
    return f"{path}/{name}" if path else name


def trace_cones(design, patterns):
    gates = {}
    nets = {}
    leaves = {}

    def visit(stack, bit):
        driver, stack = design.driver_of(stack, bit)
        if driver[0] == "port":
            key = f"port:{driver[1]}"
            leaves[key] = {"port": driver[1]}
            return key
        _, instance, pin, master, local_name = driver
        key = f"{instance}:{pin}"
        if not design.cells[master]["logic"]:
            leaves[key] = {"instance": instance, "pin": pin, "master": master}
            return key
        if key in nets:
            return key
        path, module_name, _ = stack[-1]
        nets[key] = {"name": join(path, bit), "gate": instance}
        gate_master, connections = design.modules[module_name].instances[local_name]
        gate = gates.setdefault(instance, {"master": gate_master, "inputs": {}, "outputs": {}})
        for gate_pin, bits in sorted(connections.items()):
            if len(bits) != 1 or bits[0] is None:
                raise NetlistError(f"{instance}.{gate_pin} is not one connected bit")
            if design.is_output(gate_master, gate_pin):
                if bits[0] == bit:
                    gate["outputs"][gate_pin] = key
            else:
                gate["inputs"][gate_pin] = visit(stack, bits[0])
        return key

    matchers = [re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in patterns]

    def registers_in(stack):
        path, module_name, _ = stack[-1]
        for name, (master, connections) in design.modules[module_name].instances.items():
            if master in design.modules:
                yield from registers_in(stack + [(join(path, name), master, connections)])
            elif master in design.cells and not design.cells[master]["logic"]:
                if any(matcher.fullmatch(join(path, name)) for matcher in matchers):
                    yield stack, join(path, name), master, connections

    registers = {}
    for pattern, matcher in zip(patterns, matchers):
        if not any(matcher.fullmatch(name) for _, name, _, _ in registers_in([("", design.top, {})])):
            raise NetlistError(f"no register matches {pattern}")
    for stack, name, master, connections in registers_in([("", design.top, {})]):
        if len(connections.get("D", [])) != 1 or connections["D"][0] is None:
            raise NetlistError(f"register {name} has no one-bit D connection")
        registers[name] = {"master": master, "pin": "D", "net": visit(stack, connections["D"][0])}

    # Registers that each gate and leaf feed
    fed = {}
    for name, register in registers.items():
        pending = [register["net"]]
        seen = set()
        while pending:
            key = pending.pop()
            if key in seen:
                continue
            seen.add(key)
            fed.setdefault(key, set()).add(name)
            if key in nets:
                pending.extend(gates[nets[key]["gate"]]["inputs"].values())
    for gate in gates.values():
        gate["registers"] = sorted(set().union(*(fed[key] for key in gate["outputs"].values())))
    for key, leaf in leaves.items():
        leaf["registers"] = sorted(fed[key])
    return registers, gates, nets, leaves


# FUNCTIONAL COMPARISON
def python_function(function):
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    return compile(re.sub(r"\s+", " ", text).strip(), "<liberty>", "eval")


def cone_support(cones, key, found):
    registers, gates, nets, leaves = cones
    if key in leaves:
        found.add(key)
    elif key not in found:
        found.add(key)
        for input_key in gates[nets[key]["gate"]]["inputs"].values():
            cone_support(cones, input_key, found)
    return found


def truth_table(design, cones, key, variables, mask, memo):
    registers, gates, nets, leaves = cones
    if key in leaves:
        return variables[key]
    if key not in memo:
        gate = gates[nets[key]["gate"]]
        values = {pin: truth_table(design, cones, input_key, variables, mask, memo)
                  for pin, input_key in gate["inputs"].items()}
        pin = next(pin for pin, output_key in gate["outputs"].items() if output_key == key)
        function = design.cells[gate["master"]]["outputs"][pin]
        memo[key] = eval(python_function(function), {}, values) & mask
    return memo[key]


def compare(new_design, new_cones, eco_design, eco_cones):
    new_registers = new_cones[0]
    eco_registers = eco_cones[0]
    if sorted(new_registers) != sorted(eco_registers):
        missing = sorted(set(new_registers) ^ set(eco_registers))
        raise NetlistError(f"the two netlists differ in their registers: {' '.join(missing[:10])}")
    different = []
    for name in sorted(new_registers):
        new_leaves = {key for key in cone_support(new_cones, new_registers[name]["net"], set())
                      if key in new_cones[3]}
        eco_leaves = {key for key in cone_support(eco_cones, eco_registers[name]["net"], set())
                      if key in eco_cones[3]}
        support = sorted(new_leaves | eco_leaves)
        if len(support) > MAX_SUPPORT:
            raise NetlistError(f"{name} depends on {len(support)} leaves, too many to enumerate")
        rows = 1 << len(support)
        mask = (1 << rows) - 1
        variables = {}
        for index, key in enumerate(support):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = 2 * block
            value = 0
            for start in range(0, rows, period):
                value |= pattern << start
            variables[key] = value & mask
        new_table = truth_table(new_design, new_cones, new_registers[name]["net"], variables, mask, {})
        eco_table = truth_table(eco_design, eco_cones, eco_registers[name]["net"], variables, mask, {})
        if new_table != eco_table:
            different.append(f"{name} ({len(support)} leaves)")
    return different


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, nargs="+", help="register name patterns, * as wildcard")
    parser.add_argument("--out", help="cone description to write")
    parser.add_argument("--compare", help="netlist whose cones must compute the same next states")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        cells = read_liberty(arguments.liberty)
        design = Design(read_netlist(arguments.netlist), cells, arguments.top)
        cones = trace_cones(design, arguments.registers)
        registers, gates, nets, leaves = cones
        if not registers:
            raise NetlistError("no register matches " + " ".join(arguments.registers))
        print(f"eco_cones: {len(registers)} registers, {len(gates)} gates, {len(leaves)} leaves")
        if arguments.out:
            masters = sorted({master for module in design.modules.values()
                              for master, connections in module.instances.values() if master in cells})
            description = {"registers": registers, "gates": gates, "nets": nets, "leaves": leaves,
                           "masters": masters}
            with open(arguments.out, "w") as handle:
                json.dump(description, handle, indent=1, sort_keys=True)
        if arguments.compare:
            eco_design = Design(read_netlist(arguments.compare), cells, arguments.top)
            eco_cones = trace_cones(eco_design, arguments.registers)
            print(f"eco_cones: {len(eco_cones[0])} registers, {len(eco_cones[1])} gates, "
                  f"{len(eco_cones[3])} leaves in {arguments.compare}")
            different = compare(design, cones, eco_design, eco_cones)
            if different:
                raise NetlistError(f"{len(different)} next-state functions differ: " + ", ".join(different[:10]))
            print(f"eco_cones: all {len(registers)} next-state functions are equal")
    except NetlistError as error:
        sys.exit(f"eco_cones: FAIL, {error}")


if __name__ == "__main__":
    main()
