#!/usr/bin/env python3
"""Scan chain check on the chain file of the scan stage and, when given, its netlist."""

import argparse
import json
import re
import sys

CHAINS = 8
GROUPS = 4
BALANCE_PCT = 5.0
FIRST_STAGE = re.compile(r"\.stage1_q\b")
SECOND_STAGE = re.compile(r"\.stage2_q\b")
GATE = re.compile(r"u_clock_reset\.u_gate(\d+)\.u_cell$")
TEST_MUX = re.compile(r"\.u_mux_[a-z]+\.u_cell$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}


class Check:
    def __init__(self):
        self.failures = 0
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            print("  FAIL: " + message)
            self.failures += 1
        return condition


def plain(name):
    """Name as the netlist writes it: no escapes, no trailing blank."""
    return name.replace("\\", "").strip()


def spread_pct(values):
    return 100.0 * (max(values) - min(values)) / max(values) if values and max(values) else 100.0


def check_file(chains, check):
    numbers = [chain["chain"] for chain in chains["chains"]]
    check.expect(sorted(numbers) == list(range(CHAINS)), f"{len(numbers)} chains numbered 0 to {CHAINS - 1}")
    for chain in chains["chains"]:
        number = chain["chain"]
        check.expect(chain["group"] == number // 2, f"chain {number} in group {chain['group']}, expected {number // 2}")
        check.expect(chain["scan_in"] == f"scan_in[{number}]" and chain["scan_out"] == f"scan_out[{number}]",
                     f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        check.expect(chain["length"] == len(chain["flops"]),
                     f"chain {number} length {chain['length']} matches its {len(chain['flops'])} flops")

    # Two chains per group
    for group in range(GROUPS):
        members = [chain["chain"] for chain in chains["chains"] if chain["group"] == group]
        check.expect(len(members) == 2, f"group {group} has chains {members}, expected two")


def check_balance(chains, check):
    lengths = [len(chain["flops"]) for chain in sorted(chains["chains"], key=lambda chain: chain["chain"])]
    spread = spread_pct(lengths)
    print(f"  chain lengths {lengths}, {spread:.1f}% of the longest apart")
    check.expect(spread <= BALANCE_PCT, f"chain lengths within {BALANCE_PCT:.0f}%: {min(lengths)} to {max(lengths)}")

    counts = [sum(len(chain["flops"]) for chain in chains["chains"] if chain["group"] == group) for group in range(GROUPS)]
    spread = spread_pct(counts)
    print(f"  group flop counts {counts}, {spread:.1f}% of the largest apart")
    check.expect(counts == chains["groups"], f"chains hold the stage's group counts {chains['groups']}")
    check.expect(spread <= BALANCE_PCT, f"group flop counts within {BALANCE_PCT:.0f}%: {min(counts)} to {max(counts)}")


def check_membership(chains, check):
    seen = {}
    for chain in chains["chains"]:
        for flop in chain["flops"]:
            seen.setdefault(flop["name"], []).append(chain["chain"])
    twice = [name for name, where in seen.items() if len(where) > 1]
    check.expect(not twice, "every flop in one chain" + (f", not {plain(twice[0])} in {seen[twice[0]]}" if twice else ""))
    unscanned = [name for name in chains["unscanned"] if name in seen]
    check.expect(not unscanned, "no unscanned flop in a chain" + (f", not {plain(unscanned[0])}" if unscanned else ""))

    # No chain crosses a group
    for chain in chains["chains"]:
        strangers = [flop for flop in chain["flops"] if flop["group"] != chain["group"]]
        check.expect(not strangers, f"chain {chain['chain']} stays in group {chain['group']}"
                     + (f", not {plain(strangers[0]['name'])} of group {strangers[0]['group']}" if strangers else ""))


def check_ends_and_edges(chains, check):
    first_stages = set(chains["first_stages"])
    second_stages = set(chains["second_stages"])
    for chain in chains["chains"]:
        number = chain["chain"]
        if not check.expect(chain["flops"], f"chain {number} holds flops"):
            continue
        last = chain["flops"][-1]
        name = last["name"]
        check.expect(name not in first_stages and not FIRST_STAGE.search(last["register"]),
                     f"chain {number} does not end on synchronizer first stage {plain(name)}")
        check.expect(name not in second_stages and not SECOND_STAGE.search(last["register"]),
                     f"chain {number} does not end on synchronizer second stage {plain(name)}")

        # A falling-edge flop behind a rising-edge one needs a lockup latch between them
        latched = {lockup["after"] for lockup in chain["lockups"]}
        for before, after in zip(chain["flops"], chain["flops"][1:]):
            if before["edge"] == "rise" and after["edge"] == "fall":
                check.expect(before["name"] in latched,
                             f"chain {number} passes from rising {plain(before['name'])} to falling "
                             f"{plain(after['name'])} through a lockup latch")


def read_netlist(path):
    """Cells of a flat netlist: name -> (type, {pin: net})."""
    with open(path) as file:
        text = file.read()
    body = text[text.index(";") + 1:]
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for part in body.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cell_type, name, pins = match.groups()
        cells[plain(name)] = (cell_type, {pin: plain(net) for pin, net in connection.findall(pins + " ")})
    return cells


def check_netlist(chains, path, check):
    print(f"  reading {path}")
    cells = read_netlist(path)
    drivers = {}
    loads = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    flops = {name for name, (cell_type, _) in cells.items() if cell_type.startswith("sg13g2_sdf")}
    print(f"  {len(cells)} cells, {len(flops)} scan flops")

    # Every scan flop is in a chain
    listed = {plain(flop["name"]) for chain in chains["chains"] for flop in chain["flops"]}
    missing = sorted(flops - listed)
    check.expect(not missing, "every scan flop of the netlist is in a chain" + (f", not {missing[0]} and {len(missing) - 1} more" if missing else ""))
    check.expect(listed <= flops, "every chain flop is a scan flop of the netlist")

    # Group of a clock pin, traced back to its gate
    def group_of(cell):
        net = cells[cell][1].get("CLK")
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return None, None
            source, _ = drivers[net]
            cell_type, pins = cells[source]
            match = GATE.search(source)
            if match:
                return int(match.group(1)), "fall" if inversions % 2 else "rise"
            if TEST_MUX.search(source):
                net = pins.get("A1")
            elif cell_type.startswith("sg13g2_inv"):
                inversions += 1
                net = pins.get("A")
            elif cell_type.startswith("sg13g2_buf"):
                net = pins.get("A")
            else:
                return None, None
        return None, None

    pad_nets = {}
    for name, (cell_type, pins) in cells.items():
        if cell_type.startswith("sg13g2_IOPad") and "pad" in pins:
            pad_nets[pins["pad"]] = pins.get("p2c") or pins.get("c2p")
    test_mode = pad_nets.get("test_mode")
    counts = [0] * GROUPS
    for flop in flops:
        group, _ = group_of(flop)
        if group is not None and 0 <= group < GROUPS:
            counts[group] += 1
    print(f"  group flop counts traced in the netlist {counts}")
    check.expect(counts == chains["groups"], f"netlist group counts {counts} match the chain file's {chains['groups']}")

    # Loads of a net and of the buffers that repair put on it
    def reached(net):
        found = []
        front = [net]
        while front:
            for cell, pin in loads.get(front.pop(), []):
                if cells[cell][0].startswith("sg13g2_buf") and pin == "A":
                    front.append(cells[cell][1].get("X"))
                else:
                    found.append((cell, pin))
        return found

    def source(net):
        while net in drivers and cells[drivers[net][0]][0].startswith("sg13g2_buf"):
            net = cells[drivers[net][0]][1].get("A")
        return net

    # Follow each chain from its scan input pad
    for chain in chains["chains"]:
        number = chain["chain"]
        nets = [pad_nets.get(f"scan_in[{number}]")]
        order = []
        crossings = []
        while True:
            followers = [(cell, pin) for net in nets for cell, pin in reached(net)
                         if (pin == "SCD" and cell in flops) or (pin == "D" and cells[cell][0].startswith("sg13g2_dllrq"))]
            if len(followers) != 1:
                break
            cell, pin = followers[0]
            if pin == "SCD":
                order.append(cell)
                group, _ = group_of(cell)
                if group != chain["group"]:
                    crossings.append(cell)
            nets = [net for pin, net in cells[cell][1].items() if pin in ("Q", "Q_N") and net]
        expected = [plain(flop["name"]) for flop in chain["flops"]]
        check.expect(order == expected, f"chain {number} in the netlist follows the chain file ({len(order)} of {len(expected)} flops traced)")
        check.expect(not crossings, f"chain {number} clocks trace to group {chain['group']}"
                     + (f", not {crossings[0]}" if crossings else ""))

        # Last flop to the scan output pad through an AND with test_mode
        gates = [cell for net in nets for cell, pin in reached(net)
                 if pin in ("A", "B") and cells[cell][0].startswith("sg13g2_and2")]
        out_net = pad_nets.get(f"scan_out[{number}]")
        gated = [cell for cell in gates if source(out_net) == cells[cell][1].get("X")
                 and test_mode in (source(cells[cell][1].get("A")), source(cells[cell][1].get("B")))]
        check.expect(len(gated) == 1, f"chain {number} reaches scan_out[{number}] through an AND with test_mode")

        # Last flop is no second stage: its data pin is not driven from a first stage
        if order:
            feeder = drivers.get(source(cells[order[-1]][1].get("D")), ("", ""))[0]
            check.expect(not FIRST_STAGE.search(feeder),
                         f"chain {number} ends on {order[-1]}, which no synchronizer first stage feeds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file that the scan stage writes")
    parser.add_argument("--netlist", help="netlist written from the stitched database")
    arguments = parser.parse_args()

    check = Check()
    print(f"check_chains: reading {arguments.chains}")
    try:
        with open(arguments.chains) as file:
            chains = json.load(file)
    except (OSError, ValueError) as error:
        print(f"  FAIL: {arguments.chains} is readable: {error}")
        print("check_chains: FAIL (1 failures)")
        return 1

    steps = [("chains and groups", check_file), ("balance", check_balance), ("membership", check_membership),
             ("ends and edges", check_ends_and_edges)]
    if arguments.netlist:
        steps.append(("netlist", lambda chains, check: check_netlist(chains, arguments.netlist, check)))
    for name, step in steps:
        print(f"check_chains: {name}")
        before = (check.passed, check.failures)
        try:
            step(chains, check)
        except (OSError, KeyError, TypeError, ValueError, IndexError) as error:
            check.expect(False, f"{name} complete: {error!r}")
        print(f"  {check.passed - before[0]} passed, {check.failures - before[1]} failed")

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures} failures)"
    print(f"check_chains: {verdict}")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
