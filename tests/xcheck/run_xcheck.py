#!/usr/bin/env python3
"""Build and run the four-state reset check of sulmona_pfc in Icarus."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"

# The clock gate comes from the kit's sequential models, whose latch
# primitive lives in the buffer file.
KIT_CLOCK_GATE = [KIT_VERILOG / "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
                  KIT_VERILOG / "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def fail(text):
    print(f"XCHECK FAIL: {text}")
    sys.exit(1)


def rtl_sources(out, patch):
    files = [ROOT / name for name in json.loads((ROOT / "designs/sulmona_pfc.json").read_text())["files"]]
    if patch is None:
        return files

    # patched copy
    copy = out / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for path in files:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch} does not apply")
    return [copy / path.relative_to(ROOT) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, nargs="*", default=[],
                        help="gate netlists of the top and the partition, in place of the RTL")
    parser.add_argument("--models", type=Path, required=True, help="folder written by tests/sim_models.py")
    parser.add_argument("--patch", type=Path, help="RTL patch, applied to a copy")
    parser.add_argument("--reset-cycles", type=int, default=9)
    parser.add_argument("--run-cycles", type=int, default=200)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    memories = [args.models / "fakeram_256x128.v", args.models / "fakeram7_256x32.v"]
    cells = args.models / "asap7_cells.v"
    for path in memories + KIT_CLOCK_GATE + args.netlist + [cells]:
        if not path.is_file():
            fail(f"{path} is missing")

    if args.netlist:
        sources = args.netlist + [cells]
    else:
        sources = rtl_sources(args.out, args.patch) + KIT_CLOCK_GATE
    sources = [Path(__file__).parent / "xcheck_tb.sv"] + sources + memories

    # compile
    image = args.out / "xcheck.vvp"
    compile_log = args.out / "compile.log"
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(image)] + [str(p) for p in sources]
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        print(compile_log.read_text()[-3000:])
        fail(f"iverilog failed, see {compile_log}")

    # run
    plusargs = [f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"]
    if args.netlist:
        plusargs.append("+netlist")
    run_log = args.out / "xcheck.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                timeout=3600)
    lines = run_log.read_text().splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)

    # The kit's SRAM models complain when an access has unknown controls.
    memory_warnings = sum(1 for line in lines if line.startswith("warning: ce_in=1"))
    if memory_warnings:
        print(f"XCHECK note: {memory_warnings} SRAM accesses with unknown address or write enable, see {run_log}")

    verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
    if result.returncode != 0 or verdicts != ["XCHECK PASS"]:
        if not verdicts:
            print(f"XCHECK FAIL: the run gave no verdict, see {run_log}")
        sys.exit(1)


main()
