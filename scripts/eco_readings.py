#!/usr/bin/env python3
# =============================================================================
# eco_readings.py : hold endpoints and readings of three extractions
# =============================================================================

import argparse
import pathlib
import re
import sys

PORT_PREFIXES = ("bc_", "req_", "spill_", "fill_", "ring_out", "scan_out")


def fail(text):
    sys.exit(f"eco_readings: {text}")


def endpoints(args):
    text = pathlib.Path(args.report).read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{args.report}: no path")
    found = {}
    for block in blocks:
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        lines = block.split("\n")
        arrival = [index for index, line in enumerate(lines) if "data arrival time" in line]
        pin = re.search(r"[\^v] (\S+) \(", lines[arrival[0] - 1]) if arrival else None
        if not slack or not pin:
            fail(f"{args.report}: a path without slack or endpoint pin")
        name = pin.group(1)
        value = float(slack.group(1)) * 1000.0
        # Output ports have no register to read at the top
        if "/" not in name and name.startswith(PORT_PREFIXES):
            continue
        found[name] = min(value, found.get(name, value))
    worst = sorted(found.items(), key=lambda item: item[1])[:args.count]
    if len(worst) < args.count:
        fail(f"{args.report}: {len(worst)} endpoints, {args.count} asked for")
    with open(args.output, "w") as handle:
        for name, value in worst:
            handle.write(f"{value:.1f}\t{name}\n")


def table(args):
    rows = []
    for mode in args.modes:
        folder = pathlib.Path(args.folder) / mode
        signoff = {}
        for line in (folder / "endpoints.txt").read_text().splitlines():
            value, name = line.split("\t")
            signoff[name] = float(value)
        readings = {}
        for line in (folder / "readings.txt").read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or fields[0] != "reading":
                fail(f"{folder}/readings.txt: unparsed line '{line}'")
            readings[fields[1]] = [float(value) for value in fields[2:]]
        missing = sorted(set(signoff) - set(readings))
        if missing:
            fail(f"{folder}/readings.txt: no reading for {', '.join(missing)}")
        for name, value in signoff.items():
            rows.append((mode, name, value, *readings[name]))
    lines = ["# Hold at FF in ps: sign-off, then the router's extraction with cuts at 0 ohm and with the",
             "# kit's via resistance, then OpenROAD's extraction with it (written by scripts/eco_readings.py)",
             f"{'mode':8s} {'endpoint':62s} {'signoff':>8s} {'router':>8s} {'via':>8s} {'rcx':>8s}"]
    for mode, name, value, router, via, rcx in rows:
        lines.append(f"{mode:8s} {name:62s} {value:8.1f} {router:8.1f} {via:8.1f} {rcx:8.1f}")
    for column, label in ((3, "router"), (4, "via"), (5, "rcx")):
        spread = [row[column] - row[2] for row in rows]
        lines.append(f"difference {label:8s} from sign-off: {min(spread):+.1f} to {max(spread):+.1f} ps")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("endpoints")
    first.add_argument("--report", required=True)
    first.add_argument("--count", type=int, default=10)
    first.add_argument("--output", required=True)
    second = commands.add_parser("table")
    second.add_argument("--folder", required=True)
    second.add_argument("--modes", nargs="+", required=True)
    second.add_argument("--output", required=True)
    args = parser.parse_args()
    {"endpoints": endpoints, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
