#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def say(text):
    print(f"flat_timing: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tcc_top")
    parser.add_argument("--levels", nargs="+", required=True,
                        help="LEVEL=NETLIST,SPEF for every level, the top first; {corner} in SPEF names the corner")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=SDC of the top")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-corner", default="SS")
    parser.add_argument("--fast-corner", default="FF")
    parser.add_argument("--partition-sdcs", nargs="*", default=[])
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD script, with {script}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    levels = dict(item.split("=", 1) for item in args.levels)
    modes = dict(item.split("=", 1) for item in args.mode)
    corners = {args.slow_corner: args.slow_libs, args.fast_corner: args.fast_libs}
    netlists = [value.split(",")[0] for value in levels.values()]
    rows = []
    failures = []

    # time each mode at each corner in a session of its own
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            spefs = []
            for level, value in levels.items():
                spefs += [level, value.split(",")[1].format(corner=corner)]
            environment = dict(os.environ, CHECK_TOP=args.top, CHECK_MODE=mode, CHECK_CORNER=corner,
                               CHECK_SDC=sdc, CHECK_LIBS=" ".join(libs), CHECK_NETLISTS=" ".join(netlists),
                               CHECK_SPEFS=" ".join(spefs), CHECK_PARTITION_SDCS=" ".join(args.partition_sdcs),
                               CHECK_REPORT=str(out / f"{mode}_{corner}.rpt"))
            command = args.router.format(script=str(SCRIPT))
            log_path = out / f"{mode}_{corner}.log"
            say(f"timing mode {mode} at {corner}: {command}")
            try:
                with open(log_path, "w") as log:
                    result = subprocess.run(command, shell=True, env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=args.timeout)
                text = log_path.read_text(errors="replace")
            except subprocess.TimeoutExpired:
                result, text = None, ""
            figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
            verdict = re.search(rf"^flat_timing \S+ {mode} {corner}: (PASS|FAIL)$", text, re.M)
            for line in re.findall(r"^flat_timing: (?:FAIL|note): .*$", text, re.M):
                say(f"{mode} {corner}: {line.split(': ', 1)[1]}")
            if result is None:
                failures.append(f"{mode} {corner}: timed out after {args.timeout} s")
            elif not verdict:
                failures.append(f"{mode} {corner}: the session ended without a verdict (exit {result.returncode}), see {log_path}")
            elif verdict.group(1) == "FAIL" or result.returncode != 0:
                failures.append(f"{mode} {corner}: see {out / f'{mode}_{corner}.rpt'}")
            rows.append((mode, corner, figures, verdict.group(1) if verdict else "ERROR"))
            if figures:
                say(f"{mode} {corner}: " + ", ".join(f"{k} {v}" for k, v in figures.items()))

    # summarize
    names = sorted({name for _, _, figures, _ in rows for name in figures})
    lines = [f"Flat timing of {args.top} with its partitions", "",
             " ".join(["mode", "corner"] + names + ["verdict"])]
    for mode, corner, figures, verdict in rows:
        lines.append(" ".join([mode, corner] + [figures.get(name, "-") for name in names] + [verdict]))
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"flat_timing {args.top}: {verdict}")
    (out / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    for failure in failures:
        say(f"FAIL: {failure}")
    print(f"flat_timing {args.top}: {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"flat_timing: crashed: {error!r}", flush=True)
        print("flat_timing tcc_top: FAIL", flush=True)
        sys.exit(2)
