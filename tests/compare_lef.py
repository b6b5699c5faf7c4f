#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py
# Abstract of a metal-only ECO against its release's
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Statements of a pin that the chip reads as its interface
PIN_INTERFACE = ("DIRECTION", "USE")

# Geometry statements of a PORT or OBS
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA")

results = []


def item(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

def statements(path):
    """Statements of a LEF file as lists of words, with END statements
    carrying the block that they close."""
    text = re.sub(r"#.*", "", open(path).read())
    words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    blocks = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "END":
            if not blocks:
                following = words[position + 1:position + 2]
                if following != ["LIBRARY"]:
                    raise ValueError(f"{path}: END {' '.join(following)} outside any block")
                yield ["END", "LIBRARY"]
                position += 2
                continue
            kind, name = blocks.pop()
            if name is None:
                yield ["END", kind]
                position += 1
            else:
                if words[position + 1:position + 2] != [name]:
                    raise ValueError(f"{path}: {kind} {name} ends with END {words[position + 1]}")
                yield ["END", kind, name]
                position += 2
        elif word in ("PORT", "OBS"):
            blocks.append((word, None))
            yield [word]
            position += 1
        elif word in ("MACRO", "PIN"):
            blocks.append((word, words[position + 1]))
            yield [word, words[position + 1]]
            position += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            blocks.append((word, word))
            yield [word]
            position += 1
        else:
            try:
                end = words.index(";", position)
            except ValueError:
                raise ValueError(f"{path}: '{word}' is not ended with ';'") from None
            yield words[position:end]
            position = end + 1
    if blocks:
        raise ValueError(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} is not ended")


def shape(words, layer):
    """A geometry statement as (layer, kind, numbers), a rectangle's corners
    ordered, so that equal shapes compare equal however they are written."""
    kind = words[0]
    rest = words[1:]
    if rest[:1] == ["MASK"]:
        kind = f"{kind} MASK {rest[1]}"
        rest = rest[2:]
    if words[0] == "VIA":
        return (layer, kind, tuple(rest))
    numbers = tuple(round(float(word), 4) for word in rest if word not in ("(", ")", "ITERATE"))
    if words[0] == "RECT":
        if len(numbers) != 4:
            raise ValueError(f"RECT with {len(numbers)} numbers")
        x1, y1, x2, y2 = numbers
        numbers = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return (layer, kind, numbers)


def read_lef(path):
    """The header, the macro's own statements, its pins in order and its
    obstructions, from a LEF that holds exactly one macro."""
    lef = {"header": [], "macro": None, "statements": [], "pins": [], "obstructions": Counter()}
    pin = None
    section = None
    layer = None
    for words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if lef["macro"] is not None:
                raise ValueError(f"{path}: a second macro, {words[1]}")
            lef["macro"] = words[1]
            section = "macro"
        elif keyword == "PIN":
            pin = {"name": words[1], "interface": {}, "antenna": Counter(), "other": Counter(),
                   "shapes": Counter(), "ports": 0}
            lef["pins"].append(pin)
            section = "pin"
        elif keyword == "PORT":
            pin["ports"] += 1
            section = "port"
            layer = None
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "END":
            section = {"PORT": "pin", "OBS": "macro", "PIN": "macro"}.get(words[1])
        elif section is None:
            lef["header"].append(" ".join(words))
        elif section in ("port", "obs") and keyword == "LAYER":
            layer = words[1]
        elif section in ("port", "obs") and keyword in GEOMETRY:
            if layer is None and keyword != "VIA":
                raise ValueError(f"{path}: {keyword} ahead of any LAYER")
            target = pin["shapes"] if section == "port" else lef["obstructions"]
            target[shape(words, layer)] += 1
        elif section == "port" and keyword in ("WIDTH", "CLASS"):
            pin["other"][f"PORT {' '.join(words)}"] += 1
        elif section == "obs" and keyword == "WIDTH":
            lef["obstructions"][(layer, " ".join(words), ())] += 1
        elif section == "pin" and keyword in PIN_INTERFACE:
            pin["interface"][keyword] = " ".join(words[1:])
        elif section == "pin" and keyword.startswith("ANTENNA"):
            pin["antenna"][" ".join(words)] += 1
        elif section == "pin":
            pin["other"][" ".join(words)] += 1
        elif section == "macro":
            lef["statements"].append(words)
        else:
            raise ValueError(f"{path}: '{' '.join(words)}' is not read by this check")
    if lef["macro"] is None:
        raise ValueError(f"{path}: no MACRO")
    return lef


def size_of(lef):
    sizes = [words for words in lef["statements"] if words[0] == "SIZE"]
    if len(sizes) != 1 or len(sizes[0]) != 4 or sizes[0][2] != "BY":
        raise ValueError(f"macro {lef['macro']} has {len(sizes)} SIZE statements")
    return float(sizes[0][1]), float(sizes[0][3])


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def counted_change(before, after):
    """Entries of two counters found only in one of them, as (removed, added)."""
    return sum((before - after).values()), sum((after - before).values())


def first_of(counter):
    return " ".join(str(part) for part in sorted(counter)[0]) if counter else ""


def compare(release, eco):
    # Equal for the chip: size, pins, their interface, shapes and order
    item(release["macro"] == eco["macro"], "macro", f"{release['macro']} and {eco['macro']}")
    before, after = size_of(release), size_of(eco)
    item(before == after, "size", f"{before[0]} x {before[1]} um and {after[0]} x {after[1]} um")

    names_before = [pin["name"] for pin in release["pins"]]
    names_after = [pin["name"] for pin in eco["pins"]]
    missing = sorted(set(names_before) - set(names_after))
    extra = sorted(set(names_after) - set(names_before))
    item(not missing and not extra, "pin_names",
         f"{len(names_before)} and {len(names_after)} pins, {len(missing)} missing, {len(extra)} new"
         + (f", first missing {missing[0]}" if missing else "") + (f", first new {extra[0]}" if extra else ""))

    common = [name for name in names_before if name in set(names_after)]
    order_after = [name for name in names_after if name in set(names_before)]
    moved = [index for index, (one, other) in enumerate(zip(common, order_after)) if one != other]
    item(not moved, "pin_order",
         f"{len(common)} pins in the same order" if not moved else
         f"{len(moved)} places differ, first at pin {moved[0] + 1}: {common[moved[0]]} in the release, "
         f"{order_after[moved[0]]} in the ECO")

    pins_after = {pin["name"]: pin for pin in eco["pins"]}
    interface = []
    shapes = []
    shape_count = 0
    for pin in release["pins"]:
        other = pins_after.get(pin["name"])
        if other is None:
            continue
        if pin["interface"] != other["interface"]:
            interface.append(f"{pin['name']} {pin['interface']} against {other['interface']}")
        shape_count += sum(pin["shapes"].values())
        if pin["shapes"] != other["shapes"] or pin["ports"] != other["ports"]:
            removed = pin["shapes"] - other["shapes"]
            added = other["shapes"] - pin["shapes"]
            shapes.append(f"{pin['name']} ({sum(removed.values())} shapes gone"
                          + (f", first {first_of(removed)}" if removed else "")
                          + f"; {sum(added.values())} new" + (f", first {first_of(added)}" if added else "")
                          + f"; {pin['ports']} and {other['ports']} ports)")
    item(not interface, "pin_interface",
         f"direction and use equal on {len(common)} pins" if not interface else
         f"{len(interface)} pins differ, first {interface[0]}")
    item(not shapes, "pin_shapes",
         f"{shape_count} shapes on {len(common)} pins equal" if not shapes else
         f"{len(shapes)} pins differ, first {shapes[0]}")

    # Sections that may differ, each with what changed
    sections = []

    header_removed, header_added = counted_change(Counter(release["header"]), Counter(eco["header"]))
    sections.append(("header", len(release["header"]), header_removed, header_added, "statements"))

    own_before = Counter(" ".join(words) for words in release["statements"] if words[0] != "SIZE")
    own_after = Counter(" ".join(words) for words in eco["statements"] if words[0] != "SIZE")
    removed, added = counted_change(own_before, own_after)
    sections.append(("macro statements", sum(own_before.values()), removed, added, "statements"))

    for key, unit in (("antenna", "antenna figures"), ("other", "pin statements")):
        changed_pins = 0
        removed = added = total = 0
        for pin in release["pins"]:
            other = pins_after.get(pin["name"])
            if other is None:
                continue
            total += sum(pin[key].values())
            pin_removed, pin_added = counted_change(pin[key], other[key])
            if pin_removed or pin_added:
                changed_pins += 1
            removed += pin_removed
            added += pin_added
        label = "pin antenna" if key == "antenna" else "pin other"
        sections.append((label, total, removed, added, f"{unit} on {changed_pins} pins"))

    def obstructions_on(lef, layer):
        return Counter({entry: count for entry, count in lef["obstructions"].items() if (entry[0] or "") == layer})

    layers = sorted({entry[0] or "" for entry in release["obstructions"]}
                    | {entry[0] or "" for entry in eco["obstructions"]})
    for layer in layers:
        before, after = obstructions_on(release, layer), obstructions_on(eco, layer)
        removed, added = counted_change(before, after)
        sections.append((f"OBS {layer}", sum(before.values()), removed, added, "shapes"))

    differing = 0
    for name, total, removed, added, unit in sections:
        if removed or added:
            differing += 1
            print(f"DIFFERS {name}: {removed} of {total} {unit} gone, {added} new")
        else:
            print(f"EQUAL {name}: {total} {unit.split(' on ')[0]}")
    return differing


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's abstract")
    parser.add_argument("--eco", required=True, help="the ECO's abstract")
    arguments = parser.parse_args()

    try:
        release = read_lef(arguments.release)
        eco = read_lef(arguments.eco)
        differing = compare(release, eco)
    except (ValueError, OSError) as error:
        item(False, "lef_read", str(error))
        differing = 0

    passed = sum(results)
    print(f"lef: {passed} passed, {len(results) - passed} failed, {differing} sections differ")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
