"""Combined static IR drop per rail over both levels.

The specification allows 2.5% of the supply on each rail, shared as 1.0%
inside a partition and 1.5% at the top (implementation plan, Power). The
sign-off judges each level's drop against its own share; this report reads
both levels' sign-off reports (report.json, check 'ir', items 'drop/VDD' and
'drop/VSS'), judges each share again and the sum per rail against 2.5%, and
fails on a missing report, check, item or an unparsed figure.

Usage: python3 scripts/ir_sum.py PARTITION_REPORT TOP_REPORT OUT
"""
import json
import re
import sys

LIMITS = {"partition": 1.0, "top": 1.5, "sum": 2.5}
RAILS = ("VDD", "VSS")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"]["ir"]
    if not isinstance(check, dict) or "items" not in check:
        raise ValueError(f"{path}: the ir check did not run")
    found = {}
    for item in check["items"]:
        for rail in RAILS:
            if item["name"] == f"drop/{rail}":
                match = re.match(r"\s*([0-9.eE+-]+) %", item["text"])
                if not match:
                    raise ValueError(f"{path}: unparsed drop/{rail}: {item['text']}")
                found[rail] = float(match.group(1))
    for rail in RAILS:
        if rail not in found:
            raise ValueError(f"{path}: no drop/{rail} item")
    return report.get("name", path), found


def main(partition_path, top_path, out_path):
    lines = []
    failures = 0

    def judge(name, value, limit):
        nonlocal failures
        status = "PASS" if value <= limit else "FAIL"
        failures += status == "FAIL"
        lines.append(f"{name:<40} {value:8.3f} %  at most {limit} %  {status}")

    try:
        partition_name, partition = drops(partition_path)
        top_name, top = drops(top_path)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        lines.append(f"report ran: {error}  FAIL")
        failures += 1
    else:
        lines.append(f"read {partition_path} ({partition_name}) and {top_path} ({top_name})")
        for rail in RAILS:
            judge(f"{rail} drop inside the partition", partition[rail], LIMITS["partition"])
            judge(f"{rail} drop at the top", top[rail], LIMITS["top"])
            judge(f"{rail} drop, partition and top together", partition[rail] + top[rail], LIMITS["sum"])
    lines.append(f"{failures} failed")
    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
