#!/usr/bin/env python3
# =============================================================================
# eco_points.py : netlists and changed points for the ECO's equivalence run
# =============================================================================
"""Prepares the frozen and the patched synthesis for a register-by-register
equivalence run, and reads the points that differ from its report.

Registers that only the patched synthesis has would leave the points that
read them without a partner. Each such register is cut: its output becomes
a new input of both netlists, so every other point is compared with its
partner, and a point that reads a new register differs where it uses it.
"""

import argparse
import json
import re
import sys


def sequential_names(text):
    """Instance names of the flip-flops and latches of a flat netlist."""
    pattern = re.compile(r"^\s*((?:DFF|SDF|DHL|DLL|ICG)\w*)\s+(\\\S+|\w+)\s*\(", re.M)
    return {match.group(2): match.start() for match in pattern.finditer(text)}


def cut(text, names):
    """Removes the registers in names; their outputs become inputs eco_free_N."""
    inputs = []
    for index, name in enumerate(sorted(names)):
        start = text.index(name, sequential_names(text)[name])
        start = text.rindex("\n", 0, start) + 1
        end = text.index(");", start) + 2
        block = text[start:end]
        output = re.search(r"\.QN?\(\s*([^)\s]+)\s*\)", block)
        if output is None:
            raise SystemExit("eco points: no output of %s" % name)
        port = "eco_free_%d" % index
        inputs.append(port)
        text = text[:start] + "  assign %s = %s;" % (output.group(1), port) + text[end:]
    return text, inputs


def add_inputs(text, inputs):
    if not inputs:
        return text
    header = re.search(r"module\s+\w+\s*\(", text)
    text = text[:header.end()] + " ".join("%s," % port for port in inputs) + " " + text[header.end():]
    body = text.index(";", header.end()) + 1
    return text[:body] + "".join("\n  input %s;" % port for port in inputs) + text[body:]


def prepare(options):
    frozen = open(options.frozen).read()
    patched = open(options.patched).read()
    frozen_names = sequential_names(frozen)
    patched_names = sequential_names(patched)
    new = sorted(set(patched_names) - set(frozen_names))
    gone = sorted(set(frozen_names) - set(patched_names))
    if gone:
        for name in gone:
            print("eco points: %s of the frozen synthesis is not in the patched one" % name)
        raise SystemExit("eco points: a register of the frozen design was lost or renamed")
    patched, inputs = cut(patched, new)
    open(options.golden, "w").write(add_inputs(patched, inputs))
    open(options.candidate, "w").write(add_inputs(frozen, inputs))
    with open(options.new, "w") as handle:
        for name in new:
            handle.write(name.lstrip("\\") + "\n")
    print("eco points: %d new registers cut to inputs %s" % (len(new), " ".join(inputs)))


def read_points(options):
    """Changed points from the report, or a failure if the run decided nothing."""
    report = json.load(open(options.report))
    verdict = report.get("verdict", "")
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    diagnosis = report.get("diagnosis", {})
    failing = diagnosis.get("failing", [])
    if diagnosis.get("undecided", 0):
        raise SystemExit("eco points: %s points were left undecided" % diagnosis["undecided"])
    if diagnosis.get("unmatched"):
        raise SystemExit("eco points: registers without a partner: %s" % json.dumps(diagnosis["unmatched"])[:300])
    if verdict == "EQUIVALENT":
        points = []
    elif reasons == ["points-left"] and diagnosis.get("failing_found") == len(failing) and failing:
        points = sorted(set(item["golden"] for item in failing))
    else:
        raise SystemExit("eco points: verdict %s (%s) decides no list of points" % (verdict, " ".join(reasons)))
    with open(options.points, "w") as handle:
        handle.write("# points whose next state or value differs from the frozen synthesis\n")
        for name in points:
            handle.write(name + "\n")
    print("eco points: %s, %d changed points" % (verdict, len(points)))


def unscan(options):
    """A copy of a netlist without an output port that the layout rewires."""
    text = open(options.netlist).read()
    port = options.port
    header = re.search(r"module\s+\w+\s*\(", text)
    end = text.index(";", header.end())
    ports = text[header.end():end]
    if not re.search(r"\b%s\b" % port, ports):
        raise SystemExit("eco points: %s is not a port of %s" % (port, options.netlist))
    ports = re.sub(r"\s*\b%s\b\s*,?" % port, " ", ports, count=1).replace(", )", ")").replace(",)", ")")
    text = text[:header.end()] + ports + text[end:]
    text, count = re.subn(r"\n\s*output\s+(\[[^]]*\]\s*)?%s\s*;" % port, "", text, count=1)
    if count != 1:
        raise SystemExit("eco points: no declaration of %s" % port)
    # Pins that drove the port are left open
    text = re.sub(r"\.(\w+)\(\{(\s*%s\[\d+\],?)+\s*\}\)" % port, r".\1()", text)
    text = re.sub(r"\.(\w+)\(\s*%s(\[\d+\])?\s*\)" % port, r".\1()", text)
    if re.search(r"(?<!\.)\b%s\b" % port, text):
        raise SystemExit("eco points: %s is still read after its removal" % port)
    open(options.output, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--frozen", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--golden", required=True)
    first.add_argument("--candidate", required=True)
    first.add_argument("--new", required=True)
    second = sub.add_parser("points")
    second.add_argument("--report", required=True)
    second.add_argument("--points", required=True)
    third = sub.add_parser("unscan")
    third.add_argument("--netlist", required=True)
    third.add_argument("--port", required=True)
    third.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.step == "prepare":
        prepare(options)
    elif options.step == "unscan":
        unscan(options)
    else:
        read_points(options)


if __name__ == "__main__":
    sys.exit(main())
