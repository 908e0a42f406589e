#!/usr/bin/env python3
"""Scan chains of the final netlists, as a table for chip integration."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import check_scan_shift as scan
import simulation

CLOCKS = {"clk": "core_clk", "pclk": "apb_clk"}


def describe(top, inner, chain, roots):
    slices = Counter(flop.split("/")[0] for flop in chain.flops if "/" in flop)
    latches = [name for kind, name in chain.stages if kind == "latch"]
    clocks = []
    for flop in chain.flops:
        clock = CLOCKS.get(roots.clock(flop), roots.clock(flop))
        if not clocks or clocks[-1] != clock:
            clocks.append(clock)
    return {
        "chain": chain.index,
        "scan_in": f"scan_in[{chain.index}]",
        "scan_out": f"scan_out[{chain.index}]",
        "length": len(chain.flops),
        "slice_flops": dict(sorted(slices.items())),
        "top_flops": sum(1 for flop in chain.flops if "/" not in flop),
        "lockup_latches": [{"name": name, "cell": top.cells[name][0]} for name in latches],
        "clocks": clocks,
        "inverting": bool(chain.invert),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lockup-chain", type=int, default=15, help="the one chain with a lockup latch")
    parser.add_argument("--out", required=True, help="table to write; a JSON goes beside it")
    args = parser.parse_args()

    failures = []
    try:
        design = argparse.Namespace(level="top", netlist=args.netlist, slice_netlist=args.slice_netlist)
        _, top, inner = scan.read_design(design)
        found = scan.trace(top, inner, args.chains, failures)
        scan.check_cover(top, inner, found, failures)
        scan.check_clocks(top, inner, found, failures)
        roots = scan.Roots(top, inner)
        chains = [describe(top, inner, chain, roots) for chain in found]
    except simulation.CheckError as error:
        failures.append(str(error))
        chains = []
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"stopped on {type(error).__name__}: {error}")
        chains = []

    # One lockup latch in the whole design, on the chain that steps to apb_clk
    latches = [(chain["chain"], latch["name"]) for chain in chains for latch in chain["lockup_latches"]]
    if chains and [index for index, _ in latches] != [args.lockup_chain]:
        where = ", ".join(f"{name} on chain {index}" for index, name in latches) or "none"
        failures.append(f"expected one lockup latch, on chain {args.lockup_chain}; found {where}")

    lines = [f"{'chain':>5}  {'scan in':<12} {'scan out':<12} {'flops':>6}  {'in slices':<22} {'in top':>6}  "
             f"{'clocks':<18} lockup latch"]
    for chain in chains:
        inside = ", ".join(f"{count} {name}" for name, count in chain["slice_flops"].items()) or "-"
        latch = ", ".join(f"{item['name']} ({item['cell']})" for item in chain["lockup_latches"]) or "-"
        lines.append(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<12} {chain['length']:>6}  "
                     f"{inside:<22} {chain['top_flops']:>6}  {' to '.join(chain['clocks']):<18} {latch}")
    if chains:
        lengths = [chain["length"] for chain in chains]
        lines.append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all; "
                     f"shift with scan_en at 1, clk and pclk in phase")
    lines.append(f"netlists: {args.netlist}, {args.slice_netlist}")
    for failure in failures:
        lines.append(f"scan_chains: {failure}")
    lines.append("scan_chains " + ("FAIL" if failures else "PASS"))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    out.with_suffix(".json").write_text(json.dumps({"chains": chains, "failures": failures}, indent=1) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
