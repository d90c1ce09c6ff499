#!/usr/bin/env python3
# =============================================================================
# handoff_collect.py : hand-off copies, their sources and the record
# =============================================================================
"""Copy a level's GDS, parasitics, Liberty and mode constraints into its
hand-off folder and check them against the level's sign-off run (level), or
gather the verdicts of every hand-off step into the record (record).

Verdicts are printed as PASS, FAIL or note lines."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def verdict(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL':4} {item:24} {detail}")
    return ok


def note(item, detail):
    print(f"note {item:24} {detail}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def local(path, build):
    """A path of the sign-off configuration, with build/ moved to BUILD."""
    return os.path.join(build, path[len("build/"):]) if path.startswith("build/") else path


def recorded(path, build):
    """A file of BUILD as the sign-off configuration names it."""
    return "build/" + os.path.relpath(path, build)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def signed_off(level, build, run_dir, final_def):
    """The sign-off run's verdict and every input it recorded, against the
    files at hand. Returns the run's inputs, or None without a run."""
    report = os.path.join(run_dir, "report.json")
    if not os.path.exists(report):
        verdict(False, "signed_off", f"no sign-off run of {level} ({report} missing)")
        return None
    with open(report) as handle:
        run = json.load(handle)
    inputs = run.get("inputs", {})
    changed = [path for path, sha in sorted(inputs.items())
               if not os.path.exists(local(path, build)) or digest(local(path, build)) != sha]
    ok = run.get("verdict") == "PASS" and recorded(final_def, build) in inputs and not changed
    verdict(ok, "signed_off", f"run verdict {run.get('verdict')}, {len(inputs) - len(changed)} of {len(inputs)} "
            f"recorded inputs unchanged{', changed: ' + ' '.join(changed[:4]) if changed else ''}")
    return inputs


def gds_read(path, level, blocks):
    """The stream read back by KLayout: its top cell, and each hardened block
    inside it with a layout of its own."""
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(path)
    except Exception as error:
        return verdict(False, "gds", f"{os.path.basename(path)}: not read ({str(error).splitlines()[0]})")
    tops = [cell.name for cell in layout.top_cells()]
    problems = [] if tops == [level] else [f"top cells {tops}"]
    for block, count in blocks.items():
        cell = layout.cell(block)
        if cell is None or cell.bbox().empty():
            problems.append(f"no layout of {block}")
            continue
        placed = sum(inst.cell.name == block for inst in layout.cell(level).each_inst()) if level in tops else 0
        if placed != count:
            problems.append(f"{placed} instances of {block}, {count} wanted")
    drawn = 0
    if level in tops:
        drawn = sum(not layout.cell(level).begin_shapes_rec(index).at_end() for index in layout.layer_indexes())
    return verdict(not problems, "gds", f"{os.path.basename(path)}: top cell {' '.join(tops)}, {len(list(layout.each_cell()))} "
                   f"cells, {drawn} layers drawn{', ' + ', '.join(problems) if problems else ''}")


def routed_against(abstract, routed, stamp):
    """The bank's abstract, as its generator writes it, is the copy that the
    top's floorplan read, and the floorplan's stamp records that copy."""
    same = os.path.exists(routed) and digest(abstract) == digest(routed)
    recorded = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[1].endswith("nmc_top/nmc_bank.route.lef"):
                    recorded = words[0]
    ok = same and recorded == digest(abstract)
    return verdict(ok, "routed_against", f"{os.path.basename(abstract)} {'equals' if same else 'differs from'} "
                   f"{os.path.basename(routed)}; the top's floorplan stamp "
                   f"{'records it' if recorded == digest(abstract) else 'records another' if recorded else 'is missing'}")


