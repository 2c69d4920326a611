#!/usr/bin/env python3
"""Pin comparison of two LEF abstracts"""

import argparse
import sys

PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE")


def read_pins(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    model = ""
    in_port = False
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"

            # Outline and obstructions
            if pin is None:
                if keyword == "MACRO":
                    macro["name"] = words[1]
                elif keyword == "SIZE" and macro["name"]:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "OBS":
                    in_obstruction = True
                elif keyword == "END" and in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif keyword == "PIN" and not in_obstruction:
                    pin = {"direction": "", "use": "SIGNAL", "shapes": [], "antenna": {}}
                    macro["pins"][words[1]] = pin
                    name = words[1]
                    model = ""
                continue

            # Pin body
            if keyword == "END" and len(words) > 1 and words[1] == name:
                pin = None
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and in_port:
                in_port = False
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise ValueError(f"{where}: unparsed rectangle: {line.strip()}")
                pin["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword.startswith("ANTENNA"):
                if len(words) == 4 and words[2] == "LAYER":
                    key = (model, keyword, words[3])
                elif len(words) == 2:
                    key = (model, keyword, "")
                else:
                    raise ValueError(f"{where}: unparsed antenna line: {line.strip()}")
                pin["antenna"].setdefault(key, []).append(float(words[1]))
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in PIN_KEYWORDS:
                continue
            else:
                raise ValueError(f"{where}: unparsed line in pin {name}: {line.strip()}")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no SIZE or no PIN")
    if pin is not None:
        raise ValueError(f"{path}: pin {name} has no END")
    return macro


def describe(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in box)})" for layer, box in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("checked", help="abstract of the new release")
    arguments = parser.parse_args()
    try:
        reference = read_pins(arguments.reference)
        checked = read_pins(arguments.checked)
    except (OSError, ValueError, IndexError) as error:
        print(f"compare pins: cannot read: {error}")
        print("compare pins: FAILED")
        return 1
    print(f"compare pins: {len(reference['pins'])} pins in {arguments.reference}, "
          f"{len(checked['pins'])} in {arguments.checked}")

    # Compare the outline and the pin set
    misses = []
    if reference["name"] != checked["name"]:
        misses.append(f"macro {reference['name']} became {checked['name']}")
    if reference["size"] != checked["size"]:
        misses.append(f"size {reference['size']} became {checked['size']}")
    for name in sorted(set(reference["pins"]) - set(checked["pins"])):
        misses.append(f"{name} is missing")
    for name in sorted(set(checked["pins"]) - set(reference["pins"])):
        misses.append(f"{name} is new")

    # Compare the shapes and layers of every pin, and collect the antenna changes
    changed = []
    for name in sorted(set(reference["pins"]) & set(checked["pins"])):
        old = reference["pins"][name]
        new = checked["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                misses.append(f"{name} {field} {old[field]} became {new[field]}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            misses.append(f"{name} changed from {describe(sorted(old['shapes']))} to {describe(sorted(new['shapes']))}")
        if old["antenna"] != new["antenna"]:
            changes = []
            for key in sorted(set(old["antenna"]) | set(new["antenna"])):
                before = old["antenna"].get(key)
                after = new["antenna"].get(key)
                if before != after:
                    model, keyword, layer = key
                    label = " ".join(part for part in (keyword, layer, model) if part)
                    values = [" ".join(f"{value:g}" for value in figures) if figures else "none"
                              for figures in (before, after)]
                    changes.append(f"{label} {values[0]} -> {values[1]}")
            changed.append((name, changes))

    # Report
    for miss in misses:
        print(f"compare pins: FAIL  {miss}")
    for name, changes in changed:
        for change in changes:
            print(f"compare pins: antenna  {name:16} {change}")
    print(f"compare pins: {len(changed)} pins with changed antenna figures")
    if misses:
        print(f"compare pins: FAILED, {len(misses)} differences in outline, pins, shapes or layers")
        return 1
    print(f"compare pins: PASS, outline and {len(checked['pins'])} pins with equal shapes and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
