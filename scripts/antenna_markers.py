"""Reads the markers of a klayout report database (.lyrdb) written by the
strict antenna deck (scripts/antenna_strict.sh).

Without --places it prints one line per marker, 'CATEGORY X Y' (the centre
of the marked gate in um), for scripts/antenna_where.tcl. With --places it
prints the report: markers by rule, each with the instance, pin and net that
antenna_where.tcl found at its place, and a last line ANTENNA PASS (no
marker) or ANTENNA FAIL. A value that is not a polygon, box or edge, or a
marker without a shape, stops the script with an error."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path):\s*\((.*)\)\s*$")
PROPERTY = re.compile(r"^\[#([a-z0-9_]+)\] float: (-?[0-9.eE+-]+)$")
# the deck's cumulative ratio behind each rule
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")


def markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit("antenna_markers.py: cannot read %s: %s" % (path, error))
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit("antenna_markers.py: %s is no report database with items" % path)
    found = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        points = []
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            prop = PROPERTY.match(text)
            if shape:
                points += [(float(x), float(y)) for x, y in POINT.findall(shape.group(2))]
            elif prop:
                properties[prop.group(1)] = float(prop.group(2))
            else:
                sys.exit("antenna_markers.py: unparsed value in %s: %r" % (category, text[:80]))
        if not category or not points:
            sys.exit("antenna_markers.py: a marker without rule or shape in %s" % path)
        layer = category.split("_", 1)[-1]
        if category.startswith(("Ant.b_", "Ant.d_")):
            if SUMS.get(layer) not in properties:
                sys.exit("antenna_markers.py: %s marker without its ratio %s" % (category, SUMS.get(layer)))
            ratio = properties[SUMS[layer]]
        else:
            ratio = None
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        found.append((category, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, ratio))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lyrdb")
    parser.add_argument("--places", help="antenna_where.tcl's output for the same markers")
    arguments = parser.parse_args()
    found = markers(arguments.lyrdb)
    if not arguments.places:
        for category, x, y, _ in found:
            print("%s %.3f %.3f" % (category, x, y))
        return
    with open(arguments.places) as handle:
        places = [line.rstrip("\n") for line in handle if line.strip()]
    if len(places) != len(found):
        sys.exit("antenna_markers.py: %d markers but %d places" % (len(found), len(places)))
    counts = Counter(category for category, _, _, _ in found)
    print("strict antenna deck: %d markers" % len(found))
    for category in sorted(counts):
        print("  %-16s %d" % (category, counts[category]))
    # a gate over the limit on one layer is marked again on each layer above
    # it: one line per gate, with its first rule and its highest ratio
    gates = {}
    for (category, x, y, ratio), place in zip(found, places):
        key = (round(x, 3), round(y, 3))
        if key not in gates:
            gates[key] = [category, ratio, place, 0]
        gates[key][3] += 1
        if ratio is not None and (gates[key][1] is None or ratio > gates[key][1]):
            gates[key][1] = ratio
    print("%d gates marked:" % len(gates))
    for (x, y), (category, ratio, place, marks) in sorted(gates.items(), key=lambda g: g[1][2]):
        print("  %s at (%.2f, %.2f), first %s, highest ratio %s, %d markers" % (
            place, x, y, category, "-" if ratio is None else "%.1f" % ratio, marks))
    print("ANTENNA PASS" if not found else "ANTENNA FAIL")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
