#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py    Chain tables of the scan shift testbench
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 24
TIMER_CHAIN = 23
ROW_RE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\w+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s*$")


def fail(text):
    sys.exit(f"scan_chains: {text}")


def read_chains(path):
    if not path.is_file():
        fail(f"no chain file {path}")
    chains = {}
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        row = ROW_RE.match(line)
        if not row:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chain, position, clock, port_in, port_out, instance = row.groups()
        chain, position = int(chain), int(position)
        if port_in != f"scan_in[{chain}]" or port_out != f"scan_out[{chain}]":
            fail(f"{path}:{number}: chain {chain} listed on {port_in} and {port_out}")
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
        clocks.setdefault(chain, []).append(clock)
        members.append(instance.replace("\\", ""))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    # The timer chain ends on its tclk flops, and clk flops may lead them.
    for chain in range(CHAIN_COUNT):
        order = clocks[chain]
        if chain == TIMER_CHAIN:
            timers = order.count("tclk")
            good = timers > 0 and order[len(order) - timers:] == ["tclk"] * timers and set(order[:len(order) - timers]) <= {"clk"}
        else:
            good = set(order) == {"clk"}
        if not good:
            fail(f"chain {chain} is clocked by {' '.join(dict.fromkeys(order))} in an order that the shift does not take")
    return chains


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def chain_table(chains, source):
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    # Each SDFH flop inverts at QN, and the stitching puts an inverter behind
    # every chain of odd length, so no chain inverts from port to port.
    inverts = [0] * CHAIN_COUNT
    timers = [int(chain == TIMER_CHAIN) for chain in range(CHAIN_COUNT)]
    return "\n".join([
        f"// Chains of {source}",
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {sv_list(lengths)};",
        f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = {sv_list(inverts)};",
        f"localparam bit CHAIN_TIMER  [CHAIN_COUNT] = {sv_list(timers)};",
        "",
    ])


def flop_table(chains):
    lines = ["task automatic check_flops(input int chain, input int edge_count);",
             "  case (chain)"]
    for chain in range(CHAIN_COUNT):
        lines.append(f"    {chain}: begin")
        for position, instance in enumerate(chains[chain]):
            lines.append(f"      check_flop({chain}, {position}, edge_count, dut.\\{instance} .QN);")
        lines.append("    end")
    lines += ["  endcase", "endtask", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "chains.svh").write_text(chain_table(chains, args.chains))
    (args.out / "flops.svh").write_text(flop_table(chains))

    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    print(f"scan_chains: {CHAIN_COUNT} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} a chain, tables in {args.out}")


if __name__ == "__main__":
    main()
