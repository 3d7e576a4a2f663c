#!/usr/bin/env python3
# ===========================================================================
# ir_levels.py  Static IR drop added across branch and top
# ===========================================================================
"""Usage: scripts/ir_levels.py [--build-root DIR] [--signoff-root DIR] [--signoff-dir LEVEL=DIR]
                             [--database LEVEL=ODB] [--out DIR] [--trial]"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

SUPPLY_V = 1.2
TOTAL_PCT = 2.5
SHARE_PCT = {"acq_branch": 1.5, "stilt_acq": 1.0}
LEVELS = ["acq_branch", "stilt_acq"]
RAILS = ["VDD", "VSS"]

# Stated currents of the own analysis, in mA at 1.2 V
CURRENT_MA = {
    "acq_branch": float(os.environ.get("IR_BRANCH_MA", "121")),
    "stilt_acq": float(os.environ.get("IR_TOP_MA", "70")),
}

TIMEOUT_S = 1800


class Missing(Exception):
    pass


# ---------------------------------------------------------------------------
# Voltage files
# ---------------------------------------------------------------------------

def drops_from_csv(path, rail):
    """{instance: drop in volts} from an analyze_power_grid voltage file."""
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or "Voltage" not in reader.fieldnames or "Instance" not in reader.fieldnames:
            raise Missing(f"{path} has no Instance and Voltage columns")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Missing(f"{path} line {number}: unparsed voltage {row.get('Voltage')!r}")
            name = (row["Instance"] or "").replace("\\", "")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        raise Missing(f"{path} holds no voltage")
    return drops


# ---------------------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------------------

def signoff_drops(folder):
    """{rail: (mV, where)} from a whole sign-off run, or the reason that there is none."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return None, f"no {report_path}"
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{report_path} unreadable: {error}")
    if report.get("early"):
        return None, f"{report_path} is an early run"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{report_path} did not run ir"
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        return None, f"{report_path}: ir is {check.get('status')} ({texts or 'no item'})"
    drops = {}
    for rail in RAILS:
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            raise Missing(f"{report_path}: no item drop/{rail} in ir")
        match = re.match(r"\s*([-+0-9.eE]+) % \(at most [0-9.eE+-]+\), ([-+0-9.eE]+) mV at (\S+)", item.get("text", ""))
        if not match:
            raise Missing(f"{report_path}: unparsed drop/{rail} text {item.get('text')!r}")
        share, millivolts, where = float(match.group(1)), float(match.group(2)), match.group(3)

        # The voltage file must give the named instance the same drop
        csv_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        found = drops_from_csv(csv_path, rail)
        name = where.replace("\\", "")
        if name not in found:
            raise Missing(f"{csv_path}: no row of {where}, the report's worst instance")
        if abs(found[name] * 1e3 - millivolts) > max(0.05, 0.01 * millivolts):
            raise Missing(f"{csv_path}: {where} drops {found[name] * 1e3:.3f} mV, the report says {millivolts} mV")
        # The share carries five digits, the millivolts three
        drops[rail] = (share / 100 * SUPPLY_V * 1e3, f"sign-off {report_path}, {csv_path}, at {where}")
    return drops, ""


# ---------------------------------------------------------------------------
# Own analysis
# ---------------------------------------------------------------------------

