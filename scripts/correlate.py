#!/usr/bin/env python3
# ============================================================================
# correlate.py
# Stage estimates against the final layout's extraction
# ============================================================================

"""Compares endpoint slacks and clock arrivals of earlier stages with the
final layout's.

    correlate.py slack FINAL.csv STAGE=FILE.csv ...
    correlate.py clock FINAL_ROWS.csv STAGE=ROWS.csv ...

Slack files hold name,slack lines (scripts/endpoint_slacks.tcl); clock
files hold the rows of scripts/measure_clock.tcl (IRC_CLOCK_TABLE).
"""

import csv
import statistics
import sys


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        for fields in csv.reader(handle):
            if len(fields) != 2:
                sys.exit(f"{path}: unparsed line {fields}")
            name, value = fields
            try:
                slacks[name] = float(value)
            except ValueError:
                sys.exit(f"{path}: endpoint {name} has no slack ({value})")
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def slack_table(final_path, stages):
    final = read_slacks(final_path)
    print(f"{'stage':10} {'endpoints':>9} {'mean diff':>9} {'median':>8} {'10%':>8} {'90%':>8} "
          f"{'corr':>6} {'est worst':>9} {'final worst':>11}")
    for label, path in stages:
        stage = read_slacks(path)
        names = [name for name in final if name in stage]
        if len(names) != len(final):
            sys.exit(f"{path}: {len(final) - len(names)} of the final endpoints are missing")
        differences = [stage[name] - final[name] for name in names]
        correlation = statistics.correlation([stage[name] for name in names], [final[name] for name in names])
        print(f"{label:10} {len(names):9d} {statistics.mean(differences):9.3f} "
              f"{statistics.median(differences):8.3f} {percentile(differences, 0.1):8.3f} "
              f"{percentile(differences, 0.9):8.3f} {correlation:6.2f} "
              f"{min(stage[name] for name in names):9.3f} {min(final.values()):11.3f}")


def read_clock(path):
    regions = {}
    with open(path, newline="") as handle:
        for fields in csv.reader(handle):
            if len(fields) != 11:
                sys.exit(f"{path}: unparsed row {fields}")
            mode, corner, domain, region = fields[:4]
            if domain.startswith("(") or region.startswith("("):
                continue
            regions[(mode, corner, domain, region)] = (float(fields[7]), float(fields[8]))
    if not regions:
        sys.exit(f"{path}: no clock rows")
    return regions


def clock_table(final_path, stages):
    final = read_clock(final_path)
    for label, path in stages:
        stage = read_clock(path)
        print(f"{label}: region max and mean arrival, stage against final (ns)")
        print(f"{'mode':5} {'corner':6} {'domain':9} {'region':22} {'stage max':>9} {'final max':>9} "
              f"{'growth':>7} {'stage mean':>10} {'final mean':>10}")
        growths = []
        for key in sorted(final):
            if key not in stage:
                continue
            stage_max, stage_mean = stage[key]
            final_max, final_mean = final[key]
            growths.append(final_max - stage_max)
            print(f"{key[0]:5} {key[1]:6} {key[2]:9} {key[3].replace(chr(92), ''):22} {stage_max:9.3f} "
                  f"{final_max:9.3f} {final_max - stage_max:7.3f} {stage_mean:10.3f} {final_mean:10.3f}")
        if not growths:
            sys.exit(f"{path}: no region in common with {final_path}")
        print(f"growth of the region maxima: median {statistics.median(growths):.3f}, "
              f"least {min(growths):.3f}, most {max(growths):.3f} ns")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("slack", "clock"):
        sys.exit(__doc__)
    stages = []
    for argument in sys.argv[3:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"stage {argument} is not LABEL=FILE")
        stages.append((label, path))
    if sys.argv[1] == "slack":
        slack_table(sys.argv[2], stages)
    else:
        clock_table(sys.argv[2], stages)


if __name__ == "__main__":
    main()
