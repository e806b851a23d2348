#!/usr/bin/env python3
"""Structural check of asynchronous set and reset nets in a flattened yosys netlist."""
import argparse
import collections
import json
import sys

# CELL CLASSES
# Word-level flip-flops of yosys after proc, with their asynchronous inputs.
FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}

# Cells that may sit in an asynchronous cone: buffers, inverters and ORs.
BITWISE_PASS = {"$buf", "$pos", "$not", "$or"}
REDUCING_PASS = {"$reduce_or", "$reduce_bool", "$logic_not", "$logic_or"}

LOGIC = {
    "$and", "$xor", "$xnor", "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$macc", "$lcu", "$fa",
    "$logic_and", "$reduce_and", "$reduce_xor", "$reduce_xnor",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf", "$lut", "$sop",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
MEMORY_READ = {"$memrd", "$memrd_v2"}
MEMORY_WRITE = {"$memwr", "$memwr_v2"}

# Cells without hardware inputs that a reset could reach.
NO_HARDWARE = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check",
               "$assert", "$assume", "$cover", "$live", "$fair"}

# ECP5 primitives read as black boxes. Outputs listed here are clocks, lock
# flags or register outputs and may start an asynchronous cone. CCU2C and
# DELAYF are combinational.
PRIMITIVE_CLEAN_OUTPUTS = {
    "EHXPLLL": None,
    "CLKDIVF": {"CDIVX"},
    "ECLKSYNCB": {"ECLKO"},
    "IDDRX2F": {"Q0", "Q1", "Q2", "Q3"},
    "ODDRX2F": {"Q"},
    "DP16KD": None,
    "CCU2C": set(),
    "DELAYF": set(),
}


class NetlistError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError:
        return value


