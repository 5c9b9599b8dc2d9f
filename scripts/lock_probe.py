#!/usr/bin/env python3
# Lock probe runs of the testbench

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v"]
RUNS = ["contention", "aborts", "locks", "abort_race", "late_grant"]
TOP = "xbar_lock_tb"

parser = argparse.ArgumentParser(description="Run the testbench with the lock probe and hold each run to BENCH PASS")
parser.add_argument("--verilator", action="store_true", help="build and run in Verilator instead of the simulator")
parser.add_argument("--out", required=True)
parser.add_argument("--runs", nargs="+", default=RUNS)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# List the cell models, the RTL, the bench and the probe
design = json.loads(Path("designs/xbar.json").read_text())
models = [KIT / name for name in CELL_MODELS]
sources = [Path(name) for name in design["files"] + design["bench"]["files"]] + [Path("tb/lock_probe.sv")]
for path in models + sources:
    if not path.is_file():
        sys.exit(f"lock_probe: FAIL: {path} is missing")

# Build once for Verilator, or give the simulator its file list
if args.verilator:
    print(f"lock_probe: building {TOP} in Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique", "-O1",
               "--top-module", TOP, "-o", "bench", "--Mdir", str(out / "obj")]
    command += [item for path in models for item in ("-v", str(path))] + [str(path) for path in sources]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"lock_probe: FAIL: the Verilator build failed, see {out / 'build.log'}")
else:
    template = os.environ.get("SIM_RUN")
    if not template:
        sys.exit("lock_probe: FAIL: SIM_RUN is not set")
    files = out / "files.f"
    files.write_text("".join(f"-v {path}\n" for path in models) + "".join(f"{path}\n" for path in sources))

# Run each case and take its last line
failed = 0
for run in args.runs:
    plusargs = f"+test={run} +seed={args.seed}"
    if args.verilator:
        command = f"{out / 'obj' / 'bench'} {plusargs}"
    else:
        command = template.format(files=shlex.quote(str(files)), top=TOP, args=plusargs)
    log = out / f"{run}.log"
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=900)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text, code = "", "a time-out"
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    first_fail = next((line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line or line.startswith("ERROR") or "Assertion" in line), None)
    figures = " ".join(line.split()[1] + " " + line.split()[2] for line in lines if line.startswith("FIGURE "))
    if code == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and first_fail is None:
        print(f"lock_probe: {run} passes {figures}".rstrip(), flush=True)
    else:
        failed += 1
        reason = first_fail or f"exit {code} without BENCH PASS"
        print(f"lock_probe: {run} FAIL: {reason} (see {log})", flush=True)
print(f"lock_probe: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.runs)} runs failed")
sys.exit(1 if failed else 0)
