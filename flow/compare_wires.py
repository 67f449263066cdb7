#!/usr/bin/env python3
"""Compare two wire samples of flow/sample_wires.tcl: an estimate against extraction.

usage: compare_wires.py ESTIMATE.log EXTRACTED.log

Prints the median ratio of extracted to estimated wire delay in bands of estimated delay, and of
wire capacitance. Fails on a log that did not finish or a sample with no common net.
"""
import statistics
import sys


def read(path):
    delays, caps = {}, {}
    finished = False
    current = None
    with open(path) as log:
        for line in log:
            if line.startswith("WIRE "):
                _, name, delay = line.split()
                delays[name] = float(delay)
            elif line.startswith("CAPACITANCE "):
                current = line.split()[1]
            elif current and line.strip().startswith("Wire capacitance:"):
                caps[current] = float(line.split(":")[1].split("-")[-1])
                current = None
            elif line.startswith("SAMPLE FINISHED"):
                finished = True
    if not finished:
        sys.exit(f"compare_wires: {path} did not finish")
    return delays, caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    est_delay, est_cap = read(sys.argv[1])
    ext_delay, ext_cap = read(sys.argv[2])
    common = [n for n in est_delay if n in ext_delay]
    if not common:
        sys.exit("compare_wires: no net in both samples")
    print(f"{len(common)} nets with a timed wire in both samples")
    for low, high in [(0, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 1e9)]:
        band = [n for n in common if low <= est_delay[n] < high and est_delay[n] > 0]
        if band:
            ratio = statistics.median(ext_delay[n] / est_delay[n] for n in band)
            print(f"estimated wire delay {low:g} to {high:g} ps: {len(band)} nets, "
                  f"median extracted/estimated {ratio:.2f}")
    caps = [n for n in est_cap if n in ext_cap and est_cap[n] > 0.5]
    if not caps:
        sys.exit("compare_wires: no net with wire capacitance in both samples")
    ratio = statistics.median(ext_cap[n] / est_cap[n] for n in caps)
    print(f"wire capacitance over 0.5 fF: {len(caps)} nets, median extracted/estimated {ratio:.2f}")


main()
