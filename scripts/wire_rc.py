#!/usr/bin/env python3
"""Compares estimated wires with extracted ones, net by net and on the worst paths.

    python3 scripts/wire_rc.py nets ESTIMATE_DUMP EXTRACTED_DUMP ESTIMATE_SPEF EXTRACTED_SPEF DEF
    python3 scripts/wire_rc.py paths EXTRACTED_PATHS ESTIMATE_PATHS...

The dumps are written by scripts/wire_rc.tcl (doc/backend.rst, wire
estimates). Exits 1 on a line that it cannot parse or on a path that a dump
lacks.
"""

import math
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
LENGTH_BINS = [(0, 0.001, "one gcell"), (0.001, 20, "under 20 um"), (20, 50, "20 to 50 um"),
               (50, 100, "50 to 100 um"), (100, 150, "100 to 150 um"), (150, 1e9, "over 150 um")]


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# spef
def read_spef(path):
    names, nets = {}, {}
    scale = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                parts = line.split()
                scale[parts[0]] = float(parts[1]) * UNITS[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.strip():
                        if names:
                            break
                        continue
                    key, _, value = line.strip().partition(" ")
                    if not key.startswith("*") or not value:
                        raise ParseError(f"{path}: name map line {line!r}")
                    names[key] = plain(value)
            elif line.startswith("*D_NET"):
                if len(scale) != 2:
                    raise ParseError(f"{path}: units missing ahead of {line.strip()}")
                own = expand(line.split()[1], names)
                nets[own] = read_net(path, lines, names, scale, own)
    return nets


def expand(token, names):
    head, colon, pin = token.rpartition(":")
    if not colon:
        return plain(names.get(token, token))
    return plain(names.get(head, head)) + ":" + pin


def read_net(path, lines, names, scale, own):
    section, driver = None, None
    loads, pins = [], set()
    node_cap, edges = defaultdict(float), defaultdict(list)
    net = {"ground": 0.0, "coupling": 0.0, "r": 0.0, "far_coupling": 0.0, "near_coupling": 0.0, "sinks": {}}
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "*END":
            break
        if parts[0] in ("*CONN", "*CAP", "*RES"):
            section = parts[0]
        elif section == "*CONN" and parts[0] in ("*I", "*P") and len(parts) >= 3:
            node = expand(parts[1], names)
            pins.add(node)
            if parts[2] == "O" or (parts[0] == "*P" and parts[2] == "I"):
                driver = node
            else:
                loads.append(node)
        elif section == "*CAP" and len(parts) == 3:
            value = float(parts[2]) * scale["*C_UNIT"]
            node_cap[expand(parts[1], names)] += value
            net["ground"] += value
        elif section == "*CAP" and len(parts) == 4:
            value = float(parts[3]) * scale["*C_UNIT"]
            node = next((n for n in (expand(parts[1], names), expand(parts[2], names))
                         if n.startswith(own + ":") or n in pins), None)
            if node is None:
                raise ParseError(f"{path}: coupling on neither node of {own}: {line.strip()}")
            node_cap[node] += value
            net["coupling"] += value
            net.setdefault("coupling_at", defaultdict(float))[node] += value
        elif section == "*RES" and len(parts) == 4:
            a, b = expand(parts[1], names), expand(parts[2], names)
            value = float(parts[3]) * scale["*R_UNIT"]
            edges[a].append((b, value))
            edges[b].append((a, value))
            net["r"] += value
        else:
            raise ParseError(f"{path}: {own}: unparsed line {line.strip()!r}")
    if driver is None or driver not in edges:
        return net

    # tree from the driver; Elmore delay on the wire capacitance alone
    parent, order = {driver: (None, 0.0)}, [driver]
    for node in order:
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += node_cap[node]
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    coupling_at = net.pop("coupling_at", {})
    path_r, delay = {driver: 0.0}, {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        path_r[node] = path_r[up] + value
        delay[node] = delay[up] + value * downstream[node] * 1e-3
        if value > 100.0:
            net["far_coupling"] += coupling_at.get(node, 0.0)
            net["near_coupling"] += coupling_at.get(up, 0.0)
    for load in loads:
        if load in path_r:
            net["sinks"][load.replace(":", "/")] = (path_r[load], delay[load])
    return net


# def
def read_def_wires(path):
    nets, via_cuts = {}, {}
    scale, section, current = None, None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith(("VIAS ", "NETS ")):
                section = text.split()[0]
            elif text.startswith(("END VIAS", "END NETS")):
                section = None
            elif section == "VIAS" and text.startswith("- "):
                via_cuts[text.split()[1]] = via_shape(text)
            elif section == "NETS" and text.startswith("- "):
                current = {"length": defaultdict(float), "vias": defaultdict(int)}
                nets[plain(text.split()[1])] = current
            elif section == "NETS" and current is not None:
                for piece in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
                    wire_piece(piece, current, scale, via_cuts)
    return nets


def via_shape(text):
    parts = text.split()
    if "ROWCOL" in parts:
        at = parts.index("ROWCOL")
        return parts[parts.index("LAYERS") + 2], int(parts[at + 1]) * int(parts[at + 2])
    cuts = [parts[i + 1] for i, part in enumerate(parts) if part == "RECT" and parts[i + 1].startswith("V")]
    if not cuts:
        raise ParseError(f"via without cuts: {text}")
    return cuts[0], len(cuts)


def wire_piece(piece, current, scale, via_cuts):
    tokens = piece.replace(";", " ").split()
    layer, points, index = tokens[0], [], 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            break
        elif token == "TAPER":
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
        else:
            if token in via_cuts:
                cut, count = via_cuts[token]
            else:
                match = re.match(r"VIA(\d)\d", token, re.I)
                if not match:
                    raise ParseError(f"unknown via {token!r}")
                cut, count = f"V{match.group(1)}", 1
            current["vias"][cut] += count
            index += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        current["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale


# dumps of scripts/wire_rc.tcl
def read_dump(path):
    nets, current = {}, None
    with open(path) as handle:
        header = handle.readline().split()
        if not header or header[0] != "layers":
            raise ParseError(f"{path}: no layer line")
        dbu, layers = float(header[1]), header[2:]
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "N" and len(parts) == 3 + len(layers):
                current = {"clock": parts[2] == "1", "driver": None, "loads": {},
                           "guide": {layer: float(v) / dbu for layer, v in zip(layers, parts[3:])}}
                nets[plain(parts[1])] = current
            elif parts and parts[0] in ("D", "L") and len(parts) == 6 and current is not None:
                values = [float(v) for v in parts[2:]]
                if parts[0] == "D":
                    current["driver"] = (plain(parts[1]), values)
                else:
                    current["loads"][plain(parts[1])] = values
            else:
                raise ParseError(f"{path}: unparsed line {line.strip()!r}")
    return nets


def wire_delays(net):
    (_, (rise, fall, _, _)) = net["driver"]
    return {pin: ((v[0] - rise + v[1] - fall) / 2, max(v[2], v[3])) for pin, v in net["loads"].items()}


def match_nets(estimate_dump, extracted_dump, estimate_spef, extracted_spef, def_path):
    estimate, extracted = read_dump(estimate_dump), read_dump(extracted_dump)
    estimate_rc, extracted_rc = read_spef(estimate_spef), read_spef(extracted_spef)
    routed = read_def_wires(def_path)
    rows, skipped = [], defaultdict(int)
    for name, net in estimate.items():
        other = extracted.get(name)
        if other is None or net["driver"] is None or not net["loads"]:
            skipped["no driver, no load or not in the routed netlist"] += 1
        elif other["driver"] is None or other["driver"][0] != net["driver"][0] or set(other["loads"]) != set(net["loads"]):
            skipped["pins differ"] += 1
        elif name not in estimate_rc or name not in extracted_rc:
            skipped["no parasitics"] += 1
        else:
            wires = routed.get(name, {"length": {}, "vias": {}})
            rows.append({"name": name, "clock": net["clock"], "guide": net["guide"],
                         "route": wires["length"], "vias": wires["vias"],
                         "estimate": estimate_rc[name], "extracted": extracted_rc[name],
                         "delay_estimate": wire_delays(net), "delay_extracted": wire_delays(other)})
    return rows, skipped


def summary(rows):
    total = defaultdict(float)
    for row in rows:
        estimate, extracted = row["estimate"], row["extracted"]
        total["nets"] += 1
        total["guide"] += sum(row["guide"].values())
        total["route"] += sum(row["route"].values())
        total["c_estimate"] += estimate["ground"] + estimate["coupling"]
        total["c_extracted"] += extracted["ground"] + extracted["coupling"]
        total["coupling"] += extracted["coupling"]
        total["r_estimate"] += estimate["r"]
        total["r_extracted"] += extracted["r"]
        for pin, (delay, slew) in row["delay_estimate"].items():
            other_delay, other_slew = row["delay_extracted"][pin]
            if all(math.isfinite(v) and abs(v) < 1e6 for v in (delay, slew, other_delay, other_slew)):
                total["sinks"] += 1
                total["delay_estimate"] += delay
                total["delay_extracted"] += other_delay
                total["slew_estimate"] += slew
                total["slew_extracted"] += other_slew
    return total


def ratio(a, b):
    return a / b if b else math.nan


HEADER = ("| group | nets | guide mm | route/guide | C est pF | C ext pF | C ext/est | coupling share "
          "| R ext/est | wire delay ext/est | slew est ps | slew ext ps |")


def table_line(label, t):
    sinks = max(t["sinks"], 1)
    return (f"| {label} | {int(t['nets'])} | {t['guide'] / 1000:.1f} | {ratio(t['route'], t['guide']):.3f} "
            f"| {t['c_estimate'] / 1000:.2f} | {t['c_extracted'] / 1000:.2f} | {ratio(t['c_extracted'], t['c_estimate']):.3f} "
            f"| {ratio(t['coupling'], t['c_extracted']):.2f} | {ratio(t['r_extracted'], t['r_estimate']):.3f} "
            f"| {ratio(t['delay_extracted'], t['delay_estimate']):.3f} "
            f"| {t['slew_estimate'] / sinks:.1f} | {t['slew_extracted'] / sinks:.1f} |")


def main_layer(row):
    layer, length = max(row["guide"].items(), key=lambda item: item[1])
    return layer if length > 0 else "none"


def fit(rows, columns, target):
    matrix = np.array([columns(row) for row in rows], dtype=float)
    values = np.array([target(row) for row in rows])
    solution = np.linalg.lstsq(matrix, values, rcond=None)[0]
    return solution, float(np.sqrt(np.mean((matrix @ solution - values) ** 2)))


def nets_report(args):
    rows, skipped = match_nets(*args)
    signal = [row for row in rows if not row["clock"]]
    clock = [row for row in rows if row["clock"]]
    print(f"matched nets: {len(rows)}; skipped: {dict(skipped) or 'none'}\n")

    print("Signal nets by the main layer of their guides\n\n" + HEADER)
    groups = defaultdict(list)
    for row in signal:
        groups[main_layer(row)].append(row)
    for key in ["none"] + LAYERS:
        if groups[key]:
            print(table_line(key, summary(groups[key])))
    print(table_line("all", summary(signal)))

    print("\nSignal nets by guide length\n\n" + HEADER)
    for low, high, label in LENGTH_BINS:
        part = [row for row in signal if low <= sum(row["guide"].values()) < high]
        if part:
            print(table_line(label, summary(part)))

    print("\nClock nets\n\n" + HEADER)
    for label, test in (("leaf", lambda names: any(n.endswith(("/CLK", "/clk")) for n in names)),
                        ("trunk", lambda names: not any(n.endswith(("/CLK", "/clk")) for n in names))):
        part = [row for row in clock if test(row["delay_extracted"])]
        for length_label, keep in (("under 50 um", lambda g: g < 50), ("50 um and over", lambda g: g >= 50)):
            chosen = [row for row in part if keep(sum(row["guide"].values()))]
            if chosen:
                print(table_line(f"{label}, {length_label}", summary(chosen)))

    print("\nPer-unit values of the extraction, fitted on routed lengths and via cuts (signal nets)\n")
    routed = lambda row: [row["route"].get(layer, 0.0) for layer in LAYERS] + [row["vias"].get(v, 0) for v in VIAS]
    for label, target in (("C fF/um, fF/cut", lambda row: row["extracted"]["ground"] + row["extracted"]["coupling"]),
                          ("coupling fF/um, fF/cut", lambda row: row["extracted"]["coupling"]),
                          ("R ohm/um, ohm/cut", lambda row: row["extracted"]["r"])):
        solution, rms = fit(signal, routed, target)
        print(f"{label}: " + " ".join(f"{n} {v:.4g}" for n, v in zip(LAYERS + VIAS, solution)) + f" (rms {rms:.3g})")

    print("\nExtracted capacitance fitted on guide lengths (fF/um)\n")
    guides = lambda row: [row["guide"].get(layer, 0.0) for layer in LAYERS]
    c_extracted = lambda row: row["extracted"]["ground"] + row["extracted"]["coupling"]
    for label, part in (("signal", signal), ("signal, 50 um and over", [r for r in signal if sum(r["guide"].values()) >= 50]),
                        ("clock", clock)):
        solution, rms = fit(part, guides, c_extracted)
        print(f"{label}: " + " ".join(f"{n} {v:.4f}" for n, v in zip(LAYERS, solution)) + f" (rms {rms:.3f} fF)")

    far = sum(row["extracted"]["far_coupling"] for row in rows)
    near = sum(row["extracted"]["near_coupling"] for row in rows)
    print(f"\ncoupling on extracted resistors over 100 ohm: {far / 1000:.1f} pF at the end away from the driver, "
          f"{near / 1000:.1f} pF at the end towards it")


# paths
def read_paths(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "P" and len(parts) == 6:
                paths[int(parts[1])] = {"slack": float(parts[2]), "clock": float(parts[3]),
                                        "start": parts[4], "end": parts[5], "arrival": math.nan}
            elif parts and parts[0] == "Q" and len(parts) == 5:
                paths[int(parts[1])]["arrival"] = float(parts[3])
            elif parts and parts[0] == "M" and len(parts) == 2:
                paths[int(parts[1])] = None
            else:
                raise ParseError(f"{path}: unparsed line {line.strip()!r}")
    return paths


def paths_report(args):
    reference = read_paths(args[0])
    runs = [(name, read_paths(name)) for name in args[1:]]
    if not reference:
        raise ParseError(f"{args[0]}: no paths")
    print("| # | endpoint | launch clock ext | arrival ext | " +
          " | ".join(f"arrival {name} | error" for name, _ in runs) + " |")
    errors = {name: defaultdict(list) for name, _ in runs}
    unclocked = {name: [] for name, _ in runs}
    for index in sorted(reference):
        path = reference[index]
        cells = [str(index), path["end"], f"{path['clock']:.1f}", f"{path['arrival']:.1f}"]
        for name, paths in runs:
            other = paths.get(index)
            if other is None or other["start"] != path["start"] or other["end"] != path["end"]:
                raise ParseError(f"{name}: path {index} to {path['end']} is missing")
            cells += [f"{other['arrival']:.1f}", f"{other['arrival'] - path['arrival']:+.1f}"]
            errors[name]["arrival"].append(other["arrival"] - path["arrival"])
            errors[name]["relative"].append(100 * (other["arrival"] - path["arrival"]) / path["arrival"])
            if math.isnan(path["clock"]) or math.isnan(other["clock"]):
                unclocked[name].append(index)
                continue
            errors[name]["launch clock"].append(other["clock"] - path["clock"])
            errors[name]["data path"].append((other["arrival"] - other["clock"]) - (path["arrival"] - path["clock"]))
        print("| " + " | ".join(cells) + " |")
    print()
    for name, _ in runs:
        for key, values in errors[name].items():
            unit = "%" if key == "relative" else "ps"
            mean = sum(values) / len(values)
            rms = math.sqrt(sum(v * v for v in values) / len(values))
            print(f"{name}: {key} error mean {mean:+.1f} rms {rms:.1f} worst {max(values, key=abs):+.1f} {unit}")
        if unclocked[name]:
            print(f"{name}: paths without a launching clock pin, left out of the launch clock and data path: "
                  f"{' '.join(str(index) for index in unclocked[name])}")


def main(argv):
    try:
        if len(argv) == 6 and argv[0] == "nets":
            nets_report(argv[1:])
        elif len(argv) >= 3 and argv[0] == "paths":
            paths_report(argv[1:])
        else:
            print(__doc__, file=sys.stderr)
            return 2
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
