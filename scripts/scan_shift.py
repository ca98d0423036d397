#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CONFIG_CHAIN = 7
PASS_CELLS = ("BUF", "HB")
INVERTING_CELLS = ("INV",)


# NETLIST
def read_ports(text):
    ports = {}
    for module, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)endmodule", text, re.S):
        pins = {}
        for direction, name in re.findall(r"\b(input|output|inout)\b[^;,)]*?(\w+)\s*(?=[;,)\[]|$)", body, re.M):
            pins.setdefault(name, direction)
        ports[module] = pins
    return ports


TOKEN = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


class Netlist:
    def __init__(self, path, ports):
        text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.assigns = []
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.top = module.group(1)
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
        self.outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;", text, re.M):
            self.masters[name] = master
            self.pins[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        for left, right in re.findall(r"^\s*assign\s+" + TOKEN + r"\s*=\s*" + TOKEN + r"\s*;", text, re.M):
            self.assigns.append((left, right))
        self.loads = {}
        self.drivers = {}
        for name, pins in self.pins.items():
            directions = ports.get(self.masters[name], {})
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def kind(self, name):
        master = self.masters.get(name, "")
        if master.startswith(PASS_CELLS):
            return "pass"
        if master.startswith(INVERTING_CELLS):
            return "invert"
        if master.startswith("SDF"):
            return "scan"
        return "other"

    def next_stages(self, net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, inversions))
            for inst, pin in self.loads.get(net, []):
                if inst == "assign":
                    stack.append((pin, inversions, depth + 1))
                    continue
                kind = self.kind(inst)
                if kind == "scan" and pin == "SI":
                    found.append((inst, inversions))
                elif kind in ("pass", "invert") and pin == "A":
                    output = self.pins[inst].get("Y")
                    if output:
                        stack.append((output, inversions + (kind == "invert"), depth + 1))
        return found

    def clock_root(self, net):
        for depth in range(64):
            if net in self.inputs:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "assign":
                net = pin
                continue
            master = self.masters[inst]
            if master.startswith("ICG"):
                net = self.pins[inst].get("CLK")
            elif self.kind(inst) in ("pass", "invert"):
                net = self.pins[inst].get("A")
            else:
                return None
        return None


def trace_chain(netlist, index):
    flops = []
    faults = []
    inversions = 0
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    while True:
        stages = netlist.next_stages(net)
        if len(stages) != 1:
            names = ", ".join(stage for stage, _ in stages[:4]) or "nothing"
            faults.append(f"net {net} after {len(flops)} flops reaches {len(stages)} scan stages ({names})")
            break
        stage, inverted = stages[0]
        inversions += inverted
        if stage == end:
            break
        if stage.startswith("scan_out["):
            faults.append(f"ends on {stage}")
            break
        if stage in flops:
            faults.append(f"loops back to {stage}")
            break
        flops.append(stage)
        inversions += 1
        net = netlist.pins[stage].get("QN")
        if not net:
            faults.append(f"{stage} has no QN net")
            break

    drivers = netlist.drivers.get(end, [])
    if len(drivers) > 1:
        listed = ", ".join(f"{inst}.{pin}" if inst != "assign" else f"assign from {pin}" for inst, pin in drivers)
        faults.append(f"{end} has {len(drivers)} drivers ({listed})")

    clock = "cfg_clk" if index == CONFIG_CHAIN else "clk"
    stray = [flop for flop in flops if netlist.clock_root(netlist.pins[flop].get("CLK")) != clock]
    if stray:
        faults.append(f"{len(stray)} flops not clocked by {clock}, first {stray[0]}")
    return flops, inversions, faults


# CELL MODELS
def cell_models(build):
    path = os.path.join(build, "cells.v")
    if os.path.exists(path):
        return path
    os.makedirs(build, exist_ok=True)
    libs = subprocess.run(["tclsh"], input=f"source {ROOT}/flow/settings.tcl\nputs [join [cell_libs SS] \\n]\n",
                          capture_output=True, text=True, check=True).stdout.split()
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {path}.new"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    os.rename(path + ".new", path)
    return path


def empty_cells(netlist_path, ports, build):
    # Taps and fillers have no pins and no function in Liberty, so they get empty modules.
    text = open(netlist_path).read()
    missing = set()
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(([^;]*)\)\s*;", text, re.M):
        if master not in ports and master != "module":
            if body.strip():
                sys.exit(f"no model for cell {master}")
            missing.add(master)
    path = os.path.join(build, "empty_cells.v")
    with open(path, "w") as out:
        for master in sorted(missing):
            out.write(f"module {master};\nendmodule\n")
    return path


def model_files():
    return sorted(glob.glob(os.path.join(ROOT, "tb/gate/ICG*.v"))) + sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))


def all_ports(cells):
    ports = {}
    for path in [cells] + model_files():
        ports.update(read_ports(open(path).read()))
    return ports


# SIMULATION
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--build", default="build/gate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", type=int, metavar="CHAIN", help="print the flops of one chain in shift order and stop")
    args = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()

    cells = cell_models(args.build)
    ports = all_ports(cells)
    netlist = Netlist(args.netlist, ports)
    empty = empty_cells(args.netlist, ports, args.build)

    chains = [trace_chain(netlist, index) for index in range(CHAINS)]
    if args.list is not None:
        print("\n".join(chains[args.list][0]))
        return 0
    lengths = [len(flops) for flops, _, _ in chains]
    plusargs = [f"+seed={args.seed}"]
    for index, (flops, inversions, _) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inversions % 2}"]
    print(f"traced {sum(lengths)} scan flops in {CHAINS} chains of {args.netlist}")

    name = os.path.splitext(os.path.basename(args.netlist))[0]
    image = os.path.join(args.build, f"scan_shift_{name}.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       os.path.join(ROOT, "tb/gate/scan_shift_tb.v"), cells, empty, *model_files(), args.netlist]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("SCAN FAIL: the netlist does not compile")
        return 1
    compiled = time.time()
    run = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True)
    with open(os.path.join(args.build, f"scan_shift_{name}.log"), "w") as log:
        log.write(" ".join(compile_command) + "\n" + built.stderr + run.stdout + run.stderr)

    # RESULTS
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) compared (\d+) mismatched (\d+)(?: first (\d+))?", line)
        if match:
            results[int(match.group(1))] = [int(value) if value else None for value in match.groups()[1:]]
    failed = 0
    for index, (flops, inversions, faults) in enumerate(chains):
        compared, mismatched, first = results.get(index, (0, None, None))
        problems = list(faults)
        if mismatched is None:
            problems.append("no result from the simulation")
        elif mismatched:
            problems.append(f"{mismatched} of {compared} output bits wrong, first at clock {first}")
        elif compared == 0:
            problems.append("nothing compared")
        state = "fail" if problems else "pass"
        failed += bool(problems)
        clock = "cfg_clk" if index == CONFIG_CHAIN else "clk"
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions, {clock}, {compared} bits compared, {state}"
              + "".join(f"\n  {problem}" for problem in problems))
    print(f"compile {compiled - start:.0f} s, shift {time.time() - compiled:.0f} s")
    if failed or run.returncode != 0:
        print(f"SCAN FAIL: {failed} of {CHAINS} chains")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
