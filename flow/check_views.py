#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import mmap
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
# Both modes hold these pins by case analysis, so the models give them no arcs.
HELD = ["scan_en", "test_mode"]
# Shift runs the control domain from clk, so apb_pclk is no clock there.
MODE_CLOCKS = {"func": ["apb_pclk", "clk"], "shift": ["clk"]}
SUPPLIES = {"POWER", "GROUND"}
CLOCK_ARCS = ("rising_edge", "falling_edge", "minimum_period", "max_clock_tree_path",
              "min_clock_tree_path")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[,)]?\s*$")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def fail(problems, message):
    problems.append(message)
    print(f"check_views: FAIL {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Read the top's ports from its RTL
def rtl_ports(design_path):
    design = json.loads(design_path.read_text())
    top = design["top"]
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    for name in design["files"]:
        path = (design_path.parent / name).resolve()
        lines = path.read_text().splitlines()
        start = next((index for index, line in enumerate(lines) if header.match(line)), None)
        if start is None:
            continue
        ports = {}
        for line in lines[start:]:
            line = line.split("//")[0]
            match = PORT_LINE.match(line)
            if not match and re.match(r"^\s*(input|output|inout)\b", line):
                raise SystemExit(f"check_views: FAIL cannot read the port line '{line.strip()}' in {path}")
            if match:
                direction, msb, lsb, port = match.groups()
                bits = expand(port, int(msb) if msb else None, int(lsb) if lsb else None)
                for bit in bits:
                    ports[bit] = direction
            if line.strip().startswith(");"):
                return top, ports
        raise SystemExit(f"check_views: FAIL no end to the port list of {top} in {path}")
    raise SystemExit(f"check_views: FAIL module {top} not found in the files of {design_path}")


def check_gds(path, top, problems):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(problems, f"{path.name} does not start with a GDS header")
            return
        name = top.encode()
        if len(name) % 2:
            name += b"\x00"
        if data.find(b"\x06\x06" + name) < 0:
            fail(problems, f"{path.name} has no structure {top}")
        if data.rfind(b"\x00\x04\x04\x00", max(0, len(data) - 4096)) < 0:
            fail(problems, f"{path.name} has no end-of-library record (truncated?)")
        print(f"check_views: {path.name} {len(data) / 1e6:.1f} MB, structure {top}")


def read_lef(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = len(re.findall(r"\bRECT\b", match.group(2)))
        pins[match.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    kind = re.search(r"CLASS (\w+)", body)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "class": kind.group(1) if kind else "",
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstruction_shapes": len(re.findall(r"\bRECT\b", obstructions.group(1))) if obstructions else 0,
        "end_library": re.search(r"^END LIBRARY\s*$", text, re.M) is not None,
    }


def check_lef(path, readback_path, top, ports, problems):
    lef = read_lef(path, top)
    if lef is None:
        fail(problems, f"{path.name} has no complete MACRO {top}")
        return set()
    if not lef["end_library"]:
        fail(problems, f"{path.name} has no END LIBRARY (truncated?)")
    if lef["class"] != "BLOCK":
        fail(problems, f"{path.name} gives CLASS {lef['class']}, not BLOCK")
    if not lef["size"] or min(lef["size"]) <= 0:
        fail(problems, f"{path.name} gives no size")
        lef["size"] = (0.0, 0.0)
    if lef["obstruction_shapes"] == 0:
        fail(problems, f"{path.name} has no obstructions")

    # Compare the pins with the RTL
    signal = {name: pin for name, pin in lef["pins"].items() if pin[1] not in SUPPLIES}
    supply = {name: pin for name, pin in lef["pins"].items() if pin[1] in SUPPLIES}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        fail(problems, f"{path.name} has {len(signal)} signal pins for {len(ports)} port bits"
             f" (missing {missing[:5]}, extra {extra[:5]})")
    wrong = [name for name in set(ports) & set(signal) if signal[name][0].lower() != ports[name]]
    if wrong:
        fail(problems, f"{path.name} gives {len(wrong)} pins the wrong direction, such as {sorted(wrong)[:5]}")
    unshaped = [name for name, pin in lef["pins"].items() if pin[2] == 0]
    if unshaped:
        fail(problems, f"{path.name} has {len(unshaped)} pins without a shape, such as {sorted(unshaped)[:5]}")
    if {pin[1] for pin in supply.values()} != SUPPLIES:
        fail(problems, f"{path.name} lacks a power or ground pin ({sorted(supply)})")
    print(f"check_views: {path.name} {lef['size'][0]:g} x {lef['size'][1]:g} um, {len(signal)} signal and"
          f" {len(supply)} supply pins, {lef['obstruction_shapes']} obstruction shapes")

    # Compare with what the layout tool read back
    if not readback_path.exists():
        fail(problems, f"{readback_path.name} is missing, so the LEF was not read back")
        return set(supply)
    readback = readback_path.read_text().splitlines()
    read_pins = {line.split()[1] for line in readback if line.startswith("pin ")}
    read_size = next((tuple(float(value) for value in line.split()[1:]) for line in readback
                      if line.startswith("size_um ")), None)
    if read_pins != set(lef["pins"]):
        fail(problems, f"{readback_path.name} read back {len(read_pins)} pins of the {len(lef['pins'])} written")
    if read_size != lef["size"]:
        fail(problems, f"{readback_path.name} read back size {read_size}, written {lef['size']}")
    if "obstructions 0" in readback:
        fail(problems, f"{readback_path.name} read back no obstructions")
    print(f"check_views: {path.name} read back with {len(read_pins)} pins")
    return set(supply)


class LibertyError(ValueError):
    pass


# Parse Liberty into nested groups
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attrs"][token] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(token, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(token, values)
            else:
                raise LibertyError(f"{path.name}: unexpected token {token!r} near {tokens[position:position + 5]}")
        if kind != "file":
            raise LibertyError(f"{path.name}: the file ends inside group {kind}")
        return node

    try:
        root = group("file", [])
    except (ValueError, IndexError) as error:
        if isinstance(error, LibertyError):
            raise
        raise LibertyError(f"{path.name}: the file ends inside a statement") from None
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path.name}: {len(libraries)} library groups, or the file ends early")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    return pins


# Give the least and greatest value of an arc's delay or constraint tables
def table_range(arc):
    numbers = []
    for table in arc["groups"]:
        if table["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            numbers += [float(number) for value in table["attrs"].get("values", []) for number in value.split(",") if number]
    return (min(numbers), max(numbers)) if numbers else None


# Sort the arcs by pin, related pin, type and early or late
def liberty_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for arc in pin["groups"]:
            if arc["kind"] != "timing":
                continue
            key = (name, arc["attrs"].get("related_pin", ""), arc["attrs"].get("timing_type", ""),
                   "early" if "sdf_cond" in arc["attrs"] else "late")
            arcs[key] = table_range(arc)
    return arcs


def check_liberty(path, mode, top, ports, supplies, problems):
    try:
        library = parse_liberty(path)
    except ValueError as error:
        fail(problems, f"cannot read {error}")
        return None
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if [cell["args"][0] for cell in cells] != [top]:
        fail(problems, f"{path.name} holds cells {[cell['args'][0] for cell in cells]}, not {top} alone")
        return None
    pins = liberty_pins(cells[0])
    # Allow the supplies as plain pins without arcs
    plain_supplies = sorted(name for name in set(pins) & supplies
                            if not any(node["kind"] == "timing" for node in pins[name]["groups"]))
    if plain_supplies:
        print(f"check_views: note {path.name} gives the supplies {' '.join(plain_supplies)} as plain pins")
        pins = {name: pin for name, pin in pins.items() if name not in plain_supplies}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(problems, f"{path.name} has {len(pins)} pins for {len(ports)} port bits"
             f" (missing {missing[:5]}, extra {extra[:5]})")
    wrong = [name for name in set(ports) & set(pins) if pins[name]["attrs"].get("direction") != ports[name]]
    if wrong:
        fail(problems, f"{path.name} gives {len(wrong)} pins the wrong direction, such as {sorted(wrong)[:5]}")
    clocks = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    if clocks != MODE_CLOCKS[mode]:
        fail(problems, f"{path.name} has clock pins {clocks}, not the {mode} mode's {MODE_CLOCKS[mode]}")

    # Every output leaves on a clock edge
    arcs = liberty_arcs(pins)
    outputs = [name for name in ports if ports[name] == "output"]
    clocked = {key[0] for key in arcs if key[2] in ("rising_edge", "falling_edge") and key[1] in clocks}
    unclocked = sorted(set(outputs) - clocked)
    if unclocked:
        fail(problems, f"{path.name} has {len(unclocked)} outputs without a clock arc, such as {unclocked[:5]}")
    from_clk = sorted({key[0] for key in arcs if key[1] == "clk" and key[2] == "rising_edge"})
    if not from_clk:
        fail(problems, f"{path.name} has no arc from clk to an output")
    timed = [name for name in HELD if name in pins and any(node["kind"] == "timing" for node in pins[name]["groups"])]
    if timed:
        fail(problems, f"{path.name} gives arcs to {' '.join(timed)}, which the mode holds by case analysis")
    if library["args"][:1] != [path.stem]:
        fail(problems, f"{path.name} holds library {library['args'][:1]}, not {path.stem}")
    voltage = library["attrs"].get("nom_voltage")
    print(f"check_views: {path.name} {len(pins)} pins, clocks {' '.join(clocks)}, {len(from_clk)} outputs from clk,"
          f" {len(arcs)} arcs, nom_voltage {voltage}")
    return {"arcs": arcs, "voltage": float(voltage) if voltage else None}


# The fast corner must be faster everywhere
def compare_corners(mode, slow, fast, problems):
    if slow["voltage"] is None or fast["voltage"] is None or slow["voltage"] >= fast["voltage"]:
        fail(problems, f"{mode} slow model at {slow['voltage']} V is not below the fast one at {fast['voltage']} V")
    if set(slow["arcs"]) != set(fast["arcs"]):
        only = sorted(set(slow["arcs"]) ^ set(fast["arcs"]))
        fail(problems, f"the {mode} corners' models differ in {len(only)} arcs, such as {only[:3]}")
    compared = [key for key in set(slow["arcs"]) & set(fast["arcs"])
                if key[2] in CLOCK_ARCS and slow["arcs"][key] and fast["arcs"][key]]
    if not compared:
        fail(problems, f"no {mode} clock arc to compare between the corners")
    not_faster = sorted(key for key in compared
                        if fast["arcs"][key][0] >= slow["arcs"][key][0] or fast["arcs"][key][1] >= slow["arcs"][key][1])
    for key in not_faster[:5]:
        arc = f"{key[1]} to {key[0]}" if key[1] else key[0]
        fail(problems, f"{mode} fast {key[2]} ({key[3]}) of {arc} spans {fast['arcs'][key][0]:.1f} to"
             f" {fast['arcs'][key][1]:.1f} ps, not below slow {slow['arcs'][key][0]:.1f} to {slow['arcs'][key][1]:.1f} ps")
    if len(not_faster) > 5:
        fail(problems, f"{len(not_faster) - 5} more {mode} clock arcs not faster at the fast corner")

    # Report the clock-to-output and period of each corner
    for corner, model in (("slow", slow), ("fast", fast)):
        outputs = [value for key, value in model["arcs"].items() if key[1] == "clk" and key[2] == "rising_edge" and value]
        periods = [value[1] for key, value in model["arcs"].items() if key[1] == "clk" and key[2] == "minimum_period" and value]
        if outputs and periods:
            print(f"check_views: {mode} {corner} clk to output {min(value[0] for value in outputs):.1f} to"
                  f" {max(value[1] for value in outputs):.1f} ps, minimum period {max(periods):.1f} ps")
    print(f"check_views: {mode} {len(compared) - len(not_faster)} of {len(compared)} clock arcs faster at the fast corner")


def verilog_ports(path, top):
    ports = {}
    module = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]$]+)\s*;")
    instances = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if module.match(line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                return ports, instances, True
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                for bit in expand(name, int(msb) if msb else None, int(lsb) if lsb else None):
                    ports[bit] = direction
                continue
            instance = re.match(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", line)
            if instance and instance.group(1) not in ("module", "assign", "wire"):
                instances.append(instance.group(1))
    return ports, instances, False


def check_netlist(path, lvs_path, top, ports, problems):
    written, instances, complete = verilog_ports(path, top)
    if not complete:
        fail(problems, f"{path.name} has no complete module {top}")
    if written != ports:
        missing = sorted(set(ports) - set(written))
        extra = sorted(set(written) - set(ports))
        turned = sorted(name for name in set(ports) & set(written) if ports[name] != written[name])
        fail(problems, f"{path.name} ports differ from the RTL (missing {missing[:5]}, extra {extra[:5]},"
             f" direction {turned[:5]})")
    physical = [cell for cell in instances if PHYSICAL_CELL.match(cell)]
    if physical:
        fail(problems, f"{path.name} holds {len(physical)} fill, decap or tap cells")
    print(f"check_views: {path.name} {len(written)} port bits, {len(instances)} instances")

    lvs_ports, lvs_instances, lvs_complete = verilog_ports(lvs_path, top)
    if not lvs_complete:
        fail(problems, f"{lvs_path.name} has no complete module {top}")
    supplies = sorted(set(lvs_ports) - set(ports))
    if not supplies or any(lvs_ports[name] != "inout" for name in supplies):
        fail(problems, f"{lvs_path.name} has no supply ports beside the signal ports")
    lvs_physical = sum(1 for cell in lvs_instances if PHYSICAL_CELL.match(cell))
    if not lvs_physical or len(lvs_instances) - lvs_physical != len(instances):
        fail(problems, f"{lvs_path.name} holds {len(lvs_instances)} instances, {lvs_physical} of them physical,"
             f" against {len(instances)} in {path.name}")
    print(f"check_views: {lvs_path.name} supplies {' '.join(supplies)}, {lvs_physical} physical cells more")


def check_spef(path, top, ports, problems):
    names = {}
    section = ""
    spef_ports = {}
    nets = 0
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
            elif line.startswith("*D_NET"):
                section = ""
                nets += 1
            elif section and line.startswith("*") and line[1:2].isdigit() and section == "*NAME_MAP":
                index, name = line.split()[:2]
                names[index] = name
            elif section == "*PORTS" and line.strip():
                name, direction = line.split()[:2]
                name = names.get(name, name).replace("\\", "")
                spef_ports[name] = direction
            elif section and line.startswith("*") and not line[1:2].isdigit():
                section = ""
    if design != top:
        fail(problems, f"{path.name} is for design {design}, not {top}")
    missing = sorted(set(ports) - set(spef_ports))
    if missing:
        fail(problems, f"{path.name} lacks {len(missing)} ports, such as {missing[:5]}")
    if nets == 0:
        fail(problems, f"{path.name} holds no nets")
    print(f"check_views: {path.name} {nets} nets, {len(spef_ports)} ports")


def check_constraints(views, project, top, problems):
    for mode in MODES:
        copy = views / f"{top}_{mode}.sdc"
        source = project / "constraints" / f"{top}_{mode}.sdc"
        if copy.read_bytes() != source.read_bytes():
            fail(problems, f"{copy.name} differs from the signed-off {source.name}")
        model = views / "work" / f"{top}_{mode}_model.sdc"
        lines = model.read_text().splitlines()
        if any(line.strip().startswith("set_driving_cell") for line in lines):
            fail(problems, f"{model.name} still sets a driving cell")
        kept = [line for line in source.read_text().splitlines() if not line.strip().startswith("set_driving_cell")]
        if kept != lines:
            fail(problems, f"{model.name} differs from {source.name} in more than its drivers")
    print(f"check_views: {' and '.join(f'{top}_{mode}.sdc' for mode in MODES)} as signed off, model SDC without drivers")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the routed block.")
    parser.add_argument("--design", type=Path, required=True, help="design.json of the project")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    arguments = parser.parse_args()

    top, ports = rtl_ports(arguments.design)
    views = arguments.views
    print(f"check_views: {top} has {len(ports)} port bits in its RTL")

    # Find every view
    problems = []
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_lvs.v", f"{top}.spef"]
    expected += [f"{top}_{mode}.sdc" for mode in MODES] + [f"work/{top}_{mode}_model.sdc" for mode in MODES]
    expected += [f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    for name in expected:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(problems, f"{name} is missing or empty in {views}")
    if problems:
        print(f"check_views: FAIL {len(problems)} views missing")
        return 1

    check_gds(views / f"{top}.gds", top, problems)
    supplies = check_lef(views / f"{top}.lef", views / "work" / "lef_readback.txt", top, ports, problems)
    for mode in MODES:
        models = {corner: check_liberty(views / f"{top}_{mode}_{corner}.lib", mode, top, ports, supplies, problems)
                  for corner in CORNERS}
        if all(models.values()):
            compare_corners(mode, models["slow"], models["fast"], problems)
    check_netlist(views / f"{top}.v", views / f"{top}_lvs.v", top, ports, problems)
    check_spef(views / f"{top}.spef", top, ports, problems)
    check_constraints(views, arguments.design.parent, top, problems)

    if problems:
        print(f"check_views: FAIL {len(problems)} problems")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
