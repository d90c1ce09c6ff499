#!/usr/bin/env python3
# =============================================================================
# handoff_reports.py : timing and drop figures of a level, with sources
# =============================================================================
"""List a level's timing and drop figures with their limits and sources.

The sign-off run and the project's own checks judge the figures, and their
verdicts are quoted as written. A missing file, item or figure, an unparsed
line and a failed read-back are printed as FAIL lines."""

import argparse
import json
import os
import re
import shutil
import sys
import tomllib

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TAGS = {name: tag for tag, name in CORNERS.items()}

signoff_rows = []
own_rows = []
failures = []


def fail(item, detail):
    failures.append(item)
    print(f"FAIL {item:24} {detail}")


def note(item, detail):
    print(f"note {item:24} {detail}")


def copy(source, target, item):
    if not os.path.exists(source):
        fail(item, f"{source} missing")
        return False
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    return True


def quoted(path, item, lines):
    """Note the tally of a check's own verdicts, and carry a FAIL it wrote."""
    passed = sum(line.startswith("PASS ") for line in lines)
    failed = [line for line in lines if line.startswith("FAIL ")]
    note(item, f"{os.path.basename(path)}: {passed} PASS, {len(failed)} FAIL as the check wrote them")
    if failed:
        fail(item, f"as written in {os.path.basename(path)}: {failed[0]}")


# -----------------------------------------------------------------------------
# Limits of the specification
# -----------------------------------------------------------------------------

def frequency(period_ns):
    mhz = 1000.0 / period_ns
    return f"{mhz / 1000:.1f} GHz" if mhz >= 1000 else f"{mhz:.0f} MHz"


class Limits:
    """Setup at SS, hold at SS and FF, port budgets of the top and static
    drop, as given in the specification's targets and taken from the
    level's limits file."""

    def __init__(self, level, settings):
        self.level = level
        self.drop = settings.get("limits", {}).get("ir_drop_pct")
        self.clocks = settings.get("timing", {}).get("clock", [])

    def setup(self, mode, corner):
        if corner != "SS":
            return "none"
        clocks = [f"{clock['name']} {frequency(clock['period_ns'])}"
                  for clock in self.clocks if mode in clock.get("modes", []) and clock.get("period_ns")]
        if not clocks:
            fail("limits", f"no clock of mode {mode} in signoff/{self.level}.limits.toml")
            return "missing"
        return ">= 0 at " + ", ".join(clocks)

    def hold(self, corner):
        return ">= 0" if corner in ("SS", "FF") else "none"

    def port(self, check, corner):
        # The bank's budgets are derived from the top's floorplan and are
        # not limits of the specification
        if self.level != "nmc_top":
            return "none"
        bound = self.hold(corner) if check == "output_hold" else (">= 0" if corner == "SS" else "none")
        return bound if bound == "none" else f"{bound} with the budgets of section 9.1"


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

def signoff_items(run, level):
    """The run's verdict and its items by check and name, or None."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail("signoff", f"{path} missing")
        return None, None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("signoff", f"{path} unparsed ({error})")
        return None, None
    verdict = report.get("verdict")
    if verdict is None:
        fail("signoff", f"{path} holds no verdict")
    else:
        note("signoff", f"report.json of {level}: verdict {verdict} as the sign-off wrote it")
        if verdict != "PASS":
            fail("signoff", f"as written in report.json: verdict {verdict}")
    items = {}
    for check, body in report.get("checks", {}).items():
        for entry in body.get("items", []):
            items[f"{check}/{entry.get('name')}"] = entry.get("text", "")
    return verdict, items


def signoff_figure(items, key):
    """The leading figure of an item's text, in ps or %."""
    if items is None:
        return "missing"
    if key not in items:
        fail("signoff", f"no item {key} in report.json")
        return "missing"
    match = re.match(r"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*(ns|%)\s", items[key] + " ")
    if not match:
        fail("signoff", f"item {key} unparsed: {items[key][:60]}")
        return "unparsed"
    value = float(match.group(1))
    return f"{value * 1000:+.1f} ps" if match.group(2) == "ns" else f"{value:.3f} %"


