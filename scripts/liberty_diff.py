#!/usr/bin/env python3
# Port timing of two Liberty views of the block, arc by arc
# Usage: liberty_diff.py OLD.lib NEW.lib [COUNT]
# Prints the arcs that differ most. It fails if an arc or a table is in one
# view only, or if a table's size differs, since the two would then not
# describe the same ports.
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def read_arcs(path):
    arcs = {}
    pin = related = kind = table = None
    values = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(%s)\s*\(" % "|".join(TABLES), text)
        if match:
            table = match.group(1)
            continue
        if table and (values is not None or text.startswith("values")):
            values = (values or "") + " " + text
            if text.endswith(";"):
                key = (pin, related, kind, table)
                if key in arcs:
                    sys.exit("%s: arc %s appears twice" % (path, " ".join(map(str, key))))
                arcs[key] = [float(x) for x in re.findall(NUMBER, values.split("values", 1)[1])]
                table = values = None
    if not arcs:
        sys.exit("%s: no timing table read" % path)
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: liberty_diff.py OLD.lib NEW.lib [COUNT]")
    old, new = read_arcs(sys.argv[1]), read_arcs(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 10
    missing = sorted(set(old) ^ set(new), key=str)
    if missing:
        for key in missing[:10]:
            print("in one view only:", " ".join(map(str, key)))
        sys.exit("%d arcs are in one view only" % len(missing))
    changes = []
    for key, values in old.items():
        if len(values) != len(new[key]):
            sys.exit("table size differs: %s" % " ".join(map(str, key)))
        changes.append(max((b - a for a, b in zip(values, new[key])), key=abs))
        changes[-1] = (changes[-1], key)
    changes.sort(key=lambda item: -abs(item[0]))
    print("%d tables compared, largest difference %+.3f (new minus old)" % (len(changes), changes[0][0]))
    earliest = min(changes, key=lambda item: item[0])
    print("largest decrease %+.3f at %s" % (earliest[0], " ".join(map(str, earliest[1]))))
    for difference, (pin, related, kind, table) in changes[:count]:
        print("%+8.3f  %s from %s, %s %s" % (difference, pin, related, kind, table))


main()
