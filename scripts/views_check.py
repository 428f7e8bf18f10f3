#!/usr/bin/env python3
"""Hand-off view check"""

import mmap
import re
import sys
from pathlib import Path

TOP = "l2_slice"
CORNERS = ["fast", "typical", "slow"]
VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}.pins",
         f"{TOP}_func.sdc", f"{TOP}_shift.sdc"] + [f"{TOP}_{corner}.lib" for corner in CORNERS]
LOAD_FF = 5.0
SAMPLE_OUTPUTS = ["req_ready", "rsp_valid", "rsp_data[0]", "fill_credit", "evict_valid", "pt_out[0]", "scan_out[0]"]
SAMPLE_INPUTS = ["req_valid", "req_data[0]", "fill_valid", "evict_credit", "pt_in[0]", "scan_en"]

# Die edge of each port in the interface specification, first match wins
SIDES = [
    (r"req_", "S", "west"),
    (r"rsp_", "S", "east"),
    (r"(fill|evict)_", "N", None),
    (r"pt_in\[|scan_in\[7\]|bus_", "W", None),
    (r"pt_out\[|scan_out\[7\]", "E", None),
    (r"core_|scan_", "S", None),
]
COVERED_LAYERS = [f"M{number}" for number in range(1, 10)]

failures = []


def fail(message):
    failures.append(message)
    print(f"views_check: FAIL {message}", flush=True)


def compare_ports(name, ports, reference):
    missing = sorted(reference - ports)
    extra = sorted(ports - reference)
    if missing:
        fail(f"{len(missing)} ports missing from the {name}, for example {missing[0]}")
    if extra:
        fail(f"{len(extra)} ports in the {name} that the netlist lacks, for example {extra[0]}")


def netlist_ports(path):
    """Expanded ports of the top module, with their directions."""
    ports = {}
    inside = False
    for line in path.open():
        if re.match(rf"module {TOP}\s*\(", line):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line) if inside else None
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def physical_only_cells(path):
    found = set()
    for line in path.open():
        match = re.match(r"\s*((?:FILLER|TAPCELL|DECAP)\w*)\s", line)
        if match:
            found.add(match.group(1))
    return found


def lef_ports(path):
    """Signal pins of the macro, its supply pins, its size and the layers that an obstruction covers whole."""
    ports = {}
    size = None
    name = None
    obstruction = None
    covered = set()
    for line in path.open():
        words = line.split()
        if words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif obstruction and words[:1] == ["RECT"] and size:
            corners = [float(word) for word in words[1:5]]
            if corners[0] <= 0 and corners[1] <= 0 and corners[2] >= size[0] and corners[3] >= size[1]:
                covered.add(layer)
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            ports[name] = {}
        elif name and words[:1] == ["DIRECTION"]:
            ports[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            ports[name]["use"] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    signals = {pin: fields["direction"] for pin, fields in ports.items() if fields.get("use") not in ("POWER", "GROUND")}
    supplies = set(ports) - set(signals)
    return signals, supplies, size, covered


def interpolate(indices, values, point):
    if len(values) == 1:
        return values[0]
    for index in range(len(indices) - 1):
        if point <= indices[index + 1] or index == len(indices) - 2:
            low, high = indices[index], indices[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def liberty(path):
    """Per pin: direction, clock-to-output at LOAD_FF, setup, hold; plus the library's nominal voltage."""
    pins = {}
    voltage = None
    pin = None
    timing = None
    table = None
    for line in path.open():
        text = line.strip()
        match = re.match(r"nom_voltage\s*:\s*([\d.]+)", text)
        if match:
            voltage = float(match.group(1))
        if text.startswith("bus("):
            pin = None
            continue
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "clock_to_output": [], "setup": [], "hold": []}
            continue
        if pin is None:
            continue
        match = re.match(r"direction\s*:\s*(\w+)", text)
        if match and pins[pin]["direction"] is None:
            pins[pin]["direction"] = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing = match.group(1)
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text)
        if match:
            table = {"index": [LOAD_FF]}
        match = re.match(r"index_1\((.*)\);", text)
        if match and table is not None:
            table["index"] = numbers(match.group(1))
        match = re.match(r"values\((.*)\);", text)
        if match and table is not None:
            value = interpolate(table["index"], numbers(match.group(1)), LOAD_FF)
            if timing == "rising_edge":
                pins[pin]["clock_to_output"].append(value)
            elif timing in ("setup_rising", "hold_rising"):
                pins[pin][timing.split("_")[0]].append(value)
            table = None
    return pins, voltage


def worst(values):
    return max(values) if values else None


