#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py  Per-layer wire RC fitted to extracted nets
# ==============================================================================

import argparse
import os
import re
import sys
import time

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Routed lengths from the DEF
# ------------------------------------------------------------------------------

def read_def(path):
    units = None
    via_cut = {}
    nets = {}
    section = None
    name = None
    use = "SIGNAL"
    lengths = None
    vias = None

    def close_net():
        if name is not None:
            nets[name] = (use, lengths, vias)

    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as file:
        for line in file:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue

            if section == "VIAS":
                if text.startswith("END VIAS"):
                    section = None
                elif text.startswith("- "):
                    via_name = text.split()[1]
                elif text.startswith("+ RECT"):
                    layer = text.split()[2]
                    if layer.startswith(("Via", "Cont", "TopVia")):
                        via_cut[via_name] = layer
                continue

            if text.startswith("END NETS"):
                close_net()
                break
            if text.startswith("- "):
                close_net()
                name = plain(text.split()[1])
                use = "SIGNAL"
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = dict.fromkeys(CUTS, 0)
            if "+ USE" in text:
                use = text.split("+ USE")[1].split()[0]
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            rest = rest.rstrip(" ;")
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = point.findall(rest)
            tail = point.sub("", rest).split()
            if len(points) >= 2 and layer in lengths:
                x, y = float(points[0][0]), float(points[0][1])
                for px, py in points[1:]:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    lengths[layer] += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
            if tail:
                cut = via_cut.get(tail[0])
                if cut is None:
                    found = re.match(r"(Via\d|TopVia\d|Cont)", tail[0], re.IGNORECASE)
                    cut = found.group(1).capitalize() if found else None
                if cut in vias:
                    vias[cut] += 1

    if units is None or not nets:
        fail(f"{path}: no units or no routed nets")
    for use, lengths, vias in nets.values():
        for layer in LAYERS:
            lengths[layer] /= units
    return nets


# ------------------------------------------------------------------------------
# Extracted totals from the SPEF
# ------------------------------------------------------------------------------

UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    name_map = {}
    totals = {}
    c_unit = r_unit = None
    name = None
    in_res = False
    in_map = False
    with open(path) as file:
        for line in file:
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1]
                    continue
                if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                    in_map = False
                else:
                    continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                name = plain(name_map.get(key, key))
                totals[name] = [float(fields[2]) * c_unit, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                name = None
            elif in_res and name is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[name][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not totals:
        fail(f"{path}: no units or no nets")
    return totals


# ------------------------------------------------------------------------------
# Least squares
# ------------------------------------------------------------------------------

def solve(matrix, values):
    # Relative residuals, so that the many short nets and the few long ones
    # weigh alike in the fit
    weight = 1.0 / np.maximum(values, 1e-9)
    solution, *_ = np.linalg.lstsq(matrix * weight[:, None], values * weight, rcond=None)
    predicted = matrix @ solution
    error = np.abs(predicted - values) / values
    return solution, float(np.median(error)), float(np.percentile(error, 90))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="run name for the header")
    parser.add_argument("--min-length", type=float, default=20.0)
    options = parser.parse_args()
    for path in (options.def_file, options.spef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    nets = read_def(options.def_file)
    totals = read_spef(options.spef)

    rows = {"SIGNAL": [], "CLOCK": []}
    for name, (use, lengths, vias) in nets.items():
        if use not in rows or name not in totals:
            continue
        length = sum(lengths.values())
        capacitance, resistance = totals[name]
        if length < options.min_length or capacitance <= 0 or resistance <= 0:
            continue
        rows[use].append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS] +
                         [capacitance, resistance])
    signal = np.array(rows["SIGNAL"])
    clock = np.array(rows["CLOCK"])
    if len(signal) < 1000 or len(clock) < 20:
        fail(f"too few matched nets ({len(signal)} signal, {len(clock)} clock)")
    every = np.vstack([signal, clock])
    layer_count = len(LAYERS)
    columns = layer_count + len(CUTS)

    # Capacitance per layer, pF/um
    layer_cap, cap_median, cap_p90 = solve(every[:, :layer_count], every[:, -2])

    # Resistance per layer, ohm/um, and per cut, ohm, in one solve
    wire_and_via_res, res_median, res_p90 = solve(every[:, :columns], every[:, -1])
    layer_res = wire_and_via_res[:layer_count]
    via_res = wire_and_via_res[layer_count:]

    for value, what in [(layer_cap, "layer capacitance"), (layer_res, "layer resistance"),
                        (via_res, "via resistance")]:
        if np.any(value <= 0):
            fail(f"a fitted {what} is not positive: {value}")

    # One value per um of route, as set_wire_rc takes it. The placement
    # estimate has no vias, so their resistance is spread over the length.
    def wire_rc(rows):
        length = rows[:, :layer_count].sum(axis=1, keepdims=True)
        cap, *_ = solve(length, rows[:, -2])
        res, *_ = solve(length, rows[:, -1])
        return float(res[0]), float(cap[0])

    signal_rc = wire_rc(signal)
    clock_rc = wire_rc(clock)

    lines = [
        "# " + "=" * 78,
        "# layer_rc.tcl  Per-layer wire RC fitted to this block",
        "# " + "=" * 78,
        "",
        f"# Generated by flow/rc_fit.py from run {options.run}, {time.strftime('%Y-%m-%d', time.gmtime())}",
        f"# DEF  {options.def_file}",
        f"# SPEF {options.spef}",
        f"# Nets {len(signal)} signal and {len(clock)} clock, at least {options.min_length:g} um long",
        f"# Residual of total C  median {100 * cap_median:.1f} %, 90th percentile {100 * cap_p90:.1f} %",
        f"# Residual of total R  median {100 * res_median:.1f} %, 90th percentile {100 * res_p90:.1f} %",
        "# Units as set_layer_rc takes them from the Liberty: kohm/um, kohm a cut and pF/um",
        "",
        "# " + "-" * 78,
        "# Routing layers",
        "# " + "-" * 78,
        "",
    ]
    for layer, res, cap in zip(LAYERS, layer_res, layer_cap):
        lines.append(f"set_layer_rc -layer {layer:<7} -resistance {res / 1e3:.5e} -capacitance {cap:.5e}")
    lines += ["", "# Vias"]
    for cut, ohms in zip(CUTS, via_res):
        lines.append(f"set_layer_rc -via {cut:<4} -resistance {ohms / 1e3:.5e}")
    lines += [
        "",
        "# " + "-" * 78,
        "# Placement estimates",
        "# " + "-" * 78,
        "",
        f"set_wire_rc -signal -resistance {signal_rc[0] / 1e3:.5e} -capacitance {signal_rc[1]:.5e}",
        f"set_wire_rc -clock  -resistance {clock_rc[0] / 1e3:.5e} -capacitance {clock_rc[1]:.5e}",
        "",
    ]
    with open(options.out, "w") as file:
        file.write("\n".join(lines))

    print(f"rc_fit: {len(signal)} signal and {len(clock)} clock nets")
    print(f"{'layer':8} {'ohm/um':>8} {'fF/um':>8}")
    for layer, res, cap in zip(LAYERS, layer_res, layer_cap):
        print(f"{layer:8} {res:8.4f} {cap * 1e3:8.4f}")
    for cut, ohms in zip(CUTS, via_res):
        print(f"{cut:8} {ohms:8.3f} ohm a cut")
    print(f"{'signal':8} {signal_rc[0]:8.4f} {signal_rc[1] * 1e3:8.4f}")
    print(f"{'clock':8} {clock_rc[0]:8.4f} {clock_rc[1] * 1e3:8.4f}")
    print(f"C residual median {100 * cap_median:.1f} %, R residual median {100 * res_median:.1f} %")


if __name__ == "__main__":
    main()