def own_drops(level, database, out_root, branch_ma):
    """{rail: (mV, where)} from analyze_power_grid at the stated current."""
    if not os.path.isfile(database):
        raise Missing(f"{level}: no sign-off figure and no database {database}")
    out_dir = os.path.join(out_root, level)
    os.makedirs(out_dir, exist_ok=True)
    log_path = os.path.join(out_dir, "ir_level.log")
    env = dict(os.environ, IR_LEVEL=level, IR_DATABASE=database, IR_CURRENT_MA=str(CURRENT_MA[level]),
               IR_BRANCH_MA=str(branch_ma), IR_OUT=out_dir)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/ir_level.tcl"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Missing(f"{level}: analyze_power_grid ran past {TIMEOUT_S} s, see {log_path}")
    with open(log_path) as stream:
        text = stream.read()
    for line in re.findall(r"^IR-ERROR: .*$", text, re.M):
        print(line)
    if result.returncode != 0 or f"IR-DONE {level}" not in text:
        raise Missing(f"{level}: analyze_power_grid failed (exit {result.returncode}), see {log_path}")
    # Fill and macros without a current of their own are left out. The
    # solver hangs a branch's whole current on one node of its pin straps,
    # so the drop there is no figure of the top's grid and is only shown.
    loads = {"cell": set(), "branch": set()}
    with open(os.path.join(out_dir, "loads.txt")) as stream:
        for line in stream:
            kind, _, name = line.strip().partition(" ")
            if kind not in loads or not name:
                raise Missing(f"{out_dir}/loads.txt: unparsed line {line.strip()!r}")
            loads[kind].add(name.replace("\\", ""))
    drops = {}
    for rail in RAILS:
        csv_path = os.path.join(out_dir, f"{rail}.voltage.csv")
        all_drops = drops_from_csv(csv_path, rail)
        found = {name: drop for name, drop in all_drops.items() if name in loads["cell"]}
        if not found:
            raise Missing(f"{csv_path} holds no instance that draws current")
        for name in sorted(loads["branch"]):
            if name not in all_drops:
                raise Missing(f"{csv_path}: no row of {name}")
            print(f"{level}: {rail} at the one node of {name}: {all_drops[name] * 1e3:.2f} mV, not counted")
        instance = max(found, key=found.get)
        volts = found[instance]
        stated = f"{CURRENT_MA[level]:g} mA" + (f", {branch_ma:.1f} mA per branch" if level == "stilt_acq" else "")
        drops[rail] = (volts * 1e3, f"own analyze_power_grid on {database}, stated {stated}, at {instance}")
    return drops


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop added across branch and top")
    parser.add_argument("--build-root", default="build", help="the outline's build folder")
    parser.add_argument("--signoff-root", default="build/signoff", help="sign-off runs in SIGNOFF_ROOT/LEVEL")
    parser.add_argument("--signoff-dir", action="append", default=[], metavar="LEVEL=DIR",
                        help="one level's sign-off run in place of SIGNOFF_ROOT/LEVEL")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--out", help="own analysis folder (default BUILD_ROOT/postroute/ir_levels)")
    parser.add_argument("--trial", action="store_true", help="accept databases other than final.odb")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out_root = args.out or os.path.join(args.build_root, "postroute", "ir_levels")

    signoff_dirs = {level: os.path.join(args.signoff_root, level) for level in LEVELS}
    databases = {level: os.path.join(args.build_root, level, "final.odb") for level in LEVELS}
    for option, table, entries in (("--signoff-dir", signoff_dirs, args.signoff_dir),
                                   ("--database", databases, args.database)):
        for entry in entries:
            level, _, path = entry.partition("=")
            if level not in LEVELS or not path:
                print(f"FAIL ir levels: {option} {entry!r}: LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
                return 1
            table[level] = path

    # A branch at the top draws its own run's power where one exists
    branch_ma, branch_basis = CURRENT_MA["acq_branch"], "stated"
    branch_report = os.path.join(signoff_dirs["acq_branch"], "report.json")
    if os.path.isfile(branch_report):
        try:
            with open(branch_report) as stream:
                power = json.load(stream).get("figures", {}).get("power_mw")
            if isinstance(power, dict):
                power = power.get("value")
            if isinstance(power, (int, float)) and power > 0:
                branch_ma, branch_basis = power / SUPPLY_V, f"power_mw of {branch_report}"
        except (OSError, ValueError, AttributeError):
            pass

    problems = []
    drops = {}
    for level in LEVELS:
        try:
            found, reason = signoff_drops(signoff_dirs[level])
            if found is None:
                print(f"{level}: {reason}, so own analysis")
                if level == "stilt_acq":
                    print(f"{level}: each branch draws {branch_ma:.1f} mA ({branch_basis})")
                if not databases[level].endswith("/final.odb") and not args.trial:
                    raise Missing(f"{level}: {databases[level]} is not a final database (--trial accepts it)")
                found = own_drops(level, databases[level], out_root, branch_ma)
            drops[level] = found
        except Missing as error:
            problems.append(str(error))
            print(f"IR-ERROR: {error}")

    print()
    print(f"{'level':<12} {'rail':<5} {'drop mV':>9} {'% of 1.2V':>10} {'bound %':>8}  source")
    for level in LEVELS:
        for rail in RAILS:
            if level not in drops:
                print(f"{level:<12} {rail:<5} {'missing':>9}")
                continue
            millivolts, source = drops[level][rail]
            pct = millivolts / (SUPPLY_V * 1e3) * 100
            verdict = "" if pct <= SHARE_PCT[level] else "  OVER"
            print(f"{level:<12} {rail:<5} {millivolts:9.2f} {pct:10.3f} {SHARE_PCT[level]:8.2f}  {source}{verdict}")
            if pct > SHARE_PCT[level]:
                problems.append(f"{level} {rail}: {pct:.3f}% over its share of {SHARE_PCT[level]}%")
    for rail in RAILS:
        if len(drops) < len(LEVELS):
            print(f"{'sum':<12} {rail:<5} {'missing':>9}")
            continue
        millivolts = sum(drops[level][rail][0] for level in LEVELS)
        pct = millivolts / (SUPPLY_V * 1e3) * 100
        verdict = "" if pct <= TOTAL_PCT else "  OVER"
        print(f"{'sum':<12} {rail:<5} {millivolts:9.2f} {pct:10.3f} {TOTAL_PCT:8.2f}  branch worst plus top worst{verdict}")
        if pct > TOTAL_PCT:
            problems.append(f"sum {rail}: {pct:.3f}% over {TOTAL_PCT}%")

    if args.trial:
        print("NOTE: trial on the databases named, so these figures are no sign-off result")
    if any("own analyze_power_grid" in source for level in drops for _, source in drops[level].values()):
        print("NOTE: own figures rest on a stated current and are estimates, not the workload's power")
    if problems:
        print(f"FAIL ir levels: {len(problems)} problems")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("PASS ir levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
