#!/usr/bin/env python3
# Run every plusargs entry of the testbench once, as the design file lists them
import argparse
import json
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--only", default="")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
period = design["clocks"][0]["period_ns"]
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

passed = 0
failed = 0
for entry in design["bench"]["plusargs"]:
    if args.only and args.only not in entry:
        continue
    name = entry.replace("+", "").replace(" ", ",")
    command = [args.bench] + entry.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    (out / f"{name}.log").write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    good = last.strip() == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text
    figures = [line for line in lines if line.startswith("FIGURE")]
    print(f"{'PASS' if good else 'FAIL'}  {entry}  {' '.join(figures)}")
    if not good:
        print("      " + "\n      ".join(lines[-5:]))
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or passed == 0 else 0)
