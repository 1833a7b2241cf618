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
# sense), and apart from them the values of each arc's tables, which follow
# the parasitics and the period.
def liberty_arcs(path):
    text = Path(path).read_text()
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;'
                       r'|(\w+)\s*\(([^;{}]*)\)\s*;')
    stack = []
    pins = {}
    values = {}
    arc = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2)
            stack.append((kind, name))
            if kind == "timing":
                arc = {"tables": {}}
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
                key = (arc.get("related_pin", ""), arc.get("timing_type", ""), arc.get("timing_sense", ""))
                pins[owner]["arcs"].add(key)
                values.setdefault((owner, *key), []).append(arc["tables"])
                arc = None
        elif match.group(5):
            if match.group(5) == "values" and arc is not None and len(stack) >= 2 and stack[-2][0] == "timing":
                try:
                    numbers = [float(number) for number in re.split(r"[\s,\"\\]+", match.group(6)) if number]
                except ValueError:
                    raise ViewError(f"{path}: values not parsed in {stack[-1][0]} of a timing group")
                arc["tables"][stack[-1][0]] = numbers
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
    unit = re.search(r'^\s*time_unit\s*:\s*"?1?([^";]*)"?\s*;', text, re.M)
    return pins, values, unit.group(1).strip() if unit else "time units"


# The arcs of both models whose table values differ, and the largest change.
def value_changes(base, new):
    changed = 0
    largest = (0.0, None)
    common = sorted(set(base) & set(new))
    for key in common:
        differs = False
        for base_tables, new_tables in zip(base[key], new[key]):
            for table in set(base_tables) | set(new_tables):
                before, after = base_tables.get(table), new_tables.get(table)
                if before is None or after is None or len(before) != len(after):
                    differs = True
                    continue
                for old, value in zip(before, after):
                    if old != value:
                        differs = True
                    if abs(value - old) > abs(largest[0]):
                        largest = (value - old, (key, table))
        differs = differs or len(base[key]) != len(new[key])
        changed += differs
    return len(common), changed, largest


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
    parser.add_argument("--liberty", choices=("same", "report"), default="same",
                        help="whether differing Liberty arcs fail, or are only reported")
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
        reported = []
        for corner in ("ss", "ff"):
            base_arcs, base_values, unit = liberty_arcs(Path(args.base) / f"rtu_{corner}.lib")
            new_arcs, new_values, _ = liberty_arcs(Path(args.new) / f"rtu_{corner}.lib")
            arc_lines = compare(f"Liberty {corner}", base_arcs, new_arcs)
            count = sum(len(pin["arcs"]) for pin in base_arcs.values())
            print(f"Liberty {corner} pins and arcs: {'same' if not arc_lines else 'DIFFER'} "
                  f"({len(base_arcs)} pins and buses, {count} arcs)")
            common, changed, (change, where) = value_changes(base_values, new_values)
            line = f"Liberty {corner} values: {changed} of {common} arcs in both models differ"
            if where:
                (pin, related, timing_type, sense), table = where
                arc = " ".join(part for part in (timing_type or "combinational", sense) if part)
                line += (f", largest change {change:+.4g} {unit} in {table} of {pin}"
                         f" ({arc}{' from ' + related if related else ''})")
            print(line)
            if args.liberty == "same":
                failures += arc_lines
            else:
                reported += arc_lines
        if reported:
            print("\n".join(reported[:40]))
            print(f"Liberty: {len(reported)} pin or arc differences, reported and not judged")
    except (OSError, ViewError) as error:
        print(f"compare_views: FAIL ({error})")
        return 1

    if failures:
        print("\n".join(failures[:40]))
        print(f"compare_views: FAIL ({len(failures)} pin or arc differences)")
        return 1
    if args.liberty == "same":
        print("compare_views: PASS (LEF pins and Liberty arcs unchanged)")
    else:
        print("compare_views: PASS (LEF pins unchanged; Liberty arcs and values reported, not judged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
