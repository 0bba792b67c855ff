"""usage: openroad -python scripts/check_floorplan.py LEVEL DATABASE [SETTINGS_DIR]"""

import glob
import json
import math
import os
import re
import sys

import odb

TARGETS = {
    "ldpc_part": {
        "utilization": (0.50, 0.56),
        "pin_channel_um": (9.0, 12.0),
        "signal_layers": "M2-M6",
        "clock_layers": "M4-M6",
        "top_pin_layer": "M6",
        "supply_pin_layer": "M6",
        "scan_chains": range(0, 16),
    },
    "bicm_top": {
        "partition_gap_um": (8.0, 12.0),
        "south_band_um": (50.0, 100.0),
        "signal_layers": "M2-M7",
        "clock_layers": "M6-M7",
        "top_pin_layer": "M7",
        "supply_pin_layer": "M9",
        "scan_chains": range(96, 115),
    },
}
THREADS = 8
TAP_REACH_UM = 30.0
REPEATER_CHANNEL_CELLS = r"(spare_\S+ |\S+ (BUF|INV|HB)\w+_ASAP7_75t_\w+$|TAP_\S+ TAPCELL)"
SLVT_SHARE = 0.32
EDGE_TOLERANCE_UM = 0.05
PASS_THROUGH = ("BUF", "INV", "HB", "DLL", "DHL")
MAX_CHAIN = 1000
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / DBU


def close(a, b):
    return abs(a - b) <= EDGE_TOLERANCE_UM


def layer_index(name):
    return LAYER_ORDER.index(name)


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def pin_box(bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return box_um(shape), shape.getTechLayer().getName()
    return None, None


def read_settings(folder):
    settings = {}
    files = sorted(glob.glob(os.path.join(folder, "settings.*.json")))
    if not files:
        print(f"cannot run: no settings.*.json in {folder}")
        os._exit(2)
    for path in files:
        with open(path) as handle:
            stage = os.path.basename(path).split(".")[1]
            for key, value in json.load(handle).items():
                settings[f"{stage}.{key}"] = value
    return settings


def check_settings(level, settings):
    target = TARGETS[level]
    for key, value in settings.items():
        if key.endswith(".threads"):
            check(int(value) == THREADS, f"setting {key} is {value}, not {THREADS}")
        if key.endswith(".signal_layers"):
            check(value == target["signal_layers"], f"setting {key} is {value}, not {target['signal_layers']}")
        if key.endswith(".clock_layers"):
            check(value == target["clock_layers"], f"setting {key} is {value}, not {target['clock_layers']}")
    for needed in ("floorplan.threads", "global_place.threads", "global_place.signal_layers"):
        check(needed in settings, f"setting {needed} is missing")
    if level == "ldpc_part":
        value = float(settings.get("floorplan.target_utilization", -1))
        check(math.isclose(value, 0.53), f"target utilization is {value}, not 0.53")


def instances(block):
    macros, cells, taps = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() == "CORE_WELLTAP":
            taps.append(inst)
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            cells.append(inst)
    return macros, cells, taps


def check_macros_legal(macros, core):
    boxes = []
    for inst in macros:
        box = box_um(inst.getBBox())
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
              and box[3] <= core[3] + 1e-6, f"{name} lies outside the core")
        boxes.append((name, box))
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            check(not boxes_overlap(a, b), f"{name_a} overlaps {name_b}")
    return dict(boxes)


def check_utilization(level, block, macros, cells, taps, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in macros + cells + taps:
        master = inst.getMaster()
        used += um(master.getWidth()) * um(master.getHeight())
    utilization = used / core_area
    print(f"utilization {utilization:.3f} (cells, taps and macros over the core)")
    if "utilization" in TARGETS[level]:
        low, high = TARGETS[level]["utilization"]
        check(low <= utilization <= high, f"utilization {utilization:.3f} is outside {low} to {high}")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(len(cells), 1)
    print(f"SLVT share {share:.3f} of {len(cells)} cells")
    check(share <= SLVT_SHARE, f"SLVT share {share:.3f} is above {SLVT_SHARE}")


def legalized(block, cells):
    rows = {}
    for row in block.getRows():
        x, y = row.getOrigin()
        rows[y] = (x, row.getSite().getWidth())
    for inst in cells:
        x, y = inst.getLocation()
        if y not in rows or (x - rows[y][0]) % rows[y][1]:
            return False
    return True


# After legalization no cell may touch a keep-out. After global placement
# legalization still has to move cells, so at most 2% of the cell area may.
def check_keepouts(cells, keepouts, legal):
    hits = []
    for inst in cells:
        if not inst.isPlaced():
            continue
        box = box_um(inst.getBBox())
        for name, area, *allowed in keepouts:
            if allowed and re.match(allowed[0], inst.getName() + " " + inst.getMaster().getName()):
                continue
            if boxes_overlap(box, area):
                hits.append((inst, name))
                break
    if legal:
        for inst, name in hits[:5]:
            failures.append(f"{inst.getName()} lies in {name}")
        check(not hits, f"{len(hits)} standard cells lie in keep-out areas")
    else:
        total = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
        inside = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i, _ in hits)
        share = inside / max(total, 1e-9)
        print(f"global placement: {len(hits)} cells, {100 * share:.2f}% of the cell area, in keep-outs")
        check(share <= 0.02, f"{100 * share:.2f}% of the cell area lies in keep-outs, over 2%")
    return {inst.getName() for inst, _ in hits}


