#!/usr/bin/env python3
"""Static IR reports of the hand-off, one a rail, from a sign-off run's folder.

Usage:
  handoff_ir.py check SIGNOFF_OUT DEF     fails unless the run measured every rail of this DEF
  handoff_ir.py report SIGNOFF_OUT DIR DEF    writes DIR/ir_NET.rpt for each rail of this DEF
"""
import csv
import hashlib
import json
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
WORST_SHOWN = 10


def load(out):
    """The run's IR check and, for each rail, its sign-off item and voltage file."""
    report = Path(out) / "report.json"
    if not report.is_file():
        sys.exit(f"FAIL: {report} is missing: run make signoff, or give HANDOFF_SIGNOFF a folder of sign-off's power and ir")
    run = json.loads(report.read_text())
    ir = run.get("checks", {}).get("ir")
    if not ir:
        sys.exit(f"FAIL: {report} has no ir check")
    rails = {}
    for net in RAILS:
        item = next((item for item in ir.get("items", []) if item.get("name") == f"drop/{net}"), None)
        voltages = Path(out) / "ir" / f"{net}.voltage.csv"
        if item is None:
            sys.exit(f"FAIL: {report} has no item drop/{net}")
        if not voltages.is_file():
            sys.exit(f"FAIL: {voltages} is missing")
        rails[net] = (item, voltages)
    return run, ir, rails


def check(out, layout):
    run, ir, rails = load(out)
    # A run may read a second DEF, the start of an ECO's frozen items, so the
    # layout is looked up by its own path.
    measured = run.get("inputs", {}).get(layout)
    own = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if measured != own:
        sys.exit(f"FAIL: sign-off in {out} measured another layout than {layout} "
                 f"(sha256 {(measured or 'none')[:12]} against {own[:12]})")
    for net, (item, voltages) in rails.items():
        print(f"sign-off ir {item.get('status')}: drop/{net}: {item.get('text', '')} ({voltages})")
    if ir.get("status") != "pass":
        sys.exit(f"FAIL: sign-off's ir check in {out} is {ir.get('status')}")
    return 0


def solver_summary(log):
    """The IR solver's own summary lines, by name."""
    summary = {}
    for line in open(log):
        if ":" in line and not line.startswith("["):
            name, _, value = line.partition(":")
            summary[name.strip()] = value.strip()
    return summary


def report(out, folder, layout):
    run, ir, rails = load(out)
    Path(folder).mkdir(parents=True, exist_ok=True)
    supply = float(solver_summary(rails["VDD"][1].with_name("VDD.log"))["Supply voltage"].split()[0])
    for net, (item, voltages) in rails.items():
        summary = solver_summary(voltages.with_name(f"{net}.log"))
        level = supply if net == "VDD" else 0.0
        rows = list(csv.DictReader(open(voltages)))
        drops = sorted(((abs(float(row["Voltage"]) - level), row) for row in rows), key=lambda entry: -entry[0])
        if not drops:
            sys.exit(f"FAIL: {voltages} holds no voltage")
        worst, place = drops[0]
        lines = [
            f"banting_disp static IR drop on {net}, from sign-off's ir check in {out}",
            f"Sign-off {run.get('version', '')}, layout DEF sha256 {run.get('inputs', {}).get(layout, 'unknown')[:12]}, "
            f"power {run.get('figures', {}).get('power_mw', float('nan')):.2f} mW on its workload",
            f"The rail is fed at the block's M7 pins, supply {supply:.3f} V at the typical corner",
            "",
            f"Sign-off item drop/{net}: {item.get('status')}, {item.get('text', '')}",
            f"Worst drop {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply:.2f} V) "
            f"at {place['Instance']} ({float(place['X location']):g}, {float(place['Y location']):g}) um on {place['Layer']}",
            f"Solver: total power {summary.get('Total power')}, average drop {summary.get('Average IR drop')}, "
            f"worst drop {summary.get('Worstcase IR drop')}",
            "",
            f"{'drop_mV':>8} {'x_um':>9} {'y_um':>9}  instance",
        ]
        for value, row in drops[:WORST_SHOWN]:
            lines.append(f"{1e3 * value:8.2f} {float(row['X location']):9.3f} {float(row['Y location']):9.3f}  {row['Instance']}")
        path = Path(folder) / f"ir_{net}.rpt"
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {lines[5]}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    if len(sys.argv) == 5 and sys.argv[1] == "report":
        sys.exit(report(sys.argv[2], sys.argv[3], sys.argv[4]))
    sys.exit(__doc__)
