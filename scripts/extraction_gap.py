#!/usr/bin/env python3
"""Compare hold slack end by end between two extractions of one layout.

Each input holds lines 'CORNER END SLACK' (scripts/extraction_gap.tcl). For the fast corner the
script prints how much more slack the first file (the flow's extraction) reads than the second
(sign-off's), over register ends that the second reads under 10 ps and over output and input
ports apart, since each session picks its own port reference. Fails on an empty or unparsed
input or when no end is common to both.
"""
import sys


def read(path):
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"extraction_gap: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        try:
            corner, end, slack = fields
            ends[(corner, end)] = float(slack)
        except ValueError:
            sys.exit(f"extraction_gap: FAIL {path} line {number} does not parse: {line!r}")
    if not ends:
        sys.exit(f"extraction_gap: FAIL {path} holds no end")
    return ends


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main(flow_path, signoff_path):
    flow = read(flow_path)
    signoff = read(signoff_path)
    for corner in ("fast", "slow"):
        common = [key for key in flow if key[0] == corner and key in signoff]
        if not common:
            sys.exit(f"extraction_gap: FAIL no common end at {corner}")
        registers = sorted(flow[key] - signoff[key] for key in common if "/" in key[1])
        near = sorted(flow[key] - signoff[key] for key in common if "/" in key[1] and signoff[key] < 10)
        ports = sorted(flow[key] - signoff[key] for key in common if "/" not in key[1])
        print(f"extraction_gap: {corner}: {len(registers)} register ends, flow minus sign-off "
              f"median {quantile(registers, 0.5):+.2f}, 99 % {quantile(registers, 0.99):+.2f}, "
              f"max {registers[-1]:+.2f} ps")
        if near:
            print(f"extraction_gap: {corner}: {len(near)} register ends under 10 ps at sign-off, "
                  f"99 % {quantile(near, 0.99):+.2f}, max {near[-1]:+.2f} ps")
        if ports:
            print(f"extraction_gap: {corner}: {len(ports)} port ends, from {ports[0]:+.2f} to {ports[-1]:+.2f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: extraction_gap.py FLOW_ENDS SIGNOFF_ENDS")
    main(sys.argv[1], sys.argv[2])
