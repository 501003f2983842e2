# ============================================================================
# power_netlist.py : structural Verilog and Liberty pin readers
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class CellLibrary:
    """Pin directions, clock pins and register kinds of Liberty cells."""

    def __init__(self):
        self.directions = {}
        self.clock_pins = {}
        self.flops = set()
        self.latches = set()
        self.clock_gates = set()

    def read(self, path):
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.directions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    self.directions[cell][pin] = match.group(1)
                    continue
                if re.match(r'\s*clock\s*:\s*"?true"?', line) and pin is not None:
                    self.clock_pins.setdefault(cell, set()).add(pin)
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    self.flops.add(cell)
                elif re.match(r"\s*latch\s*\(", line):
                    self.latches.add(cell)
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    self.clock_gates.add(cell)

    def add_module(self, module):
        self.directions[module.name] = dict(module.port_directions)

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(pin) == "output"

    def inputs(self, cell):
        return [pin for pin, direction in self.directions.get(cell, {}).items() if direction == "input"]


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_directions = {}
        self.instances = []
        self.assigns = {}

    def drivers(self, library):
        """Net to (instance, pin) of its driver, or to None for an input port."""
        driven = {}
        for name, direction in self.port_directions.items():
            if direction == "input":
                driven[name] = None
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                if library.is_output(instance.cell, pin):
                    for net in nets:
                        driven[net] = (instance, pin)
        return driven


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [strip_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [strip_name(text)] if text else []


def read_verilog(path):
    """Modules of a flat structural netlist, as written by the layout tools."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = {}
    statements = re.split(r";", text)
    module = None
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if statement.startswith("endmodule"):
            module = None
            rest = statement[len("endmodule"):].strip()
            if rest.startswith("module "):
                name = rest.split()[1].split("(")[0]
                module = Module(name)
                modules[name] = module
            continue
        if module is None:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            body = re.sub(r"\[[^\]]*\]", "", statement[len(keyword):])
            bus = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in body.split(","):
                name = strip_name(name)
                if not name:
                    continue
                module.port_directions[name] = keyword
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        module.port_directions["%s[%d]" % (name, bit)] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "reg"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns[strip_name(left)] = strip_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        cell, name, body = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_concat(net)
        module.instances.append(Instance(cell, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Units and kinds of cells
# ----------------------------------------------------------------------------

KINDS = ("clock tree", "clock gates", "flops", "logic", "fill", "SRAM pins")


def named_unit(name):
    """Unit that a cell's own name gives (u_fetch, g_emitter[1]), or None."""
    head = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)
    if len(head) == 2 and re.match(r"(u|g)_\w+(\[\d+\])?$", head[0]):
        return head[0]
    return None


def cell_units(module, library, own="own", branches=None):
    """Unit, kind and clock branch of each cell of a flat netlist, by instance name.

    Registers keep their hierarchical names through the flow, but most other
    cells do not. A cell of the clock tree takes the unit of every register it
    clocks, or none where it clocks several. Any other cell takes the unit of
    the nearest register that it feeds, failing that of the nearest register
    that feeds it, and otherwise the level's own. A register's clock branch is
    the label of the first gate above it that matches one of branches (pairs
    of name pattern and label), or "free" where none does. Other cells take
    the branch with the unit.
    """
    branches = branches or []
    drivers = module.drivers(library)
    loads = {}
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            if not library.is_output(instance.cell, pin):
                for net in nets:
                    loads.setdefault(net, []).append(instance)

    def driver_of(net):
        seen = set()
        while net in module.assigns and net not in seen:
            seen.add(net)
            net = module.assigns[net]
        found = drivers.get(net)
        return found[0] if found else None

    registers = library.flops | library.latches
    kind = {}
    unit = {}
    for instance in module.instances:
        if not instance.pins:
            kind[instance.name] = "fill"
            continue
        if instance.cell in library.clock_gates:
            kind[instance.name] = "clock gates"
        elif instance.cell in registers:
            kind[instance.name] = "flops"
        elif instance.cell.startswith("RM_"):
            kind[instance.name] = "SRAM pins"
        else:
            kind[instance.name] = "logic"
        named = named_unit(instance.name)
        if named:
            unit[instance.name] = named

    def branch_of(name):
        for pattern, label in branches:
            match = re.match(pattern, name)
            if match:
                return label % match.groups() if match.groups() else label
        return None

    # Clock tree: up from the clock pins of registers and SRAMs, through
    # cells of one input and through clock gates by their clock pin
    sinks = {}
    branch = {}
    for instance in module.instances:
        if kind.get(instance.name) not in ("flops", "SRAM pins"):
            continue
        target = unit.get(instance.name, own)
        found = None
        path = []
        for pin in library.clock_pins.get(instance.cell, ()):
            for net in instance.pins.get(pin, []):
                driver = driver_of(net)
                while driver is not None and kind.get(driver.name) in ("logic", "clock tree", "clock gates"):
                    sinks.setdefault(driver.name, set()).add(target)
                    path.append(driver.name)
                    if kind[driver.name] == "clock gates":
                        found = found or branch_of(driver.name)
                        inputs = [name for name in library.clock_pins.get(driver.cell, ()) if name in driver.pins]
                    else:
                        inputs = [name for name in library.inputs(driver.cell) if name in driver.pins]
                        if len(inputs) != 1:
                            break
                        kind[driver.name] = "clock tree"
                    if len(inputs) != 1:
                        break
                    driver = driver_of(driver.pins[inputs[0]][0])
        branch[instance.name] = found or "free"
        for name in path:
            branch.setdefault(name, set()).add(branch[instance.name])
    for name, targets in sinks.items():
        if name not in unit:
            unit[name] = next(iter(targets)) if len(targets) == 1 else "clock tree"
        labels = branch[name]
        branch[name] = next(iter(labels)) if len(labels) == 1 else "mixed"

    # Other cells, nearest register downstream first, then upstream
    by_name = {instance.name: instance for instance in module.instances if instance.name in kind}
    for outward in (False, True):
        frontier = [name for name in unit if kind[name] != "clock tree"]
        while frontier:
            following = []
            for name in frontier:
                instance = by_name[name]
                for pin, nets in instance.pins.items():
                    if library.is_output(instance.cell, pin) != outward:
                        continue
                    for net in nets:
                        reached = loads.get(net, []) if outward else [driver_of(net)]
                        for other in reached:
                            if other is not None and other.name not in unit and kind.get(other.name) == "logic":
                                unit[other.name] = unit[name]
                                branch[other.name] = branch.get(name, "free")
                                following.append(other.name)
            frontier = following
    return {name: (unit.get(name, own), kind[name], branch.get(name, "free")) for name in kind}
