#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cells  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"


def say(text):
    print(f"reset_x: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and SRAM models, package first")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sim", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--bench", default=str(BENCH))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # gather the sources
    # the RTL's wrappers instantiate kit cells of more than one threshold flavor
    try:
        models = cells.simulation_models(Path(args.cells), out / "cells")
    except ValueError as error:
        return finish(out, [str(error)], [])
    sources = models + args.rtl + [args.bench]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        return finish(out, [f"missing input {path}" for path in missing], [])
    file_list = out / "reset_x.f"
    file_list.write_text("\n".join(str(Path(p).resolve()) for p in sources) + "\n")

    # run the simulation
    command = args.sim.format(top="reset_x_tb", files=str(file_list.resolve()))
    say(f"simulating tcc_top from reset: {command}")
    log_path = out / "reset_x.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return finish(out, [f"simulation timed out after {args.timeout} s"], [])
    text = log_path.read_text(errors="replace")
    if result.returncode != 0:
        return finish(out, [f"simulator exit {result.returncode}, see {log_path}"], [])

    # read what the bench saw
    held = re.search(r"^RESET held (\S+) ns, (\d+) core and (\d+) APB edges", text, re.M)
    done = re.search(r"^RESET_X DONE (\d+) samples", text, re.M)
    if not held or not done:
        return finish(out, [f"simulation log is incomplete, see {log_path}"], [])
    say(f"resets held {held.group(1)} ns, {held.group(2)} core and {held.group(3)} APB edges")
    say(f"{done.group(1)} core cycles sampled after the release")
    final = re.search(r"^FINAL (.*)$", text, re.M)
    if final:
        say(f"at the end: {final.group(1)}")
    rows = []
    for match in re.finditer(r"^XCOUNT (\S+) (\d+) first (\S+) ns", text, re.M):
        name, count, first = match.groups()
        rows.append((name, int(count), first))
        failures.append(f"{name} is X in {count} samples, first at {first} ns")
    return finish(out, failures, rows, held.group(1), done.group(1), final.group(1) if final else "")


def finish(out, failures, rows, held="-", samples="-", final=""):
    lines = ["Four-state reset simulation of tcc_top", "",
             f"Resets held for {held} ns, then {samples} core cycles sampled with every valid low.", ""]
    if final:
        lines += [f"Outputs at the end: {final}.", ""]
    if rows:
        lines.append(f"{'output':<16} {'X samples':>9}  first X (ns)")
        lines.extend(f"{name:<16} {count:>9}  {first}" for name, count, first in rows)
        lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"reset_x tcc_top: {verdict}")
    (out / "reset_x.rpt").write_text("\n".join(lines) + "\n")
    for failure in failures:
        say(f"FAIL: {failure}")
    print(f"reset_x tcc_top: {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset_x: crashed: {error!r}", flush=True)
        print("reset_x tcc_top: FAIL", flush=True)
        sys.exit(2)
