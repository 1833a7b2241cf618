import argparse
import fnmatch
import re
import sys

SIDES = [
    ("cu_*", "north"), ("cand_*", "north"),
    ("cost_*", "south"), ("apb_*", "south"), ("scan_*", "south"),
    ("core_clk", "south"), ("core_rst_n", "south"), ("apb_rst_n", "south"),
    ("pass_in_*", "west"), ("pass_out_*", "east"),
]
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"check_lef: FAIL ({message})")
    sys.exit(1)


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        fail("no MACRO section")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("no SIZE")
    pins = {}
    obstructions = {}
    section = None
    current = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword == "PIN":
                section, current = "pin", words[1]
                pins[current] = {"use": None, "shapes": []}
            elif keyword == "OBS":
                section = "obs"
            elif keyword not in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                fail(f"unparsed line in the macro: {line.strip()}")
        elif section == "pin":
            if keyword == "END" and len(words) == 2 and words[1] == current:
                section = None
            elif keyword == "USE":
                pins[current]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pins[current]["shapes"].append((layer, [float(value) for value in words[1:5]]))
            elif keyword not in ("DIRECTION", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                 "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                fail(f"unparsed line in pin {current}: {line.strip()}")
        else:
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif keyword == "RECT":
                obstructions[layer].append([float(value) for value in words[1:5]])
            else:
                fail(f"unparsed line in the obstructions: {line.strip()}")
    return name, float(size.group(1)), float(size.group(2)), pins, obstructions


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = [side for side, touches in (("south", y1 == 0), ("north", y2 == height),
                                        ("west", x1 == 0), ("east", x2 == width)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="rtu")
    arguments = parser.parse_args()

    name, width, height, pins, obstructions = parse(arguments.lef)
    failures = []
    if name != arguments.top:
        failures.append(f"macro {name}, not {arguments.top}")

    # PINS
    counts = {}
    for pin, data in sorted(pins.items()):
        if not data["shapes"]:
            failures.append(f"{pin} has no shape")
            continue
        if pin in SUPPLIES:
            if data["use"] != SUPPLIES[pin]:
                failures.append(f"{pin} has USE {data['use']}")
            layers = {layer for layer, _ in data["shapes"]}
            if layers != {"M9"}:
                failures.append(f"{pin} on {sorted(layers)}, not M9 alone")
            counts["supply"] = counts.get("supply", 0) + 1
            continue
        wanted = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(pin, pattern)), None)
        if wanted is None:
            failures.append(f"{pin} has no side")
            continue
        for layer, box in data["shapes"]:
            side = edge_of(box, width, height)
            if side != wanted:
                failures.append(f"{pin} on the {side} edge, not {wanted}")
            if layer not in EDGE_LAYERS[wanted]:
                failures.append(f"{pin} on {layer}, not {sorted(EDGE_LAYERS[wanted])}")
        counts[wanted] = counts.get(wanted, 0) + 1
    missing = [supply for supply in SUPPLIES if supply not in pins]
    if missing:
        failures.append(f"no supply pin {missing}")
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, arguments.top)
        signals = set(pins) - set(SUPPLIES)
        if ports != signals:
            failures.append(f"pins and netlist ports differ: {sorted(ports - signals)[:5]} not in the LEF, "
                            f"{sorted(signals - ports)[:5]} not in the netlist")

    # OBSTRUCTIONS
    whole = [0.0, 0.0, width, height]
    for layer in SIGNAL_LAYERS:
        if obstructions.get(layer) != [whole]:
            failures.append(f"{layer} is not blocked over the whole block")
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {"M8"})
    if others:
        failures.append(f"obstructions on {others}")
    for x1, y1, x2, y2 in obstructions.get("M8", []):
        if not (0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height) or [x1, y1, x2, y2] == whole:
            failures.append(f"M8 obstruction {x1} {y1} {x2} {y2} is not a strap inside the block")

    print(f"macro {name} {width} x {height} um, pins: "
          + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    print("obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items()))
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} problems")
    print("check_lef: PASS")


if __name__ == "__main__":
    main()