def read_backs(level, results, sessions):
    """Worst setup and hold slack of each hand-off timing session, by corner
    and mode, as the read-back wrote them."""
    found = {}
    for session in sessions:
        corner, _, mode = session.partition("_")
        item = f"read_back_{session}"
        if corner not in TAGS or not mode:
            fail(item, f"session {session} is not CORNER_MODE with a corner of {' '.join(TAGS)}")
            continue
        path = os.path.join(results, f"{level}.timing_{session}.result")
        tag = TAGS[corner]
        found[(tag, mode)] = {"setup": "failed", "hold": "failed"}
        if not os.path.exists(path):
            fail(item, f"{path} missing")
            found[(tag, mode)] = {"setup": "missing", "hold": "missing"}
            continue
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        failed = [line for line in lines if line.startswith("FAIL ")]
        if failed:
            fail(item, f"the read-back failed: {' '.join(failed[0].split())}")
            continue
        figures = [re.search(r"worst setup slack (-?[0-9.]+) ps, hold (-?[0-9.]+) ps", line)
                   for line in lines if line.split()[:2] == ["PASS", "report_checks"]]
        if len(figures) != 1 or not figures[0]:
            fail(item, f"{os.path.basename(path)}: no worst setup and hold slack parsed")
            found[(tag, mode)] = {"setup": "unparsed", "hold": "unparsed"}
            continue
        found[(tag, mode)] = {"setup": f"{float(figures[0].group(1)):+.1f} ps",
                              "hold": f"{float(figures[0].group(2)):+.1f} ps"}
    return found


def signoff_timing(run, out, modes, items, limits, sessions):
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                copy(os.path.join(run, "timing", mode, corner, f"{check}.rpt"),
                     os.path.join(out, "timing", mode, corner, f"{check}.rpt"), "signoff")
            for check in ("setup", "hold", "output_setup", "output_hold"):
                key = f"slack/{check}/{mode}/{corner}"
                if check == "setup":
                    bound = limits.setup(mode, corner)
                elif check == "hold":
                    bound = limits.hold(corner)
                else:
                    bound = limits.port(check, corner)
                session = sessions.get((corner, mode), {}).get(check, "-")
                signoff_rows.append((f"{check}/{mode}/{corner}", signoff_figure(items, key), bound, session,
                                     f"report.json {key}"))


def signoff_drop(run, out, items, limits):
    for net in ("VDD", "VSS"):
        copy(os.path.join(run, "ir", f"{net}.log"), os.path.join(out, "ir", f"{net}.log"), "signoff")
        key = f"ir/drop/{net}"
        signoff_rows.append((f"drop/{net}/workload", signoff_figure(items, key),
                             f"<= {limits.drop} % at peak power", "-", f"report.json {key}"))


# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

def flat_timing(level, targets, out, modes, limits):
    """Flat timing of the top with the banks' netlists (make flat-timing)."""
    for corner in ("SS", "FF"):
        for mode in modes:
            name = f"flat_{corner}_{mode}"
            result = os.path.join(targets, level, f"{name}.result")
            copy(os.path.join(targets, level, f"{name}.txt"),
                 os.path.join(out, "flat", f"{name}.txt"), "flat")
            if not copy(result, os.path.join(out, "flat", f"{name}.result"), "flat"):
                continue
            verdicts = []
            with open(result) as handle:
                for line in handle:
                    words = line.split()
                    if not words or words[0] == "note":
                        continue
                    if words[0] not in ("PASS", "FAIL") or len(words) < 4:
                        fail("flat", f"{name}.result: unparsed line '{line.strip()}'")
                        continue
                    verdicts.append(" ".join(words))
                    setup = re.match(r"setup_(?:wns|tns)_(SS|TT|FF)_(\w+)$", words[1])
                    hold = re.match(r"hold_\w+_(SS|TT|FF)_\w+$", words[1])
                    if setup:
                        bound = limits.setup(setup.group(2), setup.group(1))
                    elif hold:
                        bound = limits.hold(hold.group(1))
                    else:
                        bound = "none"
                    own_rows.append((words[1], words[2], bound, f"make flat-timing, {name}.result",
                                     " ".join(words)))
            if not verdicts:
                fail("flat", f"{name}.result holds no verdict")
                continue
            quoted(result, "flat", verdicts)


