#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL reference with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(text, top):
    """Turn the scan_out port of the top into a plain wire."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv: module {top} not found in the netlist")
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if not re.fullmatch(r"\\?scan_out(\s|\[.*)?", port)]
    if len(kept) == len(ports):
        sys.exit("equiv: the netlist has no scan_out port")
    text = text[: match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
    if count != 1:
        sys.exit("equiv: no declaration of scan_out in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--budget", default="900")
    parser.add_argument("--clocks", default="clk",
                        help="clock inputs; with more than one, crossings are left to the other checks")
    parser.add_argument("--reset", default="", help="reset inputs and their active values, as rst_n=0")
    parser.add_argument("--reset-cycles", default="4")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside its job file
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    with open(args.netlist) as source:
        netlist = strip_scan_outputs(source.read(), args.top)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    clocks = args.clocks.split()
    control = "control_rule: off\n" if len(clocks) > 1 else ""
    resets = dict(item.split("=") for item in args.reset.split())
    if resets:
        control += "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}\n"
        control += f"reset_cycles: {args.reset_cycles}\n"
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{", ".join(f"'{clock}'" for clock in clocks)}]
{control}constants: {{scan_en: 0}}
hints: ['in/stages']
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
log_file: 'equiv.log'
"""
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)
    result = subprocess.run([args.tool, "--config", "job.yaml"], cwd=work)
    # eqcheck exits 0 for equivalent, 1 for a difference that it found, and
    # 2 or more for no answer or a refused input. This script passes 0 and 1
    # on and gives 2 for every other outcome, so that a control that must
    # differ can't pass on a crash or an undecided proof.
    verdict = {0: "equivalent", 1: "not equivalent"}.get(result.returncode, "no answer")
    print(f"equiv: {args.tool} exit {result.returncode}: {verdict} (only 0 passes)")
    sys.exit(result.returncode if result.returncode in (0, 1) else 2)


if __name__ == "__main__":
    main()
