#!/usr/bin/env python3
"""Scan flush simulation of every chain on the stitched netlist, with Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CHAINS = 8
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# Flop and latch outputs switch 100 ps after their clock. With zero delay, a flop behind a
# deeper clock branch samples its neighbour's new value in the same time step and a bit is lost.
Q_DELAY = "#0.1"


def log(message):
    print(f"scan_sim: {message}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def kit_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "verilog")
    srams = [os.path.join(platform, f"{name}.v") for name in SRAMS]
    srams.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog",
                              "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return os.path.join(platform, "sg13g2_stdcell.v"), os.path.join(platform, "sg13g2_io.v"), srams


def delayed_cells(source, target):
    """The kit's cell models with a delay on every flop and latch output."""
    with open(source) as file:
        text = file.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf {Q_DELAY} (\1,", text)
    if count == 0:
        raise RuntimeError(f"no flop outputs found in {source}")
    with open(target, "w") as file:
        file.write(text)
    log(f"cell models with {count} delayed flop and latch outputs in {target}")


def stub_modules(netlist_text, model_paths, target):
    """Empty modules for cells that only have a layout, such as bond pads."""
    defined = set()
    for path in model_paths:
        with open(path) as file:
            defined.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    used = {}
    for cell_type, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(((?:[^;])*?)\);", netlist_text, re.M):
        if cell_type not in defined and cell_type not in ("module", "input", "output", "wire"):
            used.setdefault(cell_type, set()).update(re.findall(r"\.(\w+)\s*\(", pins))
    with open(target, "w") as file:
        for cell_type, pins in sorted(used.items()):
            ports = sorted(pins)
            file.write(f"module {cell_type} ({', '.join(ports)});\n")
            for port in ports:
                file.write(f"  inout {port};\n")
            file.write("endmodule\n\n")
    log(f"{len(used)} layout-only cells stubbed: {', '.join(sorted(used)) or 'none'}")


def break_chain(netlist_text, chain, target):
    """Netlist whose chain skips one flop in its middle, so that it is one flop short."""
    flops = [plain(flop["name"]) for flop in chain["flops"]]
    latched = {plain(lockup["after"]) for lockup in chain["lockups"]}
    middle = len(flops) // 2
    while flops[middle - 1] in latched or flops[middle - 2] in latched:
        middle += 1

    def scan_data(name):
        pattern = re.compile(r"(\n\s*\w+\s+\\?" + re.escape(name) + r"\s*\((?:[^;])*?\.SCD\()(\\\S+\s|[^()\s]*)(\s*\))")
        match = pattern.search(netlist_text)
        if not match:
            raise RuntimeError(f"no scan data pin of {name} in the netlist")
        return match, pattern

    skipped, _ = scan_data(flops[middle - 1])
    match, pattern = scan_data(flops[middle])
    broken = netlist_text[:match.start(2)] + skipped.group(2) + netlist_text[match.end(2):]
    with open(target, "w") as file:
        file.write(broken)
    log(f"chain {chain['chain']} broken: {flops[middle]} takes its scan data from ahead of {flops[middle - 1]}")


def sram_instances(netlist_text):
    """Names of the SRAM macros in the netlist, in order of appearance."""
    names = re.findall(r"^\s*(?:" + "|".join(SRAMS) + r")\s+(\\\S+|\w+)\s*\(", netlist_text, re.M)
    if not names:
        raise RuntimeError("no SRAM macro in the netlist")
    return names


def sram_watch(names, target):
    """Include file for the bench: one enable bit per macro, any of its three array enables."""
    with open(target, "w") as file:
        file.write("// SRAM array enables, written by scripts/scan_sim.py\n")
        file.write(f"localparam int SRAMS = {len(names)};\n")
        file.write("wire [SRAMS-1:0] sram_enable;\n")
        for index, name in enumerate(names):
            pins = " | ".join(f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"
                              for pin in ("A_MEN", "A_BIST_EN", "A_BIST_MEN"))
            file.write(f"assign sram_enable[{index}] = {pins};\n")
    log(f"{len(names)} SRAM macros watched in {target}")


def tie_enable(netlist_text, name, target):
    """Netlist whose macro takes A_MEN from a constant 1, as if its shift gating were lost."""
    pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(name) + r"\s*\((?:[^;])*?\.A_MEN\()(\\\S+\s|[^()\s]*)(\s*\))")
    match = pattern.search(netlist_text)
    if not match:
        raise RuntimeError(f"no A_MEN pin of {plain(name)} in the netlist")
    with open(target, "w") as file:
        file.write(netlist_text[:match.start(2)] + "1'b1" + netlist_text[match.end(2):])
    log(f"{plain(name)} takes A_MEN from a constant 1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist written from the stitched database")
    parser.add_argument("chains", help="chain file of the scan stage")
    parser.add_argument("--work", required=True, help="folder for the build and the log")
    parser.add_argument("--break-chain", type=int, help="skip one flop of this chain in a copy of the netlist")
    parser.add_argument("--tie-enable", type=int, help="tie one SRAM's A_MEN to 1 in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()
    try:
        with open(arguments.chains) as file:
            chains = sorted(json.load(file)["chains"], key=lambda chain: chain["chain"])
        lengths = [len(chain["flops"]) for chain in chains]
        inversions = [sum(flop.get("output", "Q") == "Q_N" for flop in chain["flops"]) for chain in chains]
        if len(lengths) != CHAINS:
            raise RuntimeError(f"{len(lengths)} chains in {arguments.chains}, expected {CHAINS}")
        log(f"chain lengths {lengths}, inverting flops {inversions}")

        netlist = arguments.netlist
        with open(netlist) as file:
            netlist_text = file.read()
        if arguments.break_chain is not None:
            netlist = os.path.join(arguments.work, "broken.v")
            break_chain(netlist_text, chains[arguments.break_chain], netlist)
        macros = sram_instances(netlist_text)
        sram_watch(macros, os.path.join(arguments.work, "sram_watch.vh"))
        if arguments.tie_enable is not None:
            netlist = os.path.join(arguments.work, "tied.v")
            tie_enable(netlist_text, macros[arguments.tie_enable], netlist)

        cells, pads, srams = kit_paths()
        delayed = os.path.join(arguments.work, "cells.v")
        delayed_cells(cells, delayed)
        stubs = os.path.join(arguments.work, "stubs.v")
        stub_modules(netlist_text, [cells, pads] + srams, stubs)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        log(f"FAIL, {error}")
        return 1

    # Build
    image = os.path.join(arguments.work, "scan_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", image, "-I", arguments.work,
                       "tb/scan_tb.sv", netlist, delayed, pads, stubs] + srams
    log(f"compiling {netlist}")
    build = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "compile.log"), "w") as file:
        file.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        log(f"FAIL, iverilog stopped with {build.returncode}")
        return 1
    log(f"compiled in {time.time() - started:.0f} s")

    # Run
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={count % 2}" for chain, count in enumerate(inversions)]
    plusargs.append(f"+seed={arguments.seed}")
    run_log = os.path.join(arguments.work, "scan_tb.log")
    lines = []
    try:
        with open(run_log, "w") as file:
            process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            deadline = time.time() + arguments.timeout
            for line in process.stdout:
                file.write(line)
                if line.startswith("scan_tb:") or re.match(r"(ERROR|FATAL|.*: error)", line):
                    print(line.rstrip(), flush=True)
                    lines.append(line.strip())
                if time.time() > deadline:
                    process.kill()
                    raise subprocess.TimeoutExpired(process.args, arguments.timeout)
            process.wait()
    except subprocess.TimeoutExpired:
        log(f"FAIL, the simulation ran past {arguments.timeout} s")
        return 1
    log(f"simulated in {time.time() - started:.0f} s, log in {run_log}")

    # Verdict
    reports = [line for line in lines if re.match(r"scan_tb: chain \d+ length", line)]
    passed = process.returncode == 0 and "scan_tb: PASS" in lines and len(reports) == CHAINS \
        and all(", 0 mismatches" in line for line in reports) \
        and any(line.startswith("scan_tb: SRAM enables low") for line in lines)
    log("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
