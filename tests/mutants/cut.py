#!/usr/bin/env python3
# ============================================================================
# cut.py  Clock gates to enables, SRAM macros cut out
# ============================================================================

import json
import re
import sys

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MACROS = ["fakeram7_256x256", "fakeram7_64x256"]


def main():
    source, target = sys.argv[1:3]
    cut = MACROS + sys.argv[3:]
    design = json.load(open(source))
    top = next(name for name, module in design["modules"].items()
               if module.get("attributes", {}).get("top"))
    module = design["modules"][top]
    cells = module["cells"]
    fresh = 1 + max(bit for net in module["netnames"].values()
                    for bit in net["bits"] if isinstance(bit, int))

    # Scan held off, as in functional mode
    held = set(module["ports"].pop("scan_en")["bits"])
    for cell in cells.values():
        for pins in cell["connections"].values():
            pins[:] = ["0" if bit in held else bit for bit in pins]

    # Gated clocks
    # A register behind a clock gate takes D at the clock edge when the
    # gate's enable or test enable was high before it, so it becomes a plain
    # register with a hold mux. The gate's enable then reaches every register
    # it served.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[name]
    for clock, enable, test in gates.values():
        if clock in gates:
            sys.exit(f"cut.py: clock gate behind clock gate on bit {clock}")

    for name, cell in list(cells.items()):
        if cell["type"] != "$dff":
            if any(bit in gates for pins in cell["connections"].values() for bit in pins):
                sys.exit(f"cut.py: {name} ({cell['type']}) reads a gated clock")
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        root, enable, test = gates[clock]
        width = len(cell["connections"]["D"])
        either = fresh
        held = list(range(fresh + 1, fresh + 1 + width))
        fresh += 1 + width
        cells[f"{name}$enable"] = {
            "type": "$or", "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {}, "connections": {"A": [enable], "B": [test], "Y": [either]}}
        cells[f"{name}$hold"] = {
            "type": "$mux", "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "parameters": {"WIDTH": width}, "attributes": {},
            "connections": {"A": list(cell["connections"]["Q"]), "B": list(cell["connections"]["D"]),
                            "S": [either], "Y": held}}
        cell["connections"]["D"] = held
        cell["connections"]["CLK"] = [root]

    # SRAM macros and modules left out of the proof
    # Outputs become inputs of the top and inputs become outputs, under the
    # instance's name, so that the two designs of a miter share read data
    # and have their macro pins compared in every cycle.
    for name, cell in list(cells.items()):
        if re.sub(r"^.*\\|\$.*$", "", cell["type"].lstrip("\\$")) not in cut:
            continue
        label = name.replace(".", "_").lstrip("\\$")
        for pin, bits in cell["connections"].items():
            if pin == "clk":
                continue
            if cell["port_directions"][pin] == "output":
                module["ports"][f"cut_{label}_{pin}"] = {"direction": "input", "bits": list(bits)}
                continue
            copied = list(range(fresh, fresh + len(bits)))
            fresh += len(bits)
            cells[f"{name}${pin}"] = {
                "type": "$pos", "port_directions": {"A": "input", "Y": "output"},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                "attributes": {}, "connections": {"A": list(bits), "Y": copied}}
            module["ports"][f"cut_{label}_{pin}"] = {"direction": "output", "bits": copied}
        del cells[name]

    json.dump({"modules": {top: module}}, open(target, "w"))


if __name__ == "__main__":
    main()
