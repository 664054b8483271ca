#!/usr/bin/env python3
"""Testbench runs at each write-back buffer depth"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "checks"))
import cells  # noqa: E402

PACKAGE = "rtl/tcc_pkg.sv"
DEPTH_LINE = re.compile(r"^(\s*localparam int WB_DEPTH = )\d+;", re.M)


def say(text):
    print(f"bench_depths: {text}", flush=True)


def plusargs(run):
    """Plusargs of a run named as test=random,seed=2."""
    return " ".join(f"+{word}" for word in run.split(","))


# A run passes on a clean exit with BENCH PASS as its last line and no
# BENCH FAIL or ERROR line anywhere.
def judge(log_path, returncode):
    text = log_path.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
    if errors:
        return f"{errors[0][:160]}"
    if returncode != 0:
        return f"simulator exit {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1][:120] if lines else "nothing"
        return f"no BENCH PASS as the last line (last line: {last})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the file lists")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM simulation models")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sim", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--depths", nargs="+", type=int, required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="runs named as test=NAME[,seed=N]")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    if PACKAGE not in design["files"]:
        say(f"FAIL: {PACKAGE} is not among the design's files")
        return 1
    package_text = (ROOT / PACKAGE).read_text()
    if len(DEPTH_LINE.findall(package_text)) != 1:
        say(f"FAIL: {PACKAGE} does not hold exactly one WB_DEPTH line")
        return 1
    models = cells.simulation_models(Path(args.cells), out / "cells")

    results = []
    for depth in args.depths:
        # package copy with this depth, then a file list that uses it
        folder = out / str(depth)
        folder.mkdir(parents=True, exist_ok=True)
        package = folder / "tcc_pkg.sv"
        package.write_text(DEPTH_LINE.sub(lambda match: f"{match.group(1)}{depth};", package_text))
        sources = models + [str(ROOT / model) for model in args.models]
        sources += [str(package) if name == PACKAGE else str(ROOT / name) for name in design["files"]]
        sources += [str(ROOT / name) for name in bench["files"]]
        missing = [path for path in sources if not Path(path).is_file()]
        if missing:
            for path in missing:
                say(f"FAIL: missing input {path}")
            return 1
        file_list = folder / "bench.f"
        file_list.write_text("\n".join(str(Path(path).resolve()) for path in sources) + "\n")

        for run in args.runs:
            command = f"{args.sim.format(top=bench['top'], files=file_list.resolve())} {plusargs(run)} +period_ns={period_ns}"
            log_path = folder / f"run.{run}.log"
            start = time.monotonic()
            # Run each in a session of its own, so a time-out ends the simulator too.
            with open(log_path, "w") as log:
                process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
                try:
                    problem = judge(log_path, process.wait(timeout=args.timeout))
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    problem = f"timed out after {args.timeout} s"
            seconds = time.monotonic() - start
            verdict = "FAIL" if problem else "PASS"
            line = f"WB_DEPTH {depth} {run}: {verdict} in {seconds:.1f} s"
            if problem:
                line += f": {problem}; see {log_path}"
            say(line)
            results.append((depth, run, verdict, seconds, problem))

    # report
    failed = [row for row in results if row[2] != "PASS"]
    lines = ["Testbench runs at each write-back buffer depth", "",
             f"{'WB_DEPTH':>8}  {'run':<22} {'result':<6} {'seconds':>8}"]
    lines += [f"{depth:>8}  {run:<22} {verdict:<6} {seconds:>8.1f}" for depth, run, verdict, seconds, _ in results]
    lines.append("")
    lines += [f"FAIL: WB_DEPTH {depth} {run}: {problem}" for depth, run, _, _, problem in failed]
    lines.append(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    (out / "bench_depths.rpt").write_text("\n".join(lines) + "\n")
    say(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    verdict = "FAIL" if failed or not results else "PASS"
    print(f"bench_depths: {verdict}", flush=True)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"bench_depths: crashed: {error!r}", flush=True)
        print("bench_depths: FAIL", flush=True)
        sys.exit(2)
