#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT_DECLARATION = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
SCAN_PINS = {"SCD", "SCE"}
BUFFER = re.compile(r"__(buf|clkbuf)$")


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """The database's form of a flat instance name, with escaped brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Library:
    """Pin directions and sequential cells from Liberty files."""

    def __init__(self, paths):
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        self.sequential = set()
        self.functions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    self.functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
                    continue
                if cell and re.match(r"\s*(ff|latch|memory)\s*\(", line):
                    self.sequential.add(cell)

    def is_output(self, cell, pin):
        return pin in self.outputs[cell] or re.sub(r"\[\d+\]$", "", pin) in self.outputs[cell]


class Netlist:
    """A flat structural netlist: instances, their pins and the nets' drivers and loads."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        body = text.split(");", 1)[1] if ");" in text else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self.declare_ports(statement)
                continue
            if word in KEYWORDS:
                continue
            if word == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name = match.group(1), plain(match.group(2))
            if cell not in library.outputs and cell not in library.inputs:
                raise ValueError(f"{path}: no Liberty cell {cell}")
            self.cells[name] = cell
            self.pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            for pin, net in self.pins[name].items():
                if library.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no instances")

    def declare_ports(self, statement):
        match = PORT_DECLARATION.match(statement)
        names = [plain(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                bits = [name]
            else:
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if match.group(1) == "input" else self.outputs).update(bits)

    def is_leaf(self, name):
        cell = self.cells[name]
        return cell in self.library.sequential or cell.startswith("sky130_sram") or "__conb" in cell

    def signatures(self):
        """A structural signature of every net, with registers, macros, ties and ports as leaves."""
        signature = {}

        def leaf(net):
            if net in self.inputs and net not in self.driver:
                return ("port", net)
            if net not in self.driver:
                return ("undriven",)
            name, pin = self.driver[net]
            if "__conb" in self.cells[name]:
                return ("tie", pin)
            if self.is_leaf(name):
                return ("register", name, pin)
            return None

        for start in list(self.driver) + list(self.inputs) + list(self.loads) + list(self.outputs):
            if start in signature:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                fixed = leaf(net)
                if fixed is not None:
                    signature[net] = hash(fixed)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                pending = [source for input_pin, source in self.pins[name].items()
                           if not self.library.is_output(self.cells[name], input_pin) and source not in signature]
                if pending:
                    stack.extend(pending)
                    continue
                # Sizes and buffers do not change a function.
                function = re.sub(r"_\d+$", "", self.cells[name])
                if BUFFER.search(function):
                    signature[net] = signature[self.pins[name]["A"]]
                else:
                    inputs = tuple(sorted((input_pin, signature[source]) for input_pin, source in self.pins[name].items()
                                          if not self.library.is_output(self.cells[name], input_pin)))
                    signature[net] = hash((function, pin, inputs))
                stack.pop()
        return signature

    def values(self, width=4096):
        """Values of every net under random words on the leaves, the same for both netlists."""
        mask = (1 << width) - 1
        value = {}

        # A quarter of the bits are mostly ones and a quarter mostly zeros, because long
        # carries hardly ever show under even odds.
        def word(*key):
            generator = random.Random(repr(key))
            quarter = width // 4
            even = generator.getrandbits(2 * quarter)
            ones = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            zeros = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            return even | ones << (2 * quarter) | zeros << (3 * quarter)

        for start in list(self.driver) + list(self.inputs) + list(self.loads) + list(self.outputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                if net in self.inputs and net not in self.driver:
                    value[net] = word("port", net)
                elif net not in self.driver:
                    value[net] = 0
                else:
                    name, pin = self.driver[net]
                    cell = self.cells[name]
                    if "__conb" in cell:
                        value[net] = mask if pin == "HI" else 0
                    elif self.is_leaf(name) or (cell, pin) not in self.library.functions:
                        value[net] = word("register", name, pin)
                    else:
                        inputs = {input_pin: source for input_pin, source in self.pins[name].items()
                                  if not self.library.is_output(cell, input_pin)}
                        pending = [source for source in inputs.values() if source not in value]
                        if pending:
                            stack.extend(pending)
                            continue
                        scope = {input_pin: value[source] for input_pin, source in inputs.items()}
                        value[net] = eval(self.library.functions[(cell, pin)], {}, scope) & mask
                stack.pop()
        return value

    def endpoints(self):
        """Input pins of registers and macros, and output ports, each with its net."""
        points = {}
        for name, cell in self.cells.items():
            if self.is_leaf(name) and "__conb" not in cell:
                for pin, net in self.pins[name].items():
                    if not self.library.is_output(cell, pin) and pin not in SCAN_PINS:
                        points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def scan_twin(cell):
    """The scan flop that the layout uses in place of a plain one."""
    match = re.match(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$", cell)
    return f"{match.group(1)}s{match.group(2)}" if match else cell


def main():
    parser = argparse.ArgumentParser(description="Logic that a revision's netlist changes, as a patch for the routed database.")
    parser.add_argument("--base", required=True, help="the base revision's synthesized netlist")
    parser.add_argument("--revision", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the routed base netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True, help="expression for the registers that the change reaches")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells and nets")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lib)
        base = Netlist(arguments.base, library)
        revision = Netlist(arguments.revision, library)
        routed = Netlist(arguments.routed, library)
    except (OSError, ValueError) as error:
        print(f"eco_patch: {error}")
        return 1

    base_signature = base.signatures()
    revision_signature = revision.signatures()
    base_by_signature = collections.defaultdict(list)
    for net, value in base_signature.items():
        base_by_signature[value].append(net)

    # CHANGED ENDPOINTS
    base_points = base.endpoints()
    revision_points = revision.endpoints()
    new_registers = sorted(name for name in revision.cells
                           if revision.is_leaf(name) and "__conb" not in revision.cells[name] and name not in base.cells)
    removed_registers = sorted(name for name in base.cells
                               if base.is_leaf(name) and "__conb" not in base.cells[name] and name not in revision.cells)
    if removed_registers:
        print(f"eco_patch: registers removed by the revision are not handled: {removed_registers[:5]}")
        return 1
    # Synthesis restructures logic that the revision did not change, so only the registers
    # that the RTL change reaches are taken, and the equivalence proof covers the rest.
    scope = re.compile(arguments.registers)
    changed = sorted(point for point, net in revision_points.items()
                     if point[0] not in new_registers and scope.search(point[0])
                     and (point not in base_points or base_signature[base_points[point]] != revision_signature[net]))
    if not changed and not new_registers:
        print(f"eco_patch: no register matching {arguments.registers} changes")
        return 1

    # ROUTED SOURCES
    # A base net is found in the routed design from its driver, whose name the layout keeps
    # through buffering and sizing. A driver that the layout removed was a buffer, so its
    # input stands in for it.
    def routed_source(net, depth=0):
        if net in base.inputs and net not in base.driver:
            return ("port", net)
        name, pin = base.driver[net]
        if "__conb" in base.cells[name]:
            return None
        if name in routed.cells and pin in routed.pins[name]:
            return ("pin", name, pin)
        if depth < 8 and re.search(r"__(buf|clkbuf)_", base.cells[name]):
            return routed_source(base.pins[name]["A"], depth + 1)
        return None

    # A net of the revision whose values match a base net under random words is taken
    # from the base as well. The equivalence proof of the layout decides every such match.
    base_values = base.values()
    revision_values = revision.values()
    base_by_value = collections.defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver or net in base.inputs:
            base_by_value[value].append(net)

    def reusable(net):
        for candidate in base_by_signature.get(revision_signature[net], []) + base_by_value.get(revision_values[net], []):
            source = routed_source(candidate)
            if source is not None:
                return source
        return None

    # CONES
    # Gates of the revision whose function the base has nowhere are copied. The copy stops
    # at every net that the base already drives with the same structure.
    added = {}
    sources = {}
    stack = [net for point, net in revision_points.items() if point in changed or point[0] in new_registers]
    for name in new_registers:
        for pin, net in revision.pins[name].items():
            if not library.is_output(revision.cells[name], pin) and pin not in SCAN_PINS:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in sources:
            continue
        source = reusable(net)
        if source is None and net in revision.driver:
            name, pin = revision.driver[net]
            if name in new_registers:
                source = ("new", name, pin)
            elif revision.is_leaf(name) and "__conb" not in revision.cells[name]:
                if name not in routed.cells:
                    print(f"eco_patch: register {name} is not in the routed design")
                    return 1
                source = ("pin", name, pin)
            elif "__conb" in revision.cells[name]:
                source = ("tie", pin)
            else:
                added[name] = revision.cells[name]
                source = ("new", name, pin)
                for input_pin, input_net in revision.pins[name].items():
                    if not library.is_output(revision.cells[name], input_pin):
                        stack.append(input_net)
        if source is None:
            print(f"eco_patch: no source for {net}")
            return 1
        sources[net] = source

    # PATCH
    def tcl_source(source):
        if source[0] in ("pin", "new"):
            return f"{source[0]} {{{database_name(source[1])}}} {source[2]}"
        return f"{source[0]} {{{source[1]}}}"

    # A new register keeps the clock branch that synthesis gave it: the clock port itself,
    # or a clock gate that the routed design already has.
    def clock_branch(name):
        net = revision.pins[name].get("CLK")
        if net in revision.inputs and net not in revision.driver:
            return "clk"
        gate = revision.driver.get(net, (None,))[0]
        if gate is None or "dlclkp" not in revision.cells[gate] or gate not in routed.cells:
            raise SystemExit(f"eco_patch: the clock of {name} is neither clk nor a clock gate of the base")
        return database_name(gate)

    names = {name: f"{arguments.prefix}_{index}" for index, name in enumerate(sorted(added))}
    with open(arguments.output, "w") as handle:
        handle.write(f"# {len(changed)} changed endpoints, {len(added)} gates and {len(new_registers)} registers added\n")
        handle.write("set eco_registers {\n")
        for name in new_registers:
            handle.write(f"  {{{{{database_name(name)}}} {scan_twin(revision.cells[name])} "
                         f"{{{clock_branch(name)}}}}}\n")
        handle.write("}\nset eco_gates {\n")
        for name in sorted(added):
            handle.write(f"  {{{names[name]} {added[name]}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name in sorted(added) + new_registers:
            cell = revision.cells[name]
            target = names.get(name, database_name(name))
            for pin, net in sorted(revision.pins[name].items()):
                if pin in SCAN_PINS or (cell in library.sequential and pin == "CLK"):
                    continue
                if library.is_output(cell, pin):
                    handle.write(f"  {{{{{target}}} {pin} output}}\n")
                else:
                    source = sources[net]
                    if source[0] == "new" and source[1] in names:
                        source = ("new", names[source[1]], source[2])
                    handle.write(f"  {{{{{target}}} {pin} {tcl_source(source)}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for point in changed:
            source = sources[revision_points[point]]
            if source[0] == "new" and source[1] in names:
                source = ("new", names[source[1]], source[2])
            target = "port" if point[0] == "port" else "pin"
            handle.write(f"  {{{target} {{{database_name(point[0]) if target == 'pin' else point[1]}}} "
                         f"{point[1] if target == 'pin' else '-'} {tcl_source(source)}}}\n")
        handle.write("}\n")

    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} gates and {len(new_registers)} registers added")
    for point in changed[:40]:
        print(f"  endpoint {point[0]} {point[1]}")
    for name in new_registers:
        print(f"  register {name} {revision.cells[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
