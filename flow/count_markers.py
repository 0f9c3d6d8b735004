#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_markers.py : markers of one rule in a KLayout report
# ---------------------------------------------------------------------------
import argparse
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Fails on any marker of a rule in a KLayout report database.")
parser.add_argument("report")
parser.add_argument("--rule", required=True)
arguments = parser.parse_args()

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit("FAIL: cannot read %s: %s" % (arguments.report, error))

# The deck must have declared the rule, or it did not run it
names = [category.findtext("name") for category in root.iter("category")]
if arguments.rule not in names:
    sys.exit("FAIL: %s holds no category %s" % (arguments.report, arguments.rule))

# Each marker is an edge pair, found once from each side
places = set()
count = 0
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if category != arguments.rule:
        continue
    count += 1
    value = item.find("values/value")
    if value is None or not (value.text or "").startswith("edge-pair:"):
        sys.exit("FAIL: unreadable marker of %s in %s" % (arguments.rule, arguments.report))
    points = value.text.split(":", 1)[1].replace("(", " ").replace(")", " ").replace(";", " ")
    numbers = [float(word) for part in points.replace("/", " ").replace("|", " ").split() for word in part.split(",")]
    if len(numbers) != 8:
        sys.exit("FAIL: unreadable marker of %s: %s" % (arguments.rule, value.text))
    x = sum(numbers[0::2]) / 4
    y = sum(numbers[1::2]) / 4
    places.add((round(x, 2), round(y, 2)))

for x, y in sorted(places):
    print("%s at (%.2f, %.2f)" % (arguments.rule, x, y))
if places:
    sys.exit("FAIL: %s broken at %d place(s), %d markers" % (arguments.rule, len(places), count))
print("%s: no marker, PASS" % arguments.rule)
