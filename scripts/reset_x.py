#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, all_ports, cell_models, empty_cells, model_files

GATE_LIMIT_SECONDS = 600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--build", default="build/gate")
    parser.add_argument("--no-reset", action="store_true", help="never assert rst_n or cfg_rst_n")
    args = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()

    cells = cell_models(args.build)
    empty = empty_cells(args.netlist, all_ports(cells), args.build)
    name = os.path.splitext(os.path.basename(args.netlist))[0] + ("_no_reset" if args.no_reset else "")
    image = os.path.join(args.build, f"reset_x_{name}.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb",
                       os.path.join(ROOT, "tb/gate/reset_x_tb.v"), cells, empty, *model_files(), args.netlist]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("RESET X FAIL: the netlist does not compile")
        return 1
    compiled = time.time()

    # Four-state run: no flop or memory is initialised.
    command = ["vvp", "-n", image] + (["+no_reset"] if args.no_reset else [])
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=GATE_LIMIT_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"RESET X FAIL: the gate-level run took over {GATE_LIMIT_SECONDS} s")
        return 1
    with open(os.path.join(args.build, f"reset_x_{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + built.stderr + run.stdout + run.stderr)

    lines = [line for line in run.stdout.splitlines() if not line.startswith("VCD")]
    print(f"four-state gate-level run of {args.netlist}")
    print("\n".join(line for line in lines if "$finish" not in line))
    print(f"compile {compiled - start:.0f} s, run {time.time() - compiled:.0f} s")
    passed = run.returncode == 0 and "RESET X PASS" in lines and not any("FAIL" in line for line in lines)
    if not passed and not any(line.startswith("RESET X FAIL") for line in lines):
        print("RESET X FAIL: the run did not finish")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
