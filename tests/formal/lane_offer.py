#!/usr/bin/env python3
"""Writes the two lane copies for the lane offer proof and runs SymbiYosys on them."""
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
here = pathlib.Path(__file__).resolve().parent
out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else root / "build/formal/lane_offer")
tasks = sys.argv[2:] or ["prove", "control", "reach"]

# LANE COPIES
# The lane's own assertions need the rest of the backend, so both copies drop them. The second
# copy takes the mutant: lane 2 never offers a moved step from SETUP.
source = (root / "rtl/skr_lane.sv").read_text()
real, count = re.subn(r"\n  always_ff @\(posedge clk\)\n    if \(rst_n[^\n]*\)\n      assert \((?:[^;]|\n)*?\);\n", "\n", source)
if count != 3:
    sys.exit(f"expected 3 assertion blocks in rtl/skr_lane.sv, found {count}")
arm = "        SETUP: begin\n          offer_held  = 1'b1;\n          offer_moved = 1'b1;\n"
if real.count(arm) != 1:
    sys.exit("the SETUP arm of the offer decode was not found exactly once")
mutant = real.replace(arm, arm.replace("offer_moved = 1'b1;", "offer_moved = INDEX != 2;"))
mutant = mutant.replace("module skr_lane\n", "module skr_lane_m102\n", 1)
mutant = re.sub(r"(module skr_lane_m102\n(?:.*\n)*?)\(\n", r"\1#(\n  parameter int INDEX = 0\n) (\n", mutant, count=1)

shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
(out / "skr_lane_real.sv").write_text(real)
(out / "skr_lane_m102.sv").write_text(mutant)
for name in ["lane_offer_miter.sv", "icg_model.sv"]:
    shutil.copy(here / name, out / name)
for name in ["skr_backend_pkg.sv", "skr_clock_gate.sv"]:
    shutil.copy(root / "rtl" / name, out / name)

# PROOF SETUP
files = "skr_backend_pkg.sv skr_lane_real.sv skr_lane_m102.sv skr_clock_gate.sv icg_model.sv lane_offer_miter.sv"
(out / "lane_offer.sby").write_text(f"""[tasks]
prove
control
reach

[options]
prove: mode prove
control: mode prove
reach: mode cover
reach: depth 12
multiclock on

[engines]
prove: abc pdr
control: abc pdr
reach: smtbmc yices

[script]
prove: read_slang --top m102_miter --ignore-timing {files}
reach: read_slang --top m102_miter --ignore-timing {files}
control: read_slang --top m102_miter --ignore-timing -D UNCONSTRAINED {files}
hierarchy -top m102_miter
prep -top m102_miter
setundef -zero -init
async2sync

[files]
{chr(10).join(files.split())}
""")

# RUNS
# prove must pass, control (without remap's pick rule) must fail, and reach must show the two
# offers differ, or the proof shows nothing.
expected = {"prove": "PASS", "control": "FAIL", "reach": "PASS"}
status = 0
for task in tasks:
    result = subprocess.run(["sby", "-f", "lane_offer.sby", task], cwd=out, capture_output=True, text=True)
    (out / f"{task}.log").write_text(result.stdout + result.stderr)
    found = re.search(r"DONE \((\w+)", result.stdout)
    verdict = found.group(1) if found else "ERROR"
    ok = verdict == expected[task]
    print(f"LANE OFFER {task}: {verdict} (expected {expected[task]}) {'ok' if ok else 'MISMATCH'}")
    status |= not ok
sys.exit(status)