def instance_of(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def cell_path(name):
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
    return name.lstrip("\\").replace(".\\", ".")


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        modules = design.get("modules", {})
        if top not in modules:
            raise NetlistError(f"netlist {path} has no module {top}")
        self.modules = modules
        self.module = modules[top]
        self.cells = self.module.get("cells", {})
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.names = collections.defaultdict(list)

        for name, port in self.module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("input", "inout"):
                    self.drivers[bit].append(("port", name, index))
                if port["direction"] in ("output", "inout"):
                    self.loads[bit].append(("port", name, index))

        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"cell {cell_path(name)} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise NetlistError(f"cell {cell_path(name)} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction in ("output", "inout"):
                        self.drivers[bit].append(("cell", name, port, index))
                    if direction in ("input", "inout"):
                        self.loads[bit].append(("cell", name, port, index))

        for name, net in self.module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                if width == 1:
                    label = name
                else:
                    position = offset + (width - 1 - index if net.get("upto") else index)
                    label = f"{name}[{position}]"
                self.names[bit].append(label)

    def bit_name(self, bit, near=""):
        """Public name of a net bit, preferring one inside the given instance path."""
        labels = self.names.get(bit, [])
        if not labels:
            return f"<net {bit}>"
        if near:
            local = [label for label in labels if label.startswith(near + ".")]
            if local:
                return min(local, key=lambda label: (label.count("."), len(label)))
        return min(labels, key=lambda label: (label.count("."), len(label)))

    def describe(self, name, bit=None):
        """Cell path, type and source line, with the net it drives."""
        cell = self.cells[name]
        path = cell_path(name)
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        text = f"{cell['type']} {path}"
        if source:
            text += f" at {source}"
        if bit is None:
            outputs = [output for port, bits in cell["connections"].items()
                       if cell["port_directions"].get(port) == "output" for output in bits
                       if not isinstance(output, str) and output in self.names]
            bit = outputs[0] if outputs else None
        if bit is not None and bit in self.names:
            text += f" driving {self.bit_name(bit, instance_of(path))}"
        return text

    def flop_label(self, name):
        """Instance path and register name of a flip-flop cell, with its clock."""
        cell = self.cells[name]
        path = instance_of(cell_path(name))
        outputs = [bit for bit in cell["connections"]["Q"] if not isinstance(bit, str)]
        register = self.bit_name(outputs[0], path).split("[")[0] if outputs else cell_path(name)
        clock = cell["connections"]["CLK"][0]
        clock_name = clock if isinstance(clock, str) else self.bit_name(clock)
        return f"{register} ({cell['type']}, clock {clock_name})"


def is_blackbox(netlist, cell_type):
    module = netlist.modules.get(cell_type)
    return module is not None and str(module.get("attributes", {}).get("blackbox", "0")) not in ("0", "")


def pass_inputs(cell, port, index):
    """Input bits that an output bit of a buffer, inverter or OR depends on."""
    connections = cell["connections"]
    kind = cell["type"]
    if kind in BITWISE_PASS:
        bits = []
        for operand in ("A", "B"):
            if operand not in connections:
                continue
            operand_bits = connections[operand]
            if index < len(operand_bits):
                bits.append(operand_bits[index])
            elif parameter(cell, operand + "_SIGNED") and operand_bits:
                bits.append(operand_bits[-1])
        return bits
    if index > 0:
        return []
    return connections.get("A", []) + connections.get("B", [])


# RULE A
def check_cones(netlist, flops):
    violations, unknown = [], []
    for name in flops:
        cell = netlist.cells[name]
        for pin in FLOPS[cell["type"]]:
            found = {}
            queue = collections.deque()
            seen = set()
            for bit in cell["connections"][pin]:
                if not isinstance(bit, str) and bit not in seen:
                    seen.add(bit)
                    queue.append(bit)
            while queue:
                bit = queue.popleft()
                drivers = netlist.drivers.get(bit, [])
                if not drivers:
                    found.setdefault(("undriven", bit), f"undriven net {netlist.bit_name(bit)}")
                    continue
                for driver in drivers:
                    if driver[0] == "port":
                        continue
                    _, driver_name, port, index = driver
                    driver_cell = netlist.cells[driver_name]
                    kind = driver_cell["type"]
                    if kind in FLOPS:
                        continue
                    if kind in BITWISE_PASS or kind in REDUCING_PASS:
                        for upstream in pass_inputs(driver_cell, port, index):
                            if not isinstance(upstream, str) and upstream not in seen:
                                seen.add(upstream)
                                queue.append(upstream)
                        continue
                    if kind in MEMORY_READ:
                        address = driver_cell["connections"].get("ADDR", [])
                        if parameter(driver_cell, "CLK_ENABLE") or all(isinstance(a, str) for a in address):
                            continue
                        found.setdefault(("cell", driver_name), netlist.describe(driver_name, bit))
                        continue
                    if kind in LOGIC or kind in MEMORY_WRITE:
                        found.setdefault(("cell", driver_name), netlist.describe(driver_name, bit))
                        continue
                    if kind in PRIMITIVE_CLEAN_OUTPUTS and is_blackbox(netlist, kind):
                        clean = PRIMITIVE_CLEAN_OUTPUTS[kind]
                        if clean is None or port in clean:
                            continue
                        found.setdefault(("cell", driver_name), netlist.describe(driver_name, bit) + f" output {port}")
                        continue
                    unknown.append(f"unknown cell type {kind} in the cone of {pin} of "
                                   f"{netlist.flop_label(name)}: {netlist.describe(driver_name, bit)}")
            for text in found.values():
                violations.append((name, pin, text))
    return violations, unknown


# RULE B
def check_loads(netlist, flops):
    violations, unknown = [], []
    for name in flops:
        cell = netlist.cells[name]
        clock = cell["connections"]["CLK"][0]
        polarity = parameter(cell, "CLK_POLARITY", 1)
        for source in cell["connections"]["Q"]:
            if isinstance(source, str):
                continue
            queue = collections.deque([source])
            seen = {source}
            while queue:
                bit = queue.popleft()
                for load in netlist.loads.get(bit, []):
                    if load[0] == "port":
                        violations.append((source, name, load[1], "a top-level output"))
                        continue
                    _, load_name, port, index = load
                    load_cell = netlist.cells[load_name]
                    kind = load_cell["type"]
                    same_clock = (load_cell["connections"].get("CLK", [None])[0] == clock
                                  and parameter(load_cell, "CLK_POLARITY", 1) == polarity)
                    if kind in ("$buf", "$pos"):
                        output = load_cell["connections"]["Y"]
                        if index < len(output) and not isinstance(output[index], str) and output[index] not in seen:
                            seen.add(output[index])
                            queue.append(output[index])
                        continue
                    if kind in FLOPS:
                        if port == "D" and same_clock:
                            continue
                        reason = "a flip-flop on another clock" if port == "D" else f"pin {port} of a flip-flop"
                    elif kind in MEMORY_WRITE:
                        if port == "DATA" and parameter(load_cell, "CLK_ENABLE") and same_clock:
                            continue
                        reason = f"pin {port} of a memory write port"
                    elif kind in MEMORY_READ:
                        reason = f"pin {port} of a memory read port"
                    elif kind in NO_HARDWARE:
                        continue
                    elif kind in LOGIC or kind in BITWISE_PASS or kind in REDUCING_PASS:
                        reason = "logic"
                    elif is_blackbox(netlist, kind) and kind in PRIMITIVE_CLEAN_OUTPUTS:
                        reason = f"pin {port} of a primitive"
                    else:
                        unknown.append(f"unknown cell type {kind} loading {netlist.bit_name(source)}: "
                                       f"{netlist.describe(load_name)}")
                        continue
                    violations.append((source, name, netlist.describe(load_name) + f" pin {port}", reason))
    return violations, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened netlist written by yosys write_json after proc")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except NetlistError as error:
        print(f"ERROR: {error}")
        print("reset check could not run")
        return 2

    instances = [name for name, cell in netlist.cells.items()
                 if cell["type"] in netlist.modules and not is_blackbox(netlist, cell["type"])]
    if instances:
        for name in instances:
            print(f"ERROR: the netlist is not flattened, {cell_path(name)} is an instance of "
                  f"{netlist.cells[name]['type']}")
        print("reset check could not run")
        return 2

    flops = sorted((name for name, cell in netlist.cells.items() if FLOPS.get(cell["type"])), key=cell_path)
    if not flops:
        print(f"ERROR: no flip-flop with an asynchronous input in {arguments.top}")
        print("reset check could not run")
        return 2

    print(f"{len(flops)} flip-flop cells with asynchronous inputs in {arguments.top}:")
    for name in flops:
        print(f"  {netlist.flop_label(name)}")

    cone_violations, cone_unknown = check_cones(netlist, flops)
    load_violations, load_unknown = check_loads(netlist, flops)

    for name, pin, text in cone_violations:
        print(f"RULE A: {netlist.flop_label(name)} pin {pin} is reached through {text}")
    sources = collections.Counter()
    for source, name, text, reason in load_violations:
        label = f"{netlist.bit_name(source)} ({netlist.bit_name(source, instance_of(cell_path(name)))})"
        sources[label] += 1
        print(f"RULE B: {label} reaches {reason}: {text}")
    for text in cone_unknown + load_unknown:
        print(f"UNKNOWN: {text}")

    # SUMMARY
    flops_hit = collections.Counter(name for name, _, _ in cone_violations)
    for name, count in sorted(flops_hit.items(), key=lambda item: cell_path(item[0])):
        print(f"rule A: {netlist.flop_label(name)} has {count} disallowed cells in its asynchronous cone")
    for label, count in sorted(sources.items()):
        print(f"rule B: {label} has {count} disallowed loads")
    print(f"{len(cone_violations)} rule A violations, {len(load_violations)} rule B violations, "
          f"{len(cone_unknown) + len(load_unknown)} unknown cells")
    if cone_unknown or load_unknown:
        print("reset check could not classify every cell")
        return 2
    if cone_violations or load_violations:
        print("reset check FAILED")
        return 1
    print("reset check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