def sourced(path):
    """Files that an SDC sources, with sourced files of their own."""
    found = []
    folder = os.path.dirname(path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(.*)", line)
            if not match:
                continue
            relative = re.search(r"\[file join\s+(?:\[.*\]|\S+)\s+(\S+?)\]", match.group(1))
            if relative:
                child = os.path.join(folder, relative.group(1))
                found.append(child)
                found += sourced(child)
            else:
                found.append(match.group(1).strip())
    return found


# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

def collect_level(args):
    level, build, out = args.level, args.build, args.out
    folder = args.dir or os.path.join(build, level)
    run_dir = args.run or os.path.join(build, "signoff", level)
    os.makedirs(os.path.join(out, "sdc"), exist_ok=True)
    final_def = os.path.join(folder, f"{args.final}.def")
    inputs = signed_off(level, build, run_dir, final_def)

    # GDS, streamed by the flow
    gds = os.path.join(folder, f"{level}.gds")
    blocks = {name: int(count) for name, count in (block.split(":") for block in args.blocks)}
    if os.path.exists(gds):
        shutil.copyfile(gds, os.path.join(out, f"{level}.gds"))
        gds_read(os.path.join(out, f"{level}.gds"), level, blocks)
    else:
        verdict(False, "gds", f"{gds} missing")

    # Parasitics: the sign-off run's where it read this DEF, else the flow's
    run_read_def = inputs is not None and inputs.get(recorded(final_def, build)) == digest(final_def)
    for corner, tag in TAGS.items():
        signoff_spef = os.path.join(run_dir, "parasitics", f"{tag}.spef")
        flow_spef = os.path.join(folder, f"{level}_{corner}.spef")
        source = signoff_spef if run_read_def and os.path.exists(signoff_spef) else flow_spef
        if not os.path.exists(source):
            verdict(False, "spef", f"{corner}: neither {signoff_spef} nor {flow_spef}")
            continue
        shutil.copyfile(source, os.path.join(out, f"{level}_{corner}.spef"))
        origin = f"sign-off run ({tag}.spef)" if source == signoff_spef else f"flow ({os.path.basename(flow_spef)})"
        note("spef", f"{level}_{corner}.spef from the {origin}")

    # Liberty, one session a corner
    for corner in TAGS:
        lib = os.path.join(folder, f"{level}_{corner}.lib")
        if not os.path.exists(lib):
            verdict(False, "liberty", f"{corner}: {lib} missing")
            continue
        shutil.copyfile(lib, os.path.join(out, f"{level}_{corner}.lib"))
    insertion = os.path.join(folder, "insertion.txt")
    if os.path.exists(insertion):
        shutil.copyfile(insertion, os.path.join(out, "insertion.txt"))

    # Mode constraints with what they source, as signed off
    outside = set()
    copied = set()
    changed = []
    for mode in args.modes:
        sdc = os.path.join("constraints", level, f"{mode}.sdc")
        if inputs is not None and inputs.get(sdc) != digest(sdc):
            changed.append(sdc)
        for path in [sdc] + sourced(sdc):
            if path.startswith("constraints/"):
                shutil.copyfile(path, os.path.join(out, "sdc", os.path.basename(path)))
                copied.add(os.path.basename(path))
            else:
                outside.add(path)
    verdict(inputs is not None and not changed, "sdc",
            f"{len(args.modes)} modes as signed off{', changed: ' + ' '.join(changed) if changed else ''}; "
            f"copied {' '.join(sorted(copied))}")
    for path in sorted(outside):
        note("sdc", f"{path} is sourced from outside the project and not copied")

    # The bank's abstract against the copy that the top was routed to
    if args.routed:
        routed_against(os.path.join(out, f"{level}.lef"), args.routed, args.stamp)


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def record(args):
    lines = []
    passed = failed = 0
    for path in args.results:
        name = os.path.basename(path).rsplit(".", 1)[0]
        verdicts = []
        if os.path.exists(path):
            with open(path) as handle:
                verdicts = [line.rstrip("\n") for line in handle if line.split(" ", 1)[0] in ("PASS", "FAIL", "note")]
        if not any(line.startswith(("PASS", "FAIL")) for line in verdicts):
            verdicts.append(f"FAIL {'run':24} {name}: no verdict (the step did not run or stopped)")
        passed += sum(line.startswith("PASS") for line in verdicts)
        failed += sum(line.startswith("FAIL") for line in verdicts)
        lines.append(f"[{name}]")
        lines += verdicts
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write(open(args.head).read() if args.head else "")
        handle.write("\n".join(lines))
        handle.write(f"handoff: {passed} passed, {failed} failed\n")
    print(f"handoff: {passed} passed, {failed} failed")
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("--level", required=True)
    level.add_argument("--build", required=True)
    level.add_argument("--dir", help="folder of the final database, GDS and views (default BUILD/LEVEL)")
    level.add_argument("--final", required=True, help="final stage, such as 8_final")
    level.add_argument("--run", help="folder of the sign-off run (default BUILD/signoff/LEVEL)")
    level.add_argument("--out", required=True)
    level.add_argument("--modes", nargs="+", required=True)
    level.add_argument("--blocks", nargs="*", default=[], help="hardened blocks in the GDS as NAME:COUNT")
    level.add_argument("--routed", help="the abstract that the top was routed to")
    level.add_argument("--stamp", help="the top floorplan's content stamp")
    gather = commands.add_parser("record")
    gather.add_argument("--output", required=True)
    gather.add_argument("--head")
    gather.add_argument("results", nargs="+")
    args = parser.parse_args()
    if args.command == "level":
        collect_level(args)
    else:
        sys.exit(0 if record(args) else 1)


if __name__ == "__main__":
    main()
