#!/usr/bin/env python3
# =============================================================================
# handoff_reports.py : sign-off timing and drop reports of a level
# =============================================================================
"""Copy a level's timing and drop reports from its sign-off run and from the
project's own checks into its hand-off folder, and judge each figure against
the specification's limit. Verdicts are printed as PASS, FAIL or note lines,
and the same figures go into reports/summary.txt."""

import argparse
import glob
import os
import re
import shutil
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")

rows = []


def judge(item, figure, limit, ok, source):
    rows.append((item, figure, limit, "PASS" if ok else "FAIL", source))
    print(f"{'PASS' if ok else 'FAIL':4} {item:36} {figure:>12}  {limit:10} {source}")


def missing(item, path):
    rows.append((item, "missing", "", "FAIL", path))
    print(f"FAIL {item:36} {'missing':>12}  {'':10} {path}")


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def worst_slack(path):
    """Least slack of a report, in ps, and the number of paths it holds."""
    slacks = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                slacks.append(float(match.group(1)))
    return (min(slacks), len(slacks)) if slacks else (None, 0)


# -----------------------------------------------------------------------------
# Sign-off timing
# -----------------------------------------------------------------------------

def signoff_timing(level, run, out, modes, unit):
    """Setup and hold of every mode and corner, as the sign-off timed them."""
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                source = os.path.join(run, "timing", mode, corner, f"{check}.rpt")
                item = f"{check}_{mode}_{corner}"
                if not os.path.exists(source):
                    missing(item, source)
                    continue
                copy(source, os.path.join(out, "timing", mode, corner, f"{check}.rpt"))
                slack, paths = worst_slack(source)
                if slack is None:
                    judge(item, "no slack", ">= 0", False, source)
                    continue
                slack *= unit
                judge(item, f"{slack:+.1f} ps", ">= 0", slack >= 0,
                      f"sign-off, worst of {paths} paths listed")


# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

def port_budgets(level, results, out):
    """Worst slack from the inputs and to the outputs, from the hand-off
    timing sessions, which read the sign-off's parasitics and mode SDCs."""
    sources = sorted(glob.glob(os.path.join(results, f"{level}.ports_*.rpt")))
    if not sources:
        missing("ports", os.path.join(results, f"{level}.ports_*.rpt"))
        return
    for source in sources:
        session = os.path.basename(source)[len(level) + len(".ports_"):-len(".rpt")]
        copy(source, os.path.join(out, "ports", f"{session}.rpt"))
        sections = {}
        current = None
        with open(source) as handle:
            for line in handle:
                header = re.match(r"^#\s+(inputs|outputs)\s+(setup|hold)", line)
                if header:
                    current = f"{header.group(1)}_{header.group(2)}"
                    sections[current] = []
                    continue
                match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match and current:
                    sections[current].append(float(match.group(1)))
        for section in ("inputs_setup", "inputs_hold", "outputs_setup", "outputs_hold"):
            item = f"ports_{section}_{session}"
            if section not in sections:
                missing(item, source)
            elif not sections[section]:
                rows.append((item, "no path", "", "note", source))
                print(f"note {item:36} {'no path':>12}  {'':10} {source}")
            else:
                slack = min(sections[section])
                judge(item, f"{slack:+.1f} ps", ">= 0", slack >= 0, "hand-off session")


# -----------------------------------------------------------------------------
# Flat timing of the hierarchy
# -----------------------------------------------------------------------------

def flat_timing(level, build, out):
    """The project's flat timing of the top with the banks' netlists."""
    if level != "nmc_top":
        rows.append(("flat", "", "", "note", "the hierarchy is timed flat at the top"))
        print("note flat                     the hierarchy is timed flat at the top")
        return
    results = sorted(glob.glob(os.path.join(build, "targets", level, "flat_*.result")))
    if not results:
        missing("flat", os.path.join(build, "targets", level, "flat_*.result"))
        return
    for result in results:
        copy(result[:-len(".result")] + ".txt",
             os.path.join(out, "flat", os.path.basename(result)[:-len(".result")] + ".txt"))
        with open(result) as handle:
            verdicts = [line.split() for line in handle if line.startswith(("PASS ", "FAIL "))]
        if not verdicts:
            missing(f"flat_{os.path.basename(result)}", result)
        for words in verdicts:
            if len(words) < 4:
                missing(f"flat_{os.path.basename(result)}", result)
                continue
            judge(f"flat_{words[1]}", words[2], words[3], words[0] == "PASS", "own check, flat")


