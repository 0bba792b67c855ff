#!/usr/bin/env python3
"""Times bicm_top flat, with the partition's own netlist and SPEF under each of its six instances.

    python3 scripts/flat_timing.py --out DIR [--strict] [--no-spef] [--corners ss,tt,ff] [--modes func,shift]

By default it reads what sign-off exported and extracted for each level:
build/signoff/LEVEL/layout/final.v and build/signoff/LEVEL/parasitics/CORNER.spef,
so that each corner is timed with its own extraction. A SPEF path may hold
{corner}, which is replaced by SS, TT or FF.

Each mode and corner is an sta session of scripts/flat_timing.tcl. Exits 1
when a session cannot read, link, annotate or report, and, with --strict,
on any setup or hold violation.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
SIGNOFF = os.path.join(ROOT, "build", "signoff")
BUILD = os.path.join(ROOT, "build", "flow")


def spef(path, corner):
    return path.replace("{corner}", corner.upper())


def session(args, mode, corner):
    name = f"flat_{mode}_{corner}"
    log = os.path.join(args.out, f"{name}.log")
    env = dict(os.environ, CORNER=corner, MODE=mode, REPORT=os.path.join(args.out, f"{name}.rpt"),
               LIB_DIR=args.lib_dir, TOP_NETLIST=args.top_netlist, PART_NETLIST=args.part_netlist,
               TOP_SPEF="" if args.no_spef else spef(args.top_spef, corner),
               PART_SPEF="" if args.no_spef else spef(args.part_spef, corner),
               PATH_COUNT=str(args.paths), IDEAL_CLOCKS="1" if args.ideal_clocks else "0")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode
        except OSError as error:
            handle.write(f"Error: {error}\n")
            status = 1
    with open(log) as handle:
        text = handle.read()
    found = re.search(rf"^flat {mode} {corner} (.*)$", text, re.M)
    if status != 0 or not found:
        errors = re.findall(r"^Error.*$", text, re.M) or [f"sta exited with {status} (see {log})"]
        return mode, corner, None, errors[-1]
    words = found.group(1).split()
    return mode, corner, {key: float(value) for key, value in zip(words[::2], words[1::2])}, ""


def worst(results, figure, corners):
    values = [(figures[figure], mode, corner) for (mode, corner), figures in results.items()
              if corner in corners and figure in figures]
    return min(values) if values else None


def describe(entry, unit="ps"):
    if entry is None:
        return "not timed"
    value, mode, corner = entry
    if unit == "ns":
        return f"{value / 1000:.1f} ns at {corner.upper()} ({mode})"
    return f"{value:.1f} ps at {corner.upper()} ({mode})"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of bicm_top across the partition boundary.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", default=os.path.join(SIGNOFF, "bicm_top", "layout", "final.v"))
    parser.add_argument("--part-netlist", default=os.path.join(SIGNOFF, "ldpc_part", "layout", "final.v"))
    parser.add_argument("--top-spef", default=os.path.join(SIGNOFF, "bicm_top", "parasitics", "{corner}.spef"))
    parser.add_argument("--part-spef", default=os.path.join(SIGNOFF, "ldpc_part", "parasitics", "{corner}.spef"))
    parser.add_argument("--lib-dir", default=os.path.join(BUILD, "lib"))
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, for netlists before routing")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave the clocks ideal, for netlists before the tree")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--strict", action="store_true", help="fail on timing violations too")
    args = parser.parse_args()

    for key in ("out", "top_netlist", "part_netlist", "top_spef", "part_spef", "lib_dir"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    os.makedirs(args.out, exist_ok=True)
    modes = args.modes.split(",")
    if not os.environ.get("FLOW_HOME"):
        print("flat timing: FLOW_HOME is not set")
        return 1
    corners = args.corners.split(",")
    needed = [args.top_netlist, args.part_netlist]
    if not args.no_spef:
        needed += sorted({spef(path, corner) for path in (args.top_spef, args.part_spef) for corner in corners})
    absent = [path for path in needed if not os.path.exists(path)]
    if absent:
        print(f"flat timing FAIL: {', '.join(absent)} missing")
        return 1

    jobs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        done = list(pool.map(lambda job: session(args, *job), jobs))
    results = {}
    broken = []
    for mode, corner, figures, error in done:
        if figures is None:
            broken.append(f"{mode} {corner}: {error}")
        else:
            results[(mode, corner)] = figures
        print(f"{mode} {corner}: " + (error or " ".join(f"{key} {value:g}" for key, value in figures.items())))

    setup = worst(results, "setup_wns", ["ss"])
    setup_tns = worst(results, "setup_tns", ["ss"])
    holds = {corner: worst(results, "hold_wns", [corner]) for corner in ("ff", "tt") if corner in corners}
    setup_failing = max((figures["setup_failing"] for (_, corner), figures in results.items() if corner == "ss"), default=0)
    hold_failing = max((figures["hold_failing"] for (_, corner), figures in results.items() if corner in holds), default=0)
    violated = any(figures["setup_wns"] < 0 or figures["hold_wns"] < 0 for figures in results.values())
    crossing = worst(results, "setup_into", corners), worst(results, "setup_out", corners)

    verdict = "FAIL" if broken or violated or len(results) < len(jobs) else "PASS"
    if args.no_spef:
        verdict += " without parasitics (--no-spef)"
    if args.ideal_clocks:
        verdict += " with ideal clocks (--ideal-clocks)"
    hold_words = ", ".join(describe(entry) for entry in holds.values()) or "not timed"
    summary = (f"flat timing {verdict}: {len(results)} of {len(jobs)} sessions; setup {describe(setup)}, "
               f"TNS {describe(setup_tns, 'ns')}; hold {hold_words}; failing endpoints {setup_failing:.0f} setup, "
               f"{hold_failing:.0f} hold; across the boundary setup in {describe(crossing[0])}, out {describe(crossing[1])}")
    for line in broken:
        print(f"failed: {line}")
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join([f"failed: {line}" for line in broken] + [summary]) + "\n")
    if broken or (args.strict and violated):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
