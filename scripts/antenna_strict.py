"""Stricter antenna reading of a GDS: the project's own check, not sign-off's.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
counts a net's diode for every metal layer as soon as the diode is on the
net at all, so it passes a gate whose diode or driver joins the net only
through a higher metal. This check builds a copy of that deck at run time,
outside the repository, in which a diode counts on a layer only where the
metal up to that layer joins it to the gate (the copy that 'signoff help
closing' gives, ihp-sg13g2 section), runs it on the GDS and reads its
report.

  python3 scripts/antenna_strict.py --gds GDS --top CELL --out DIR [--threads N]

Verdict, printed last and written to DIR/antenna.txt:
  - a gate whose cumulative metal ratio (Ant.b, limit 200 in the deck's
    rules) exceeds 220 fails; one from 200 to 220 is listed and stands, the
    allowance that 'signoff help closing' gives for this reading;
  - a gate over the via ratio (Ant.d) fails, with no allowance;
  - any item of another rule (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) fails;
  - the check fails when the deck's text has changed so that one of the
    three edits finds nothing, when KLayout fails or times out, when the
    report is missing or lacks the rule categories, and on any value that
    it cannot parse.
Each place is one gate shape in one cell, given in that cell's coordinates:
a place inside a cell that the top instantiates several times stands in
every copy.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_ALLOWANCE = 220.0
VIA_LIMIT = 20.0
# The cumulative value that each of the deck's rules compares
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)

# The three edits, each of which must change the deck.
EDITS = [
    # the diode flag is never set, so that the rules without a diode apply
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's ratio is evaluated with the diodes that its metal reaches
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # and is zero where such a diode is larger than the rule's minimum
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


def build_deck(out):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    deck_dir = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"missing deck: {source}")
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"the edit {pattern!r} matches the deck {count} times, not once")
    # The copy runs from elsewhere and must find the deck's rule values.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        raise CheckError("the deck has no script_dir line to point at the kit")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, gds, top, out, threads, timeout):
    report = os.path.join(out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={threads}"]
    with open(os.path.join(out, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"KLayout did not finish within {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"KLayout exited with {result.returncode} (see klayout.log)")
    if not os.path.isfile(report):
        raise CheckError("KLayout wrote no report")
    return report


def parse_polygon(text):
    points = []
    for pair in text.split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def read_report(report):
    root = ET.parse(report).getroot()
    categories = {c.findtext("name").strip("'") for c in root.iter("category") if c.findtext("name")}
    needed = {f"Ant.b_{name}" for name in METAL_SUMS} | {f"Ant.d_{name}" for name in VIA_SUMS}
    missing = needed - categories
    if missing:
        raise CheckError(f"report lacks rule categories: {sorted(missing)}")
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        polygon = None
        values = {}
        for value in item.find("values").iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"polygon: \((.*)\)", text)
            if match:
                polygon = parse_polygon(match.group(1))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            raise CheckError(f"unparsed value {text!r} in an item of {category}")
        if polygon is None:
            raise CheckError(f"an item of {category} has no shape")
        items.append((category, cell, polygon, values))
    return items


def judge(items):
    """Groups the items by place and returns (places, failures)."""
    places = {}
    failures = []
    for category, cell, polygon, values in items:
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        key = (cell, min(xs), min(ys), max(xs), max(ys))
        place = places.setdefault(key, {"metal": {}, "via": {}, "other": []})
        match = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
        if not match:
            place["other"].append(category)
            continue
        kind, layer = match.groups()
        table = METAL_SUMS if kind == "b" else VIA_SUMS
        if layer not in table or table[layer] not in values:
            raise CheckError(f"{category}: no value for its cumulative ratio")
        place["metal" if kind == "b" else "via"][layer] = values[table[layer]]
    lines = []
    for key in sorted(places):
        cell, x1, y1, x2, y2 = key
        place = places[key]
        where = f"cell {cell} gate ({x1:.3f},{y1:.3f})-({x2:.3f},{y2:.3f})"
        if place["metal"]:
            first = min(place["metal"], key=LAYER_ORDER.index)
            ratio = max(place["metal"].values())
            verdict = "fails" if ratio > METAL_ALLOWANCE else "stands (200 to 220)"
            lines.append(f"{where}: metal ratio {ratio:.1f} from {first} on, limit {METAL_LIMIT:.0f}: {verdict}")
            if ratio > METAL_ALLOWANCE:
                failures.append(where)
        if place["via"]:
            first = min(place["via"], key=LAYER_ORDER.index)
            ratio = max(place["via"].values())
            lines.append(f"{where}: via ratio {ratio:.2f} from {first} on, limit {VIA_LIMIT:.0f}: fails")
            failures.append(where)
        for category in place["other"]:
            lines.append(f"{where}: {category}: fails")
            failures.append(where)
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "antenna.txt")
    lines = [f"stricter antenna reading of {args.gds}, top cell {args.top}"]
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"missing GDS: {args.gds}")
        deck = build_deck(args.out)
        report = run_deck(deck, args.gds, args.top, args.out, args.threads, args.timeout)
        place_lines, failures = judge(read_report(report))
        lines += place_lines
        lines.append(f"places: {len(place_lines)}, failing: {len(set(failures))}")
        lines.append("verdict: " + ("FAIL" if failures else "PASS"))
        status = 1 if failures else 0
    except (CheckError, ET.ParseError, ValueError, OSError) as error:
        lines.append(f"error: {error}")
        lines.append("verdict: FAIL (the check could not run to the end)")
        status = 1
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
