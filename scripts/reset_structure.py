#-------------------------------------------------------------------------------
# reset_structure.py : asynchronous controls reached by both reset pins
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


def fail(message):
    print(f"FAIL: {message}")


def main():
    if len(sys.argv) != 5:
        print("usage: reset_structure.py NETLIST_JSON TOP RESET_PIN RESET_PIN")
        sys.exit(2)
    netlist_file, top, *reset_pins = sys.argv[1:]
    with open(netlist_file) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if top not in modules:
        print(f"ERROR: no module {top} in {netlist_file}")
        sys.exit(2)
    design = modules[top]
    for pin in reset_pins:
        if pin not in design["ports"] or design["ports"][pin]["direction"] != "input":
            print(f"ERROR: {pin} is no input of {top}")
            sys.exit(2)

    # Library cells are black boxes: the storage ones stop the walk, and the
    # others (clock multiplexers, buffers) pass every input to their outputs.
    def is_storage(cell_type):
        if cell_type in STORAGE:
            return True
        if cell_type.startswith("$"):
            return False
        if cell_type not in modules:
            print(f"ERROR: cell type {cell_type} has no definition")
            sys.exit(2)
        library_storage = ("__df", "__dl", "__sdf", "__sdl", "__edf", "sky130_sram_")
        return any(key in cell_type for key in library_storage)

    drivers = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in design["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name)

    cone_cache = {}

    def pins_reached(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cone_cache:
            return cone_cache[bit]
        cone_cache[bit] = frozenset()
        kind, name = drivers.get(bit, (None, None))
        if kind == "port":
            result = frozenset([name])
        elif kind == "cell":
            cell = design["cells"][name]
            if is_storage(cell["type"]):
                result = frozenset()
            else:
                reached = set()
                directions = cell.get("port_directions", {})
                for port, bits in cell["connections"].items():
                    if directions.get(port) == "input":
                        for input_bit in bits:
                            reached |= pins_reached(input_bit)
                result = frozenset(reached)
        else:
            result = frozenset()
        cone_cache[bit] = result
        return result

    sys.setrecursionlimit(100000)
    controls = 0
    failures = 0
    for name, cell in sorted(design["cells"].items()):
        for port in ASYNC_PORTS.get(cell["type"], []):
            controls += 1
            reached = set()
            for bit in cell["connections"][port]:
                reached |= pins_reached(bit)
            if all(pin in reached for pin in reset_pins):
                fail(f"{name} {port} is reached from {' and '.join(reset_pins)} through logic")
                failures += 1
    print(f"asynchronous controls read: {controls}")
    if controls == 0:
        fail("no asynchronous control in the netlist")
        failures += 1
    print(f"reset_structure: {failures} failures")
    sys.exit(1 if failures else 0)


main()
