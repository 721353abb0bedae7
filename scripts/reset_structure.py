#-------------------------------------------------------------------------------
# reset_structure.py : reset pin gates and same-edge samples of clears
#-------------------------------------------------------------------------------

import json
import sys

# Asynchronous control ports of Yosys's internal storage cells
ASYNC_PORTS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$adlatch": ["ARST"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$dlatchsr": ["SET", "CLR"],
    "$aldff": ["AD", "ALOAD"], "$aldffe": ["AD", "ALOAD"], "$sr": ["SET", "CLR"],
}
STORAGE = set(ASYNC_PORTS) | {"$ff", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch",
                              "$mem", "$mem_v2", "$memrd", "$memrd_v2"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}


def fail(rule, message):
    print(f"FAIL: {rule}: {message}")


def error(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def load(netlist_file, top, reset_pins):
    with open(netlist_file) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        error(f"no module {top} in {netlist_file}")
    design = modules[top]
    for pin in reset_pins:
        if pin not in design["ports"] or design["ports"][pin]["direction"] != "input":
            error(f"{pin} is no input of {top} in {netlist_file}")
    return modules, design


def find_drivers(design):
    drivers = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in design["cells"].items():
        if set(cell.get("port_directions", {})) != set(cell["connections"]):
            error(f"{name} of type {cell['type']} has ports without a direction")
        for port, bits in outputs(cell):
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name)
    return drivers


def inputs(cell):
    directions = cell.get("port_directions", {})
    return [(port, bits) for port, bits in cell["connections"].items()
            if directions.get(port) == "input"]


def outputs(cell):
    directions = cell.get("port_directions", {})
    return [(port, bits) for port, bits in cell["connections"].items()
            if directions.get(port) == "output"]


# Library cells are black boxes: the storage ones stop the walk, and the
# others (clock multiplexers, buffers) pass every input to their outputs.
def is_storage(modules, cell_type):
    if cell_type in STORAGE:
        return True
    if cell_type.startswith("$"):
        return False
    if cell_type not in modules:
        error(f"cell type {cell_type} has no definition")
    library_storage = ("__df", "__dl", "__sdf", "__sdl", "__edf", "sky130_sram_")
    return any(key in cell_type for key in library_storage)