# -----------------------------------------------------------------------------
# Static drop
# -----------------------------------------------------------------------------

def drop_workload(run, out, limit):
    """Drop on VDD and VSS at the workload's power, from the sign-off's logs.
    The ground net's drop counts against the VDD supply, as the log's own
    percentage does."""
    supply = None
    for net in ("VDD", "VSS"):
        source = os.path.join(run, "ir", f"{net}.log")
        item = f"ir_{net}_workload"
        if not os.path.exists(source):
            missing(item, source)
            continue
        copy(source, os.path.join(out, "ir", f"{net}.log"))
        text = open(source).read()
        voltage = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", text)
        worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)", text)
        if net == "VDD" and voltage and float(voltage.group(1)) > 0:
            supply = float(voltage.group(1))
        if not supply or not worst:
            judge(item, "unparsed", f"<= {limit:.3f}%", False, source)
            continue
        percent = 100 * float(worst.group(1)) / supply
        judge(item, f"{percent:.3f}%", f"<= {limit:.3f}%", percent <= limit, "sign-off, workload power")


def drop_shift(level, build, out):
    """Drop in scan shift, from the project's own check; its limit allows for
    the shift power's factor of 1.25."""
    pattern = os.path.join(build, "ir_shift", f"{level}.log" if level == "nmc_top" else f"{level}.*.log")
    sources = sorted(glob.glob(pattern))
    if not sources:
        missing("ir_shift", pattern)
        return
    for source in sources:
        copy(source, os.path.join(out, "ir_shift", os.path.basename(source)))
        place = os.path.basename(source)[:-len(".log")].split(".", 1)
        found = 0
        with open(source) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[0] in ("PASS", "FAIL") and re.match(r"ir_shift_\w+_(VDD|VSS)$", words[1]):
                    found += 1
                    net = words[1].rsplit("_", 1)[1]
                    item = f"ir_{net}_shift" + (f"_{place[1]}" if len(place) > 1 else "")
                    judge(item, f"{words[2]}%", f"<= {words[3]}%", words[0] == "PASS", "own check, shift power")
        if found != 2:
            judge(f"ir_shift_{'_'.join(place)}", f"{found} nets", "2 nets", False, source)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--results", required=True, help="folder of the hand-off sessions' results")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    run = os.path.join(args.build, "signoff", args.level)
    out = os.path.join(args.out, "reports")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join("signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        print(f"FAIL {'limits':24} no ir_drop_pct in signoff/{args.level}.limits.toml")
        sys.exit(1)

    # The sign-off's reports are in ns
    signoff_timing(args.level, run, out, args.modes, 1000.0)
    port_budgets(args.level, args.results, out)
    flat_timing(args.level, args.build, out)
    drop_workload(run, out, float(limit))
    drop_shift(args.level, args.build, out)

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(f"# Timing and drop of {args.level} against the specification's limits,\n"
                     f"# written by scripts/handoff_reports.py from the sign-off run and the own checks\n\n")
        handle.write(f"{'item':40} {'figure':>12}  {'limit':10} {'verdict':7} source\n")
        for item, figure, bound, status, source in rows:
            handle.write(f"{item:40} {figure:>12}  {bound:10} {status:7} {source}\n")
    failed = sum(row[3] == "FAIL" for row in rows)
    print(f"reports {args.level}: {sum(row[3] == 'PASS' for row in rows)} passed, {failed} failed")
    sys.exit(1 if failed or not rows else 0)


if __name__ == "__main__":
    main()
