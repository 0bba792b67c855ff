#!/usr/bin/env python3
"""Writes small stitched bicm_top netlists and their chain lists for the scan checks.

    python3 tests/cases/scan_ports/make_cases.py OUT

Each case gets OUT/<case>/netlist.v and OUT/<case>/scan_chains.txt. The
netlists carry the top's scan ports and a few flops a chain, nothing else.
"""

import os
import sys

WIDTH = 115
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"


def chains_of(case):
    """(domain, scan bit, length) of each chain."""
    if case == "old_ports":
        return [("clk", 96 + index, 3) for index in range(16)] + [("pclk", 112, 2)]
    chains = [("clk", 96 + index, 3) for index in range(18)] + [("pclk", 114, 2)]
    if case == "long_chain":
        chains[0] = ("clk", 96, 1001)
    return chains


def write_case(folder, case):
    chains = chains_of(case)
    used = {bit for _, bit, _ in chains}
    lines = ["module bicm_top (clk, pclk, scan_en, test_mode, scan_in, scan_out);",
             "  input clk;", "  input pclk;", "  input scan_en;", "  input test_mode;",
             f"  input [{WIDTH - 1}:0] scan_in;", f"  output [{WIDTH - 1}:0] scan_out;", "  wire zero;",
             f"  {TIE} tie_zero (.L(zero));"]
    listing = []
    for index, (domain, bit, length) in enumerate(chains):
        names = [f"chain{index}_flop{position}" for position in range(length)]
        previous = f"scan_in[{bit}]"
        for position, name in enumerate(names):
            source = previous
            # the pclk chain's second flop shifts from the neighbouring chain's input
            if case == "broken_link" and domain == "pclk" and position == 1:
                source = f"scan_in[{bit - 1}]"
            lines.append(f"  wire {name}_qn;")
            lines.append(f"  {FLOP} {name} (.CLK({domain}), .D(zero), .SE(scan_en), .SI({source}), "
                         f".QN({name}_qn));")
            previous = f"{name}_qn"
        lines.append(f"  {BUFFER} chain{index}_out (.A({previous}), .Y(scan_out[{bit}]));")
        listing.append(f"chain {index} {domain} scan_in[{bit}] scan_out[{bit}] {length}")
        listing.extend(f"  {name}" for name in names)
    for bit in range(WIDTH):
        if bit not in used:
            lines.append(f"  {BUFFER} tie_out{bit} (.A(zero), .Y(scan_out[{bit}]));")
    lines.append("endmodule")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "netlist.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    for case in ("stitched", "old_ports", "long_chain", "broken_link"):
        write_case(os.path.join(sys.argv[1], case), case)


if __name__ == "__main__":
    main()