def check_taps(cells, taps, row_height, legal, excused=()):
    rows = {}
    for tap in taps:
        x, y = tap.getLocation()
        rows.setdefault(round(um(y) / row_height), []).append(um(x))
    for xs in rows.values():
        xs.sort()
    far = 0
    unrowed = 0
    for inst in cells:
        if not inst.isPlaced() or inst.getName() in excused:
            continue
        x, y = inst.getLocation()
        row = round(um(y) / row_height)
        reach = math.inf
        for neighbour in (row - 1, row, row + 1):
            for tap_x in rows.get(neighbour, []):
                reach = min(reach, abs(tap_x - um(x)))
        if not legal and math.isinf(reach):
            unrowed += 1
            continue
        if reach > TAP_REACH_UM:
            far += 1
            if far <= 5:
                failures.append(f"{inst.getName()} is {reach:.1f} um from a tap")
    check(far == 0, f"{far} cells lie beyond {TAP_REACH_UM} um of a tap")
    if not legal:
        print(f"global placement: {unrowed} more cells lie off the rows")
        check(unrowed <= 0.01 * len(cells), f"{unrowed} cells lie off the rows, over 1%")


def check_pin_layers(level, block):
    target = TARGETS[level]
    top = layer_index(target["top_pin_layer"])
    for bterm in block.getBTerms():
        kind = bterm.getSigType()
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if kind in ("POWER", "GROUND"):
                    check(layer == target["supply_pin_layer"],
                          f"supply pin {bterm.getName()} on {layer}, not {target['supply_pin_layer']}")
                else:
                    check(layer_index(layer) <= top, f"pin {bterm.getName()} on {layer}, above {target['top_pin_layer']}")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    check(len(supplies) >= 2 and all(b.getBPins() for b in supplies), "supply pins are missing")


def check_supply_connections(block):
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins += 1
    check(open_pins == 0, f"{open_pins} supply pins are not connected")


def signal_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm)
        if not check(box is not None, f"pin {bterm.getName()} is not placed"):
            continue
        pins[bterm.getName()] = box
    return pins


def edge_of(box, die):
    if close(box[1], die[1]):
        return "south"
    if close(box[3], die[3]):
        return "north"
    if close(box[0], die[0]):
        return "west"
    if close(box[2], die[2]):
        return "east"
    return "inside"


def centre_x(box):
    return (box[0] + box[2]) / 2


def bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def next_scan_flop(net, seen):
    # the next SI is found through buffers, inverters, hold buffers and lockup
    # latches; a flop's output also feeds its logic through buffers, so every
    # such branch is searched, not only the last one found
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                if inst.getName() not in seen:
                    return inst
                continue
            if master.startswith(PASS_THROUGH) and len(visited) < 64:
                queue.extend(i.getNet() for i in inst.getITerms() if i.isOutputSignal())
    return None


def clock_port(inst):
    # the clock port behind a flop, through buffers and clock gates
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return None


