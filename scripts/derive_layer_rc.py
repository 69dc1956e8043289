#!/usr/bin/env python3
# ============================================================================
# derive_layer_rc.py
# Wire resistance and capacitance fitted to extraction
# ============================================================================

"""Fits each routing layer's resistance and capacitance per micron to the
extracted parasitics of a routed layout, and writes them as the flow's
estimate table.

    derive_layer_rc.py LAYOUT.def NOMINAL.spef PLATFORM_SETRC.tcl OUT.tcl REPORT.txt

The SPEF must come from the kit's nominal extraction rules. The slow and
fast corners take its capacitance times 1.12 and 0.88, as the sign-off does.
"""

import re
import sys
from collections import defaultdict

import numpy

# Metal1 carries pins and via landings only, so it keeps the platform value
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}

# Nets shorter than this are mostly pin and via, and tell little about a layer
MIN_FIT_LENGTH = 50.0
LONG_NET = 300.0
SINGLE_LAYER_SHARE = 0.8


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Length per layer (um), via count per cut and use of every routed net."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in text[start:end].split("\n    - ")[1:]:
        name = unescape(block.split(None, 1)[0])
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        lengths = defaultdict(float)
        vias = defaultdict(int)
        routed = re.search(r"\+ ROUTED (.*)", block, re.S)
        if not routed:
            continue
        for segment in re.split(r"\bNEW\b", routed.group(1)):
            tokens = segment.replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if "RECT" in tokens:
                continue
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            via = re.search(r"\)\s+(Via\d)\w*", segment)
            if via:
                vias[via.group(1)] += 1
        nets[name] = {"use": use, "lengths": lengths, "vias": vias}
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = unescape(names.get(key, key))
                totals[net] = [float(cap), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = "map" if section == "map" else None
                if line.startswith("*END"):
                    net = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                    section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    return totals


def read_platform(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            found = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
            found = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return values


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def fit(rows, columns, values):
    matrix = numpy.array([[row.get(column, 0.0) for column in columns] for row in rows])
    result, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    return dict(zip(columns, result))


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, spef_path, platform_path, out_path, report_path = sys.argv[1:]
    nets = read_def(def_path)
    parasitics = read_spef(spef_path)
    platform = read_platform(platform_path)
    for layer in LAYERS:
        if layer not in platform:
            sys.exit(f"no set_layer_rc for {layer} in {platform_path}")

    rows = defaultdict(list)
    for name, net in nets.items():
        if net["use"] not in ("SIGNAL", "CLOCK") or name not in parasitics:
            continue
        length = sum(net["lengths"].values())
        if length < MIN_FIT_LENGTH:
            continue
        cap, res = parasitics[name]
        rows[net["use"]].append((name, net, length, cap, res))
    if len(rows["SIGNAL"]) < 1000:
        sys.exit(f"only {len(rows['SIGNAL'])} signal nets of {MIN_FIT_LENGTH} um or more matched the SPEF")

    # Capacitance and resistance per layer, from the signal nets; the vias
    # take their own resistance
    signal = rows["SIGNAL"]
    cap_fit = fit([net["lengths"] for _, net, *_ in signal], LAYERS, [cap for *_, cap, _ in signal])
    res_rows = [dict(net["lengths"], **net["vias"]) for _, net, *_ in signal]
    res_fit = fit(res_rows, LAYERS + CUTS, [res for *_, res in signal])
    for layer in LAYERS:
        if cap_fit[layer] <= 0 or res_fit[layer] <= 0:
            sys.exit(f"fit gave no positive value for {layer}: {cap_fit[layer]} F/um, {res_fit[layer]} ohm/um")

    # Length shares, for the flow's single signal and clock values
    def shares(group):
        total = defaultdict(float)
        for _, net, *_ in group:
            for layer, length in net["lengths"].items():
                if layer in LAYERS:
                    total[layer] += length
        whole = sum(total.values())
        return {layer: total[layer] / whole for layer in LAYERS}

    signal_share = shares(signal)
    clock_share = shares(rows["CLOCK"]) if rows["CLOCK"] else signal_share
    def blend(share):
        return (sum(share[layer] * res_fit[layer] for layer in LAYERS),
                sum(share[layer] * cap_fit[layer] for layer in LAYERS))

    # Check on long nets: extracted against the estimate with each table
    def estimate(net, table, key):
        total = sum(length * table[layer][key] for layer, length in net["lengths"].items() if layer in table)
        if key == 0:
            total += sum(count * table[cut] for cut, count in net["vias"].items() if cut in table)
        return total

    derived = {layer: (res_fit[layer] / 1000, cap_fit[layer]) for layer in LAYERS}
    derived.update({cut: res_fit[cut] / 1000 for cut in CUTS})
    lines = []
    lines.append(f"Layout {def_path}, parasitics {spef_path} (nominal rules)")
    lines.append(f"Signal nets fitted: {len(signal)} of {MIN_FIT_LENGTH:.0f} um or more; clock nets: {len(rows['CLOCK'])}")
    lines.append("")
    lines.append(f"{'layer':8} {'share':>6} {'platform C':>11} {'derived C':>10} {'platform R':>11} {'derived R':>10} "
                 f"{'long nets':>9} {'ext/platform':>12} {'ext/derived':>11}")
    for layer in LAYERS:
        single = [(net, cap) for _, net, length, cap, _ in signal
                  if length >= LONG_NET and net["lengths"].get(layer, 0.0) >= SINGLE_LAYER_SHARE * length]
        ratio_platform = [cap / estimate(net, platform, 1) for net, cap in single]
        ratio_derived = [cap / estimate(net, derived, 1) for net, cap in single]
        lines.append(f"{layer:8} {signal_share[layer]:6.3f} {platform[layer][1]:11.4e} {cap_fit[layer]:10.4e} "
                     f"{platform[layer][0]:11.4e} {res_fit[layer] / 1000:10.4e} {len(single):9d} "
                     f"{percentile(ratio_platform, 0.5):12.3f} {percentile(ratio_derived, 0.5):11.3f}")
    lines.append("")
    lines.append("Capacitance in pF/um, resistance in kohm/um; ratios are medians of extracted over estimated")
    lines.append("total capacitance on nets of 300 um or more with 80% of their length on the layer.")
    lines.append("")
    for label, group in (("signal", signal), ("clock", rows["CLOCK"])):
        long_nets = [(net, cap, res) for _, net, length, cap, res in group if length >= LONG_NET]
        if not long_nets:
            lines.append(f"{label}: no nets of {LONG_NET:.0f} um or more")
            continue
        cap_platform = [cap / estimate(net, platform, 1) for net, cap, _ in long_nets]
        cap_derived = [cap / estimate(net, derived, 1) for net, cap, _ in long_nets]
        res_platform = [res / 1000 / estimate(net, platform, 0) for net, _, res in long_nets]
        res_derived = [res / 1000 / estimate(net, derived, 0) for net, _, res in long_nets]
        lines.append(f"{label} nets of {LONG_NET:.0f} um or more: {len(long_nets)}")
        for title, values in (("C extracted/platform", cap_platform), ("C extracted/derived", cap_derived),
                              ("R extracted/platform", res_platform), ("R extracted/derived", res_derived)):
            lines.append(f"  {title:22} median {percentile(values, 0.5):6.3f}  "
                         f"10% {percentile(values, 0.1):6.3f}  90% {percentile(values, 0.9):6.3f}")
    lines.append("")
    lines.append("Resistance ratios count the vias, at the platform's and at the fitted values.")
    lines.append("Via resistance fitted (ohm): " +
                 ", ".join(f"{cut} {res_fit[cut]:.2f}" for cut in CUTS))
    report = "\n".join(lines) + "\n"
    with open(report_path, "w") as handle:
        handle.write(report)
    print(report)

    # Table for the flow
    signal_rc = blend(signal_share)
    clock_rc = blend(clock_share)
    out = []
    out.append("# " + "=" * 76)
    out.append("# layer_rc.tcl")
    out.append("# Wire estimates fitted to extraction, by corner")
    out.append("# " + "=" * 76)
    out.append("")
    out.append(f"# Generated by scripts/derive_layer_rc.py from {def_path.split('/')[-1]} and")
    out.append(f"# {spef_path.split('/')[-1]} (a routed layout and its nominal extraction); do not")
    out.append("# edit. Resistance in kohm/um, capacitance in pF/um, times 1.12 (slow) and")
    out.append("# 0.88 (fast) as the sign-off's corners.")
    out.append(f"# Source: {len(signal)} signal and {len(rows['CLOCK'])} clock nets of "
               f"{MIN_FIT_LENGTH:.0f} um or more.")
    out.append("# A session may load one corner only, so each block checks for its own.")
    for corner, scale in CORNER_SCALE.items():
        out.append("")
        out.append(f"# {corner}")
        out.append(f"if {{ [sta::find_scene {corner}] ne \"NULL\" }} {{")
        for layer in LAYERS:
            out.append(f"  set_layer_rc -corner {corner} -layer {layer:6} -resistance {res_fit[layer] / 1000:.5e} "
                       f"-capacitance {cap_fit[layer] * scale:.5e}")
        for cut in CUTS:
            out.append(f"  set_layer_rc -corner {corner} -via {cut:6}   -resistance {res_fit[cut] / 1000:.5e}")
        out.append(f"  set_wire_rc  -corner {corner} -signal -resistance {signal_rc[0] / 1000:.5e} "
                   f"-capacitance {signal_rc[1] * scale:.5e}")
        out.append(f"  set_wire_rc  -corner {corner} -clock  -resistance {clock_rc[0] / 1000:.5e} "
                   f"-capacitance {clock_rc[1] * scale:.5e}")
        out.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
