#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

VIEWS = ["rtu.gds", "rtu.lef", "rtu_ss.lib", "rtu_ff.lib", "rtu.v", "rtu.spef",
         "rtu_func.sdc", "rtu_shift.sdc", "stage_table.txt", "clones.txt"]


class ViewError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# LEF
# The macro's size, class and every PIN block, whitespace normalized. OBS is
# left out, since it follows the routing.
def lef_pins(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO block")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    macro_class = re.search(r"^\s*CLASS\s+(.*?)\s*;", body, re.M)
    if not size or not macro_class:
        raise ViewError(f"{path}: no SIZE or CLASS in the macro")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        raise ViewError(f"{path}: no PIN block")
    return {"size": size.group(1), "class": macro_class.group(1)}, pins


# LIBERTY
# Each pin's direction and the set of its timing arcs (related pin, type and
# sense). Values are left out, since they follow the parasitics.
def liberty_arcs(path):
    text = Path(path).read_text()
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    pins = {}
    arc = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2)
            stack.append((kind, name))
            if kind == "timing":
                arc = {}
            elif kind in ("pin", "bus"):
                pins.setdefault(name, {"direction": None, "arcs": set()})
        elif match.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing":
                owner = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
                if owner is None:
                    raise ViewError(f"{path}: a timing group outside any pin")
                pins[owner]["arcs"].add((arc.get("related_pin", ""), arc.get("timing_type", ""),
                                         arc.get("timing_sense", "")))
                arc = None
        else:
            key, value = match.group(3), match.group(4).strip()
            if arc is not None and stack and stack[-1][0] == "timing":
                arc[key] = value
            elif key == "direction" and stack and stack[-1][0] in ("pin", "bus"):
                pins[stack[-1][1]]["direction"] = value
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if not pins or not any(pin["arcs"] for pin in pins.values()):
        raise ViewError(f"{path}: no pin with a timing arc")
    return pins


def compare(name, base, other):
    lines = []
    for key in sorted(set(base) | set(other)):
        if key not in other:
            lines.append(f"  {name}: {key} only in the base views")
        elif key not in base:
            lines.append(f"  {name}: {key} only in the new views")
        elif base[key] != other[key]:
            lines.append(f"  {name}: {key} differs")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="folder of the views to compare against")
    parser.add_argument("new", help="folder of the new views")
    args = parser.parse_args()

    failures = []
    try:
        # FILES
        for view in VIEWS:
            base, new = Path(args.base) / view, Path(args.new) / view
            for path in (base, new):
                if not path.is_file() or path.stat().st_size == 0:
                    raise ViewError(f"missing or empty {path}")
            state = "same" if digest(base) == digest(new) else "differs"
            print(f"view {view}: {state}")

        # PINS AND ARCS
        base_macro, base_pins = lef_pins(Path(args.base) / "rtu.lef")
        new_macro, new_pins = lef_pins(Path(args.new) / "rtu.lef")
        lef_lines = compare("LEF", base_macro, new_macro) + compare("LEF pin", base_pins, new_pins)
        print(f"LEF pins: {'same' if not lef_lines else 'DIFFER'} ({len(base_pins)} pins, size {base_macro['size']})")
        failures += lef_lines
        for corner in ("ss", "ff"):
            base_arcs = liberty_arcs(Path(args.base) / f"rtu_{corner}.lib")
            new_arcs = liberty_arcs(Path(args.new) / f"rtu_{corner}.lib")
            arc_lines = compare(f"Liberty {corner}", base_arcs, new_arcs)
            count = sum(len(pin["arcs"]) for pin in base_arcs.values())
            print(f"Liberty {corner} pins and arcs: {'same' if not arc_lines else 'DIFFER'} "
                  f"({len(base_arcs)} pins and buses, {count} arcs)")
            failures += arc_lines
    except (OSError, ViewError) as error:
        print(f"compare_views: FAIL ({error})")
        return 1

    if failures:
        print("\n".join(failures[:40]))
        print(f"compare_views: FAIL ({len(failures)} pin or arc differences)")
        return 1
    print("compare_views: PASS (LEF pins and Liberty arcs unchanged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
