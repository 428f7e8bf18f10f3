#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Keep the shared module's bytecode out of the checkout
sys.dont_write_bytecode = True
from scan_cells import CLOCK_GATE_MODEL, MACRO_MODELS, ModelError, model_netlist_cells, read_cells

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = "tb/xcheck/xcheck_tb.sv"

start_time = time.monotonic()


def say(message):
    print(f"xcheck: {message}", flush=True)


def fail(reason):
    print(f"xcheck: FAIL {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of l2_slice is unknown after reset")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist; the RTL of design.json with --rtl")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--substitute", action="append", default=[],
                        help="RTL file that replaces the design file of the same name")
    parser.add_argument("--out", default="build/scan/xcheck")
    parser.add_argument("--platform", default="build/flow/platform/asap7")
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    work_dir = ROOT / arguments.out
    work_dir.mkdir(parents=True, exist_ok=True)
    for tool in ["iverilog", "vvp", "timeout"] + ([] if arguments.rtl else ["yosys"]):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    model_files = [ROOT / path for path in MACRO_MODELS + [CLOCK_GATE_MODEL]]
    for path in model_files + [ROOT / TESTBENCH]:
        if not path.is_file():
            fail(f"{path.relative_to(ROOT)} is missing")

    # Collect the RTL, with any substitutes in place
    if arguments.rtl:
        design_files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        for substitute in arguments.substitute:
            substitute = Path(substitute).absolute()
            matches = [path for path in design_files if path.name == substitute.name]
            if not substitute.is_file() or len(matches) != 1:
                fail(f"{substitute} does not replace exactly one design file")
            design_files[design_files.index(matches[0])] = substitute
            say(f"{matches[0].relative_to(ROOT)} replaced by {substitute}")
        say(f"simulating the RTL, {len(design_files)} files")

    # Or model the cells of a netlist
    else:
        if arguments.netlist is None:
            fail("no netlist given")
        netlist = Path(arguments.netlist).absolute()
        if not netlist.is_file():
            fail(f"netlist {arguments.netlist} is missing")
        say(f"simulating the netlist {netlist}")
        counts, defined = read_cells(netlist.read_text())
        if "l2_slice" not in defined:
            fail("the netlist has no module l2_slice")
        say(f"{sum(counts.values())} instances of {len(counts)} types")
        try:
            cell_models = model_netlist_cells(counts, defined, model_files, ROOT / arguments.platform / "lib" / "NLDM",
                                              work_dir, arguments.corner, say)
        except ModelError as error:
            fail(str(error))
        design_files = cell_models + [netlist]

    # Compile with Icarus
    compile_start = time.monotonic()
    program = work_dir / "xcheck.vvp"
    program.unlink(missing_ok=True)
    sources = [str(path) for path in model_files + design_files + [ROOT / TESTBENCH]]
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(program)] + sources
    with open(work_dir / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not program.is_file():
        errors = [line for line in (work_dir / "compile.log").read_text().splitlines() if "error" in line]
        for line in errors[:5]:
            say(line)
        fail(f"iverilog could not compile the sources, see {work_dir / 'compile.log'}")
    say(f"compiled in {time.monotonic() - compile_start:.0f} s")

    # Simulate and keep the testbench's verdict
    simulate_start = time.monotonic()
    verdict = None
    with subprocess.Popen(["timeout", "900", "vvp", "-n", str(program)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          cwd=work_dir) as process:
        for line in process.stdout:
            line = line.rstrip()
            if line.startswith("xcheck: PASS") or line.startswith("xcheck: FAIL"):
                verdict = line
            else:
                print(line, flush=True)
    say(f"simulated in {time.monotonic() - simulate_start:.0f} s, {time.monotonic() - start_time:.0f} s in all")
    if process.returncode == 124:
        fail("vvp ran past 900 s and was stopped")
    if process.returncode != 0:
        fail(f"vvp ended with code {process.returncode}")
    if verdict is None:
        fail("the testbench gave no verdict")
    print(verdict, flush=True)
    sys.exit(0 if verdict == "xcheck: PASS" else 1)


if __name__ == "__main__":
    main()