def main():
    folder = Path(sys.argv[1])

    # Check that every view is present and not empty
    print(f"views_check: reading {folder}", flush=True)
    for view in VIEWS:
        path = folder / view
        if not path.is_file():
            fail(f"{view} is missing")
        elif path.stat().st_size == 0:
            fail(f"{view} is empty")
    if failures:
        return 1

    # Check the GDS header and top structure
    with (folder / f"{TOP}.gds").open("rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{TOP}.gds does not begin with a GDSII header")
        if data.find(b"\x06\x06" + TOP.encode()) < 0:
            fail(f"{TOP}.gds holds no structure named {TOP}")
        data.close()

    # Read the netlist's ports and cells
    ports = netlist_ports(folder / f"{TOP}.v")
    print(f"views_check: netlist has {len(ports)} port bits", flush=True)
    if not ports:
        fail(f"{TOP}.v has no module {TOP} with ports")
        return 1
    physical = physical_only_cells(folder / f"{TOP}.v")
    if physical:
        fail(f"{TOP}.v holds physical-only cells ({', '.join(sorted(physical))})")
    reference = set(ports)

    # Compare the abstract's pins with the netlist
    lef, supplies, size, covered = lef_ports(folder / f"{TOP}.lef")
    print(f"views_check: abstract has {len(lef)} signal pins and supplies {' '.join(sorted(supplies))}", flush=True)
    compare_ports("abstract LEF", set(lef), reference)
    wrong = [name for name in lef if name in ports and lef[name] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} LEF pin directions differ from the netlist, for example {wrong[0]}")
    open_layers = [layer for layer in COVERED_LAYERS if layer not in covered]
    if open_layers:
        fail(f"abstract leaves {' '.join(open_layers)} without a cover obstruction")

    # Compare the pin order with the netlist and the outline
    rows = []
    for line in (folder / f"{TOP}.pins").open():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in "NESW" or not re.match(r"^[\d.]+$", words[1]):
            fail(f"pin order line is malformed: {line.strip()}")
            continue
        rows.append((words[0], float(words[1]), words[2], words[3], words[4]))
    print(f"views_check: pin order has {len(rows)} lines", flush=True)
    compare_ports("pin order", {row[4] for row in rows}, reference)
    keys = [("NESW".index(row[0]), row[1]) for row in rows]
    if keys != sorted(keys):
        fail("pin order is not sorted by side and position")
    if size:
        for side, position, layer, direction, name in rows:
            length = size[0] if side in "NS" else size[1]
            if position > length:
                fail(f"{name} lies at {position} um, beyond its side of {length} um")
                break
    wrong = [row[4] for row in rows if row[4] in ports and row[3] != ports[row[4]]]
    if wrong:
        fail(f"{len(wrong)} directions in the pin order differ from the netlist, for example {wrong[0]}")

    # Check each port's die edge
    misplaced = []
    middle = size[0] / 2 if size else 0
    for side, position, layer, direction, name in rows:
        edge, half = next(((rule[1], rule[2]) for rule in SIDES if re.match(rule[0], name)), (None, None))
        if side != edge or (half == "west" and position > middle) or (half == "east" and position < middle):
            misplaced.append(f"{name} at {side} {position}")
    if misplaced:
        fail(f"{len(misplaced)} ports lie off the edge that the interface gives them, for example {misplaced[0]}")

    # Compare each model's pins with the netlist
    models = {}
    for corner in CORNERS:
        pins, voltage = liberty(folder / f"{TOP}_{corner}.lib")
        models[corner] = pins
        print(f"views_check: {corner} model has {len(pins)} pins at {voltage} V", flush=True)
        compare_ports(f"{corner} model", set(pins), reference | supplies)
        untimed = [name for name, pin in pins.items()
                   if pin["direction"] == "output" and not pin["clock_to_output"] and name in ports]
        if untimed:
            fail(f"{len(untimed)} outputs of the {corner} model have no clock-to-output arc, for example {untimed[0]}")
        models[corner + "_voltage"] = voltage

    # Check that each corner is faster than the next
    if not models["fast_voltage"] or not models["slow_voltage"] or models["fast_voltage"] <= models["slow_voltage"]:
        fail(f"fast model is at {models['fast_voltage']} V and slow at {models['slow_voltage']} V")
    slower = []
    for name, pin in models["slow"].items():
        delays = [worst(models[corner].get(name, {}).get("clock_to_output", [])) for corner in CORNERS]
        if delays[2] is None:
            continue
        if None in delays or not delays[0] < delays[1] < delays[2]:
            slower.append(name)
    if slower:
        fail(f"{len(slower)} outputs are not faster at fast than at typical and slow, for example {slower[0]}")

    # Print sample figures
    print(f"views_check: clock-to-output at {LOAD_FF} fF (ps), fast typical slow", flush=True)
    for name in SAMPLE_OUTPUTS:
        figures = [worst(models[corner].get(name, {}).get("clock_to_output", [])) for corner in CORNERS]
        print("views_check:   " + name + " " + " ".join("-" if value is None else f"{value:.1f}" for value in figures))
    print("views_check: setup and hold (ps), fast typical slow", flush=True)
    for name in SAMPLE_INPUTS:
        for kind in ("setup", "hold"):
            figures = [worst(models[corner].get(name, {}).get(kind, [])) for corner in CORNERS]
            print(f"views_check:   {name} {kind} " + " ".join("-" if value is None else f"{value:.1f}" for value in figures))

    return 1 if failures else 0


if __name__ == "__main__":
    status = main()
    print(f"views_check: {'FAIL, ' + str(len(failures)) + ' faults' if status else 'PASS'}", flush=True)
    sys.exit(status)