# Cone walk back through combinational cells
def cone_walk(modules, design, drivers, at_port, at_storage):
    cache = {}

    def walk(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cache:
            return cache[bit]
        cache[bit] = frozenset()
        kind, name = drivers.get(bit, (None, None))
        if kind == "port":
            result = at_port(name)
        elif kind == "cell":
            cell = design["cells"][name]
            if is_storage(modules, cell["type"]):
                result = at_storage(name, cell)
            else:
                result = frozenset().union(*(walk(input_bit) for _, bits in inputs(cell)
                                             for input_bit in bits))
        else:
            result = frozenset()
        cache[bit] = result
        return result

    return walk


#-------------------------------------------------------------------------------
# Rule pin gate: no asynchronous control reached from both pins
#-------------------------------------------------------------------------------

def pin_gate(netlist_file, top, reset_pins):
    modules, design = load(netlist_file, top, reset_pins)
    drivers = find_drivers(design)
    pins_reached = cone_walk(modules, design, drivers,
                             lambda name: frozenset([name]), lambda name, cell: frozenset())

    controls = 0
    failures = 0
    for name, cell in sorted(design["cells"].items()):
        for port in ASYNC_PORTS.get(cell["type"], []):
            controls += 1
            reached = set()
            for bit in cell["connections"][port]:
                reached |= pins_reached(bit)
            if all(pin in reached for pin in reset_pins):
                fail("pin gate", f"{name} {port} is reached from {' and '.join(reset_pins)} through logic")
                failures += 1
    print(f"pin gate: asynchronous controls read: {controls}")
    if controls == 0:
        fail("pin gate", "no asynchronous control in the netlist")
        failures += 1
    return failures


#-------------------------------------------------------------------------------
# Rule sampling: no register that a reset leaves alone samples its clears
#-------------------------------------------------------------------------------

def sampling(netlist_file, top, reset_pins, judged_clock):
    modules, design = load(netlist_file, top, reset_pins)
    cells = design["cells"]
    drivers = find_drivers(design)

    # Bit cones need single-bit gates and whole registers
    for name, cell in cells.items():
        cell_type = cell["type"]
        fine_storage = cell_type.startswith("$_") and any(key in cell_type for key in ("FF", "LATCH", "_SR_"))
        if cell_type.startswith("$mem") or fine_storage:
            error(f"{name} has type {cell_type}, not mapped for the sampling rule")

    # Report names
    names = {}
    for net, entry in design["netnames"].items():
        if not entry["hide_name"]:
            for bit in entry["bits"]:
                names.setdefault(bit, []).append(net)

    def display(name, cell):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if name.startswith("$") and "Q" in cell["connections"]:
            known = names.get(cell["connections"]["Q"][0], [])
            if known:
                return max(known, key=lambda net: (net.count("."), len(net)))
        return name

    def clock_ports(cell):
        if cell["type"] in LATCHES:
            return ["EN"]
        if cell["type"].startswith("$"):
            return ["CLK"] if "CLK" in cell["connections"] else []
        return [port for port, _ in inputs(cell) if port.lower().startswith("clk")]

    # A register's output falls with its asynchronous control, so the walk
    # to the pins goes on through the reset synchronizers.
    def clears_at_storage(name, cell):
        return frozenset().union(*(reached_clear(bit) for port in ASYNC_PORTS.get(cell["type"], [])
                                   for bit in cell["connections"][port]))

    reached_clear = cone_walk(modules, design, drivers, lambda name: frozenset([name]), clears_at_storage)
    cleared = {pin: set() for pin in reset_pins}
    for name, cell in cells.items():
        reached = clears_at_storage(name, cell)
        for pin in reset_pins:
            if pin in reached:
                cleared[pin].add(name)
    every_cleared = set().union(*cleared.values())

    # Clock roots pass clock gates and kit multiplexers with a constant
    # select; other logic passes every input, and a register output is a root
    # of its own. Edges are not told apart, which can only add failures.
    root_cache = {}

    def clock_roots(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in root_cache:
            return root_cache[bit]
        root_cache[bit] = frozenset()
        kind, name = drivers.get(bit, (None, None))
        cell = cells.get(name) if kind == "cell" else None
        if cell is None:
            result = frozenset([name or f"undriven net {bit}"])
        elif "GCLK" in cell["connections"]:
            result = clock_roots(cell["connections"]["CLK"][0])
        elif "__mux2" in cell["type"] and cell["connections"]["S"][0] in ("0", "1"):
            result = clock_roots(cell["connections"]["A" + cell["connections"]["S"][0]][0])
        elif is_storage(modules, cell["type"]):
            result = frozenset([display(name, cell)])
        else:
            result = frozenset().union(*(clock_roots(input_bit) for _, bits in inputs(cell)
                                         for input_bit in bits))
        root_cache[bit] = result
        return result

    def cell_clocks(cell):
        return frozenset().union(*(clock_roots(bit) for port in clock_ports(cell)
                                   for bit in cell["connections"][port]))

    sources = cone_walk(modules, design, drivers, lambda name: frozenset(),
                        lambda name, cell: frozenset([name]) & every_cleared)

    # A synchronizer's first stage takes a signal that changes at any moment,
    # and only its second stage reads that stage's output.
    def exempt(name, cell):
        return "evb_sync.sv:" in cell["attributes"].get("src", "") and name.endswith(".stage1")

    # Samplers
    samplers = 0
    judged_samplers = 0
    found = {}
    for name, cell in sorted(cells.items()):
        if not is_storage(modules, cell["type"]) or exempt(name, cell):
            continue
        if all(name in cleared[pin] for pin in reset_pins):
            continue
        clocks = cell_clocks(cell)
        skipped = set(clock_ports(cell)) | set(ASYNC_PORTS.get(cell["type"], []))
        sampled = [(port, bits) for port, bits in inputs(cell) if port not in skipped]
        if not clocks or not sampled:
            continue
        samplers += 1
        judged_samplers += judged_clock in clocks
        for port, bits in sampled:
            for bit in bits:
                for source in sources(bit):
                    for pin in reset_pins:
                        if source in cleared[pin] and name not in cleared[pin]:
                            shared = clocks & cell_clocks(cells[source])
                            if shared:
                                key = (pin, display(source, cells[source]), display(name, cell),
                                       ", ".join(sorted(shared)))
                                found.setdefault(key, set()).add(port)

    # Verdict
    failures = 0
    per_clock = {}
    unjudged = {}
    for (pin, source, sampler, clock), ports in sorted(found.items()):
        if judged_clock not in clock.split(", "):
            unjudged[clock] = unjudged.get(clock, 0) + 1
            continue
        fail("sampling", f"{source}, cleared by {pin}, reaches {sampler} {'/'.join(sorted(ports))} "
                         f"at the same {clock} edge")
        failures += 1
        per_clock[clock] = per_clock.get(clock, 0) + 1
    for clock, count in sorted(per_clock.items()):
        print(f"sampling: failures at {clock}: {count}")
    for clock, count in sorted(unjudged.items()):
        print(f"sampling: paths at {clock}, not judged: {count}")
    for pin in reset_pins:
        print(f"sampling: registers cleared by {pin}: {len(cleared[pin])}")
        if not cleared[pin]:
            fail("sampling", f"{pin} clears no register in functional mode")
            failures += 1
    print(f"sampling: samplers read: {samplers}, at {judged_clock}: {judged_samplers}")
    if judged_samplers == 0:
        fail("sampling", f"no sampler at {judged_clock}")
        failures += 1
    if samplers == 0:
        fail("sampling", "no sampler in the netlist")
        failures += 1
    return failures


def main():
    if len(sys.argv) != 7:
        print("usage: reset_structure.py NETLIST_JSON FUNCTIONAL_JSON TOP RESET_PIN RESET_PIN SAMPLED_CLOCK")
        sys.exit(2)
    netlist_file, functional_file, top, *reset_pins, judged_clock = sys.argv[1:]
    sys.setrecursionlimit(100000)

    gate_failures = pin_gate(netlist_file, top, reset_pins)
    sampling_failures = sampling(functional_file, top, reset_pins, judged_clock)

    failures = gate_failures + sampling_failures
    print(f"reset_structure: {failures} failures (pin gate {gate_failures}, sampling {sampling_failures})")
    sys.exit(1 if failures else 0)


main()
