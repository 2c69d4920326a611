#!/usr/bin/env python3
"""Layers on which the wiring of two DEFs of one block differs"""

import collections
import re
import sys

TECH_VIA = re.compile(r"^(Via\d|TopVia\d)", re.I)


def via_layers(text):
    """Cut layer of each via that the DEF defines, by its name"""
    layers = {}
    if "\nVIAS" in text:
        section = text[text.index("\nVIAS"):text.index("END VIAS")]
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            cuts = re.findall(r"\b(Via\d|TopVia\d)\b", match.group(2))
            layers[match.group(1)] = cuts[0] if cuts else "unknown"
    return layers


def shapes(path, section_name):
    """{layer: Counter of (net, shape)} of the routing in a DEF section"""
    text = open(path).read()
    defined = via_layers(text)
    start = text.index(f"\n{section_name} ")
    section = text[start:text.index(f"END {section_name}", start)]
    found = collections.defaultdict(collections.Counter)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        net, body = match.group(1), match.group(2)
        for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+", body)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    points.append(tuple(words[index + 1:end]))
                    index = end + 1
                    continue
                if word not in ("+", "SHAPE", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE",
                                "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "RECT", "MASK",
                                "VIRTUAL", "TAPER", "TAPERRULE", "STYLE") and not word.lstrip("-").isdigit() and word != "*":
                    via_layer = defined.get(word) or (TECH_VIA.match(word).group(1) if TECH_VIA.match(word) else None)
                    if via_layer is None:
                        raise SystemExit(f"mask layers: FAIL, unparsed word {word!r} in net {net} of {path}")
                    found[via_layer][(net, word, points[-1] if points else ())] += 1
                index += 1
            found[layer][(net, tuple(points))] += 1
    return found


def main():
    before, after = sys.argv[1], sys.argv[2]
    changed = {}
    for section in ("NETS", "SPECIALNETS"):
        old = shapes(before, section)
        new = shapes(after, section)
        for layer in sorted(set(old) | set(new)):
            differing = sum(((old[layer] - new[layer]) + (new[layer] - old[layer])).values())
            if differing:
                changed[(section, layer)] = differing
    for (section, layer), count in sorted(changed.items()):
        print(f"mask layers: {section:11s} {layer:10s} {count:6d} paths and vias differ")
    layers = sorted({layer for _, layer in changed})
    print(f"mask layers: wiring differs on {', '.join(layers) if layers else 'no layer'}")


if __name__ == "__main__":
    main()