def shift_drop(level, ir_shift, out, places, limits):
    """Drop in scan shift (make ir-shift). The check scales the currents and
    its limit by 1.25, so the figure listed is its unscaled line, which
    stands against the specification's share."""
    logs = [f"{level}.log"] if not places else [f"{level}.{place}.log" for place in places]
    for log in logs:
        source = os.path.join(ir_shift, log)
        if not copy(source, os.path.join(out, "ir_shift", log), "ir_shift"):
            continue
        with open(source) as handle:
            lines = [line.strip() for line in handle]
        verdicts = []
        for number, line in enumerate(lines):
            words = line.split()
            if not words or words[0] not in ("PASS", "FAIL") or not words[1:] or not words[1].startswith("ir_shift_"):
                continue
            verdicts.append(" ".join(words))
            net = re.match(rf"ir_shift_{level}_(VDD|VSS)$", words[1])
            if not net:
                continue
            following = lines[number + 1] if number + 1 < len(lines) else ""
            unscaled = re.match(r"unscaled\s+(-?[0-9.]+)% at shift power against ([0-9.]+)%", following)
            item = f"drop/{net.group(1)}/shift" + (f"/{log.split('.')[1]}" if places else "")
            if len(words) != 4 or not unscaled:
                fail("ir_shift", f"{log}: {words[1]} unparsed, no unscaled figure after '{' '.join(words)}'")
                own_rows.append((item, "unparsed", f"<= {limits.drop} % at shift power", f"make ir-shift, {log}",
                                 " ".join(words)))
                continue
            own_rows.append((item, f"{float(unscaled.group(1)):.3f} %", f"<= {limits.drop} % at shift power",
                             f"make ir-shift, {log}", " ".join(words)))
        absent = {"VDD", "VSS"} - {row[0].split("/")[1] for row in own_rows if row[3].endswith(f" {log}")}
        if absent:
            fail("ir_shift", f"{log}: no figure of {' '.join(sorted(absent))}")
        if verdicts:
            quoted(source, "ir_shift", verdicts)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def table(handle, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header) - 1)]
    for row in [header] + rows:
        cells = [f"{str(cell):{width}}" for cell, width in zip(row, widths)]
        handle.write("  ".join(cells + [str(row[-1])]).rstrip() + "\n")


def write_summary(path, level, run, verdict):
    with open(path, "w") as handle:
        handle.write(f"# Timing and drop figures of {level}, each with the specification's limit and its source,\n"
                     f"# written by scripts/handoff_reports.py. The figures are judged by the sign-off run and\n"
                     f"# the project's own checks alone, and their verdicts are quoted as written. A limit of\n"
                     f"# none marks a figure that the specification does not bound.\n\n")
        handle.write(f"Sign-off run      {os.path.join(run, 'report.json')}\n")
        handle.write(f"Sign-off verdict  {verdict if verdict is not None else 'missing'}\n\n")

        handle.write("Sign-off figures\n")
        handle.write("The read-back is the worst slack of the hand-off's own timing session, without a limit.\n\n")
        table(handle, ("item", "figure", "limit", "read-back", "source"), signoff_rows)

        if own_rows:
            handle.write("\nOwn checks\n")
            handle.write("The result is the check's own line. The shift check scales its currents and its limit\n"
                         "by 1.25, and the figure is its unscaled drop at shift power.\n\n")
            table(handle, ("item", "figure", "limit", "source", "result as written"), own_rows)

        handle.write(f"\n{len(failures)} items missing, unparsed or failed\n" if failures else "\nsummary complete\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--run", help="folder of the sign-off run (default BUILD/signoff/LEVEL)")
    parser.add_argument("--targets", help="folder of flat timing, with a folder per level (default BUILD/targets)")
    parser.add_argument("--ir-shift", help="folder of the shift drop logs (default BUILD/ir_shift)")
    parser.add_argument("--results", required=True, help="folder of the hand-off sessions' results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="hand-off timing sessions as CORNER_MODE")
    parser.add_argument("--places", nargs="*", default=[], help="instances of the level in the shift drop")
    args = parser.parse_args()

    run = args.run or os.path.join(args.build, "signoff", args.level)
    targets = args.targets or os.path.join(args.build, "targets")
    ir_shift = args.ir_shift or os.path.join(args.build, "ir_shift")
    out = os.path.join(args.out, "reports")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join("signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = Limits(args.level, tomllib.load(handle))
    if limits.drop is None:
        fail("limits", f"no ir_drop_pct in signoff/{args.level}.limits.toml")

    # Sign-off figures and read-backs
    verdict, items = signoff_items(run, args.level)
    sessions = read_backs(args.level, args.results, args.sessions)
    signoff_timing(run, out, args.modes, items, limits, sessions)
    signoff_drop(run, out, items, limits)

    # Own checks
    if args.level == "nmc_top":
        flat_timing(args.level, targets, out, args.modes, limits)
    shift_drop(args.level, ir_shift, out, args.places, limits)

    summary = os.path.join(out, "summary.txt")
    write_summary(summary, args.level, run, verdict)
    read = sum(row[3].endswith(" ps") for row in signoff_rows)
    detail = f"{len(signoff_rows)} sign-off figures, {len(own_rows)} own-check figures, {read} read-backs"
    if failures:
        print(f"FAIL {'summary':24} {summary}: {detail}, {len(failures)} items missing, unparsed or failed")
    else:
        print(f"PASS {'summary':24} {summary}: {detail}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
