#!/usr/bin/env python3
"""IR drop summed over the levels"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"ir_sum: FAIL: {text}")
    sys.exit(1)


# read the worst drop of each supply net from a level's sign-off report
def read_drops(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not value:
            fail(f"{path}: unreadable drop on {found.group(1)}: {item.get('text')!r}")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        fail(f"{path}: no IR figure found")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="LEVEL=REPORT of the top")
    parser.add_argument("--partitions", nargs="+", required=True, help="LEVEL=REPORT of each partition")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read every level
    top_name, top_path = args.top.split("=", 1)
    top = read_drops(Path(top_path))
    print(f"ir_sum: {top_name}: " + ", ".join(f"{net} {top.get(net, float('nan')):.3f}%" for net in args.nets))
    partitions = {}
    for item in args.partitions:
        name, path = item.split("=", 1)
        partitions[name] = read_drops(Path(path))
        print(f"ir_sum: {name}: " + ", ".join(f"{net} {partitions[name].get(net, float('nan')):.3f}%" for net in args.nets))

    # A partition's cells see the top's drop at its pins plus their own.
    lines = []
    failed = []
    for net in args.nets:
        if net not in top:
            fail(f"{top_name} reports no drop on {net}")
        for name, drops in partitions.items():
            if net not in drops:
                fail(f"{name} reports no drop on {net}")
            total = top[net] + drops[net]
            verdict = "PASS" if total <= args.limit else "FAIL"
            lines.append(f"{net} {top_name} {top[net]:.3f}% + {name} {drops[net]:.3f}% = {total:.3f}% {verdict}")
            if verdict == "FAIL":
                failed.append(f"{net} through {name} {total:.2f}% above {args.limit}%")

    # write the report
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    sources = ", ".join([top_path] + [item.split("=", 1)[1] for item in args.partitions])
    out.write_text(f"IR drop summed over the levels, from sign-off's ir check ({sources})\n\n"
                   + "\n".join(lines) + "\n")
    for line in lines:
        print(f"ir_sum: {line}")
    if failed:
        fail("; ".join(failed))
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
