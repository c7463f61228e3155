import argparse
import pathlib
import re
import sys


def instance_span(text, name):
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, flags=re.M)
    if match is None:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, span):
    match = re.compile(r"\.SCD\((.*?)\)").search(text, span[0], span[1])
    if match is None:
        sys.exit("no SCD connection in the instance")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Two flops a third and two thirds along the chain
    flops = []
    for line in pathlib.Path(arguments.record).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and int(fields[0]) == arguments.chain and fields[4].startswith("sg13g2_sdf"):
            flops.append(fields[3].replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"chain {arguments.chain} has fewer than three flops")
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]

    # Swap their scan inputs
    text = pathlib.Path(arguments.netlist).read_text()
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    early = scan_input(text, spans[0])
    late = scan_input(text, spans[1])
    text = (text[:early.start(1)] + late.group(1) + text[early.end(1):late.start(1)]
            + early.group(1) + text[late.end(1):])
    pathlib.Path(arguments.out).write_text(text)
    print(f"chain {arguments.chain}: SCD of {first} and {second} swapped")


if __name__ == "__main__":
    main()
