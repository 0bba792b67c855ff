#!/usr/bin/env python3
"""Holds the scan chains of a level to their list and to the netlist.

    python3 scripts/check_scan.py LEVEL CHAINS NETLIST [--synth SYNTH_V]

Exits 1 on a miss and 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

LEVELS = {"ldpc_part": {"chains": 16, "ports": range(0, 16)},
          "bicm_top": {"chains": 19, "ports": range(96, 115)}}
LIMIT = 1000
SYNC_MODULES = ("sync_2ff", "reset_sync")
STD_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]


def cannot_run(message):
    print(f"check_scan: cannot run: {message}")
    sys.exit(2)


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}


def expand_ports(declaration):
    found = re.match(r"\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    kind, _, high, low, names = found.groups()
    result = []
    for name in names.split(","):
        name = identifier(name)
        if not name:
            continue
        if high is None:
            result.append(name)
        else:
            step = 1 if int(low) <= int(high) else -1
            result.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return kind, result


def parse_netlist(path):
    """Modules of a structural netlist: ports, instances with their pin nets, assigns."""
    modules = {}
    module = None
    for statement in statements(path):
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            module = None
        if not body:
            continue
        head = body.split(None, 1)[0]
        if head == "module":
            name = identifier(re.match(r"module\s+(\\\S+|[\w$]+)", body).group(1))
            module = modules.setdefault(name, Module(name))
        elif module is None:
            continue
        elif head in ("input", "output", "inout"):
            kind, names = expand_ports(body)
            (module.inputs if kind == "input" else module.outputs).update(names)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            left, right = body[len("assign"):].split("=", 1)
            module.aliases[identifier(left)] = identifier(right)
        else:
            found = INSTANCE.match(body)
            if not found:
                continue
            master, name, pins = found.groups()
            connections = {}
            for pin, net in PIN.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = identifier(bit)
                elif net:
                    connections[pin] = identifier(net)
            module.instances[identifier(name)] = (identifier(master), connections)
    return modules


def lef_directions(platform):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for name in STD_LEFS:
        path = os.path.join(platform, "lef", name)
        if not os.path.exists(path):
            cannot_run(f"{path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
    return outputs, inputs


class Connectivity:
    """Connectivity of the flat level, with assigns merged into one net."""

    def __init__(self, module, outputs, inputs):
        self.parent = {}
        for left, right in module.aliases.items():
            self.union(left, right)
        self.module = module
        self.drivers = {}
        self.loads = defaultdict(list)
        self.cell_outputs = outputs
        self.cell_inputs = inputs
        for port in module.inputs:
            self.drivers[self.find(port)] = ("port", port)
        blocks = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                elif master in outputs or master in inputs:
                    self.loads[net].append((name, pin))
                else:
                    blocks[net].append((name, pin))

        # a macro or block pin drives its net when nothing else does
        for net, pins in blocks.items():
            if net not in self.drivers and len(pins) == 1:
                self.drivers[net] = pins[0]
            else:
                self.loads[net].extend(pins)

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[name] = root
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def pin_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return self.find(net) if net else None

    def back(self, net, through_gates=False):
        """Driver of a net through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, inversions, None)
            name, pin = driver
            if name == "port":
                return ("port", pin, inversions, None)
            master = self.module.instances[name][0]
            if master.startswith(("BUF", "HB")):
                net = self.pin_net(name, "A")
            elif master.startswith("INV"):
                inversions += 1
                net = self.pin_net(name, "A")
            elif through_gates and master.startswith("ICG"):
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, inversions, pin)
        return ("loop", net, inversions, None)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "domain": words[2], "in": words[3],
                               "out": words[4], "length": int(words[5]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
    return chains


def synchronizer_first_stages(path, top, outputs):
    """Flat names of the first stage of every synchronizer in the synthesis netlist."""
    modules = parse_netlist(path)
    if top not in modules:
        cannot_run(f"{path} has no module {top}")
    found = []

    def walk(module, prefix):
        for name, (master, pins) in module.instances.items():
            if master in modules:
                child = modules[master]
                if master.split("$", 1)[0] in SYNC_MODULES:
                    found.extend(prefix + name + "/" + flop for flop in first_stage(child, outputs))
                walk(child, prefix + name + "/")

    walk(modules[top], "")
    return found


def first_stage(module, outputs):
    flops = {name: pins for name, (master, pins) in module.instances.items()
             if master.startswith(("DFF", "SDF"))}
    driver = {}
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
    result = []
    for name, pins in flops.items():
        stack, seen, fed = [pins.get("D")], set(), False
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in driver:
                continue
            seen.add(net)
            source = driver[net]
            if source in flops:
                fed = fed or source != name
                continue
            master, source_pins = module.instances[source]
            stack.extend(n for p, n in source_pins.items() if p not in outputs.get(master, ()))
        if not fed:
            result.append(name)
    return result


def netlist_from_db(path, folder):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{path}}}\nwrite_verilog {{{netlist}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    except OSError as error:
        cannot_run(f"openroad: {error}")
    if result.returncode != 0 or not os.path.exists(netlist):
        cannot_run(f"openroad could not write the netlist of {path}")
    return netlist


def load(level, netlist_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.environ.get("FLOW_HOME"):
        cannot_run("FLOW_HOME is not set")
    outputs, inputs = lef_directions(platform)
    modules = parse_netlist(netlist_path)
    if level not in modules:
        cannot_run(f"{netlist_path} has no module {level}")
    return Connectivity(modules[level], outputs, inputs), outputs


def trace_chain(net, chain):
    """Breaks in a chain's links, and whether its output inverts its input."""
    problems = []
    flops = chain["flops"]
    source = net.back(net.pin_net(flops[0], "SI"))
    if source[:2] != ("port", chain["in"]):
        problems.append(f"SI of {flops[0]} comes from {source[0]} {source[1]}, not {chain['in']}")
    inversions = source[2]
    for previous, flop in zip(flops, flops[1:]):
        source = net.back(net.pin_net(flop, "SI"))
        if source[:2] != ("cell", previous):
            problems.append(f"SI of {flop} comes from {source[0]} {source[1]}, not {previous}")
        inversions += source[2]
    source = net.back(net.find(chain["out"]))
    if source[:2] != ("cell", flops[-1]):
        problems.append(f"{chain['out']} comes from {source[0]} {source[1]}, not {flops[-1]}")
    inversions += source[2] + len(flops)
    return problems, inversions % 2


def check(level, chains, net, first_stages):
    failures = []
    target = LEVELS[level]
    instances = net.module.instances

    def fail(message):
        failures.append(message)

    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    plain = sorted(name for name, (master, _) in instances.items()
                   if master.startswith(("DFF", "SDFL", "DHL", "DLL")))
    if plain:
        fail(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")

    if len(chains) != target["chains"]:
        fail(f"{len(chains)} chains, not {target['chains']}")
    ports = sorted(int(re.search(r"\[(\d+)\]", chain["in"]).group(1)) for chain in chains)
    if ports != list(target["ports"]):
        fail(f"chains use scan_in bits {ports}, not {target['ports'].start} to {target['ports'].stop - 1}")

    listed = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] += 1
    for flop, count in listed.items():
        if count > 1:
            fail(f"{flop} is in {count} chains")
        if flop not in scan_flops:
            fail(f"{flop} in the chain list is no scan flop of the netlist")
    missing = scan_flops - set(listed)
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    for name, (master, pins) in instances.items():
        if master.startswith(("SDFH", "ICG")):
            source = net.back(net.pin_net(name, "SE"))
            if source[:2] != ("port", "scan_en") or source[2] % 2:
                fail(f"SE of {name} comes from {source[0]} {source[1]}, not scan_en")

    first = set(first_stages)
    for chain in chains:
        label = f"chain {chain['index']}"
        flops = chain["flops"]
        if chain["length"] != len(flops):
            fail(f"{label} lists {len(flops)} flops under a length of {chain['length']}")
        if len(flops) > LIMIT:
            fail(f"{label} holds {len(flops)} flops, over {LIMIT}")
        if not flops or any(flop not in instances for flop in flops):
            continue
        problems, _ = trace_chain(net, chain)
        for problem in problems:
            fail(f"{label}: {problem}")
        domains = set()
        for flop in flops:
            clock = net.back(net.pin_net(flop, "CLK"), through_gates=True)
            domains.add(clock[1] if clock[0] == "port" else f"{clock[0]} {clock[1]}")
        if domains != {chain["domain"]}:
            fail(f"{label} is listed in {chain['domain']} but is clocked by {', '.join(sorted(domains))}")
        if flops[-1] in first:
            fail(f"{label} ends on {flops[-1]}, the first stage of a synchronizer")

    if level == "bicm_top":
        for name, (master, pins) in instances.items():
            found = re.match(r"u_part(\d+)$", name)
            if not found:
                continue
            base = 16 * int(found.group(1))
            for bit in range(16):
                source = net.back(net.pin_net(name, f"scan_in[{bit}]"))
                if source[:2] != ("port", f"scan_in[{base + bit}]") or source[2] % 2:
                    fail(f"{name}/scan_in[{bit}] does not come from scan_in[{base + bit}]")
                source = net.back(net.find(f"scan_out[{base + bit}]"))
                if source[1] != name or source[3] != f"scan_out[{bit}]" or source[2] % 2:
                    fail(f"scan_out[{base + bit}] does not come from {name}/scan_out[{bit}]")
            source = net.back(net.pin_net(name, "scan_en"))
            if source[:2] != ("port", "scan_en"):
                fail(f"{name}/scan_en does not come from scan_en")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks scan chains against their list and the netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--synth")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.exists(path):
            cannot_run(f"{path} does not exist")
    synth = args.synth or os.path.join(os.path.dirname(args.netlist), "1_synth.v")
    if not os.path.exists(synth):
        cannot_run(f"no synthesis netlist {synth}")

    with tempfile.TemporaryDirectory() as folder:
        netlist = args.netlist
        if netlist.endswith(".odb"):
            netlist = netlist_from_db(os.path.abspath(netlist), folder)
        net, outputs = load(args.level, netlist)
    chains = read_chains(args.chains)
    first_stages = synchronizer_first_stages(synth, args.level, outputs)
    failures = check(args.level, chains, net, first_stages)

    lengths = [len(chain["flops"]) for chain in chains]
    domains = defaultdict(list)
    for chain in chains:
        domains[chain["domain"]].append(len(chain["flops"]))
    for domain, counts in sorted(domains.items()):
        print(f"{domain}: {len(counts)} chains, {sum(counts)} flops, {min(counts)} to {max(counts)} a chain")
    print(f"synchronizer first stages: {len(first_stages)}")
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if len(failures) > 50:
        print(f"FAIL: and {len(failures) - 50} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_scan {args.level}: {verdict} ({len(chains)} chains, {sum(lengths)} flops, "
          f"longest {max(lengths, default=0)}, {len(failures)} misses)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
