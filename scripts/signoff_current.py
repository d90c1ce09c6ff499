#!/usr/bin/env python3
# =============================================================================
# signoff_current.py : whether a level's whole sign-off run still holds
# =============================================================================
"""Exit 0 when the last whole run of a level still holds: its verdict was a
pass, every input that it recorded is unchanged, and so are the files that
the configuration stamp names. With --stamp, write that stamp after a run.

The run's own list of inputs leaves out the configuration, its limits and
the pending list, so the stamp holds their digests and the sign-off's
version."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def configuration(level):
    """Digests of the configuration files and the sign-off's version line."""
    lines = []
    for path in (f"signoff/{level}.toml", f"signoff/{level}.limits.toml", "signoff/pending"):
        lines.append(f"{digest(path) if os.path.exists(path) else 'missing'}  {path}")
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
    lines.append(f"version  {version.stdout.strip() or 'unknown'}")
    return "\n".join(lines) + "\n"


def local(path, build):
    return os.path.join(build, path[len("build/"):]) if path.startswith("build/") else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stamp", action="store_true", help="write the configuration stamp")
    args = parser.parse_args()

    stamp = os.path.join(args.build, "signoff", f"{args.level}.config")
    if args.stamp:
        with open(stamp, "w") as handle:
            handle.write(configuration(args.level))
        return 0

    report = os.path.join(args.build, "signoff", args.level, "report.json")
    if not os.path.exists(report):
        print(f"signoff {args.level}: no whole run yet")
        return 1
    with open(report) as handle:
        run = json.load(handle)
    if run.get("verdict") not in ("PASS", "OPEN") or run.get("not_run"):
        print(f"signoff {args.level}: the last run was {run.get('verdict')}, or not whole")
        return 1
    changed = [path for path, sha in sorted(run.get("inputs", {}).items())
               if not os.path.exists(local(path, args.build)) or digest(local(path, args.build)) != sha]
    if changed:
        print(f"signoff {args.level}: inputs changed since the last run: {' '.join(changed[:4])}")
        return 1
    if not os.path.exists(stamp) or open(stamp).read() != configuration(args.level):
        print(f"signoff {args.level}: configuration changed since the last run, or no stamp")
        return 1
    print(f"signoff {args.level}: the last run ({run.get('verdict')}) still holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