def check_scan(level, block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        notes.append("scan is not stitched yet (no scan flops), so chain limits were not applied")
        return
    chains = []
    domains = {}
    for bterm in block.getBTerms():
        base, index = bit(bterm.getName())
        if base != "scan_in" or index not in TARGETS[level]["scan_chains"]:
            continue
        length = 0
        net = bterm.getNet()
        seen = set()
        domain = None
        while net is not None:
            step = next_scan_flop(net, seen)
            if step is None:
                break
            if domain is None:
                domain = clock_port(step)
            seen.add(step.getName())
            length += 1
            out = step.findITerm("QN")
            net = out.getNet() if out else None
        # a port that reaches no flop carries no chain
        if not length:
            continue
        chains.append(length)
        domains.setdefault(domain, []).append(length)
    expected = len(TARGETS[level]["scan_chains"])
    check(len(chains) == expected, f"{len(chains)} scan chains, not {expected}")
    check(sum(chains) == len(scan_flops), f"chains hold {sum(chains)} of {len(scan_flops)} scan flops")
    if chains:
        print(f"scan: {len(chains)} chains, {sum(chains)} of {len(scan_flops)} scan flops, "
              f"{min(chains)} to {max(chains)} a chain")
        check(max(chains) <= MAX_CHAIN, f"longest chain {max(chains)} is over {MAX_CHAIN}")
        # chains of one clock domain are balanced to within one flop
        for domain, lengths in sorted(domains.items(), key=lambda item: str(item[0])):
            limit = math.ceil(sum(lengths) / len(lengths)) + 1
            check(max(lengths) <= limit,
                  f"longest {domain} chain {max(lengths)} is over {limit} ({len(lengths)} chains)")


def check_part(block, macros, cells, core, die, settings):
    target = TARGETS["ldpc_part"]
    boxes = check_macros_legal(macros, core)
    masters = {inst.getName(): inst.getMaster().getName() for inst in macros}
    orients = {inst.getName(): inst.getOrient() for inst in macros}
    wide = sorted((n for n in boxes if masters[n] == "fakeram_256x128"), key=lambda n: boxes[n][0])
    small = [n for n in boxes if masters[n] == "fakeram_256x64"]
    check(len(wide) == 10 and len(small) == 3, f"{len(wide)} wide and {len(small)} small SRAMs, not 10 and 3")

    # north row of mirrored pairs
    keepouts = []
    for index, name in enumerate(wide):
        box = boxes[name]
        check(close(box[3], core[3]), f"{name} is not flush with the north core edge")
        expected = "MY" if index % 2 == 0 else "R0"
        check(orients[name] == expected, f"{name} is {orients[name]}, not {expected}")
        if index % 2 == 1:
            west = boxes[wide[index - 1]]
            gap = box[0] - west[2]
            low, high = target["pin_channel_um"]
            check(low <= gap <= high, f"pin channel west of {name} is {gap:.2f} um")
            keepouts.append((f"the pin channel west of {name}", (west[2], box[1], box[0], box[3])))
        elif index > 0:
            check(close(box[0], boxes[wide[index - 1]][2]), f"{name} does not abut its western neighbour")
    if wide:
        check(close(boxes[wide[0]][0], core[0]), "the SRAM row does not start at the west core edge")

    # south corners
    def find(suffix):
        for name in small:
            if name.startswith(suffix + "/"):
                return name
        failures.append(f"no SRAM {suffix}")
        return None

    sched0, sched1, hd = find("u_sched0"), find("u_sched1"), find("u_hd")
    if sched0 and sched1 and hd:
        a, b, h = boxes[sched0], boxes[sched1], boxes[hd]
        check(close(a[0], core[0]) and close(a[1], core[1]), "u_sched0 is not in the south-west corner")
        check(close(b[1], core[1]), "u_sched1 is not on the south core edge")
        check(orients[sched0] == "MY" and orients[sched1] == "R0", "the schedule SRAMs do not face each other")
        low, high = target["pin_channel_um"]
        check(low <= b[0] - a[2] <= high, f"schedule pin channel is {b[0] - a[2]:.2f} um")
        keepouts.append(("the schedule pin channel", (a[2], a[1], b[0], a[3])))
        check(close(h[2], core[2]) and close(h[1], core[1]), "u_hd is not in the south-east corner")
        check(orients[hd] == "R0", "u_hd does not face west")
    for name, box in boxes.items():
        keepouts.append((name, box))

    # pins on the south edge, lanes in order, clock at the centre
    pins = signal_pins(block)
    for name, box in pins.items():
        check(edge_of(box, die) == "south", f"pin {name} is not on the south edge")
    if "clk" in pins:
        middle = (die[0] + die[2]) / 2
        check(abs(centre_x(pins["clk"]) - middle) <= 1.0, "clk is not at the centre of the south edge")
    lanes = []
    for lane in range(15):
        xs = [centre_x(pins[f"{bus}[{8 * lane + b}]"]) for bus in ("sh_out_data", "sh_in_data") for b in range(8)
              if f"{bus}[{8 * lane + b}]" in pins]
        if check(len(xs) == 16, f"lane {lane} lacks shift pins"):
            lanes.append(sum(xs) / len(xs))
    check(lanes == sorted(lanes), "shift pins are not in lane order")
    if sched1:
        for name, box in pins.items():
            if bit(name)[0] in ("scan_in", "scan_out", "scan_en", "test_mode"):
                check(box[2] <= boxes[sched1][2], f"scan pin {name} is not under the schedule SRAMs")
    return keepouts


def check_top(block, macros, cells, core, die):
    target = TARGETS["bicm_top"]
    boxes = check_macros_legal(macros, core)
    parts = sorted(boxes, key=lambda n: boxes[n][0])
    check(parts == [f"u_part{p}" for p in range(6)], f"partitions west to east are {parts}")
    for index, name in enumerate(parts):
        box = boxes[name]
        check(close(box[3], core[3]), f"{name} is not flush with the north core edge")
        if index:
            gap = box[0] - boxes[parts[index - 1]][2]
            low, high = target["partition_gap_um"]
            check(low <= gap <= high, f"gap west of {name} is {gap:.2f} um")
    if len(parts) != 6:
        return [(n, boxes[n]) for n in parts]
    band = min(boxes[n][1] for n in parts) - core[1]
    low, high = target["south_band_um"]
    check(low <= band <= high, f"south band is {band:.1f} um")
    keepouts = [(n, boxes[n]) for n in parts]
    # the LLR input's channel holds its repeaters, its taps and the spare
    # groups that cover them
    for index in range(1, 6):
        west, east = boxes[parts[index - 1]], boxes[parts[index]]
        area = (west[2], east[1], east[0], east[3])
        if index == 3:
            keepouts.append((f"the channel west of {parts[index]}", area, REPEATER_CHANNEL_CELLS))
        else:
            keepouts.append((f"the channel west of {parts[index]}", area))
    check_top_pins(block, boxes, die)
    return keepouts


def check_top_pins(block, boxes, die):
    pins = signal_pins(block)
    middle = (die[0] + die[2]) / 2
    channel = (boxes["u_part2"][2], boxes["u_part3"][0])
    for name, box in pins.items():
        base, index = bit(name)
        edge = edge_of(box, die)
        check(edge in ("north", "south"), f"pin {name} is on the {edge} edge")
        x = centre_x(box)
        if base.startswith("in_"):
            check(edge == "north" and channel[0] <= x <= channel[1],
                  f"pin {name} is not on the north edge above the channel between u_part2 and u_part3")
        elif base.startswith("out_"):
            check(edge == "south" and x < middle, f"pin {name} is not on the south edge west of centre")
        elif base.startswith("apb_"):
            check(edge == "south" and x > middle, f"pin {name} is not on the south edge east of centre")
        elif base in ("clk", "rst_n", "pclk", "presetn"):
            check(edge == "south" and abs(x - middle) <= 20.0, f"pin {name} is not at the south centre")
        elif base in ("scan_in", "scan_out") and index is not None and index < 96:
            part = boxes[f"u_part{index // 16}"]
            check(edge == "south" and part[0] <= x <= part[2], f"pin {name} is not under u_part{index // 16}")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS:
        print(__doc__)
        os._exit(2)
    level, path = sys.argv[1], sys.argv[2]
    folder = sys.argv[3] if len(sys.argv) == 4 else os.path.dirname(path)
    if not os.path.exists(path):
        print(f"cannot run: {path} does not exist")
        os._exit(2)
    settings = read_settings(folder)

    global DBU
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"cannot run: {path} holds no design")
        os._exit(2)
    block = db.getChip().getBlock()
    DBU = block.getDbUnitsPerMicron()
    check(block.getName() == level, f"the database holds {block.getName()}, not {level}")
    core = box_um(block.getCoreArea())
    die = box_um(block.getDieArea())
    macros, cells, taps = instances(block)
    placed = sum(1 for inst in cells if inst.isPlaced())
    check(placed == len(cells) and cells, f"{len(cells) - placed} of {len(cells)} cells are not placed")
    rows = list(block.getRows())
    row_height = um(rows[0].getSite().getHeight()) if rows else 0.27

    check_settings(level, settings)
    check_utilization(level, block, macros, cells, taps, core)
    check_pin_layers(level, block)
    check_supply_connections(block)
    if level == "ldpc_part":
        keepouts = check_part(block, macros, cells, core, die, settings)
    else:
        keepouts = check_top(block, macros, cells, core, die)
    legal = legalized(block, cells)
    print("placement is legalized" if legal else "placement is global, not legalized")
    excused = check_keepouts(cells, keepouts, legal)
    check_taps(cells, taps, row_height, legal, excused)
    check_scan(level, block)

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    sys.stdout.flush()
    # OpenROAD's Python catches SystemExit, so the status is set directly
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        import traceback
        traceback.print_exc()
        print("cannot run: the check stopped on an error")
        sys.stdout.flush()
        os._exit(2)
