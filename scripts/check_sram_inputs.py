#!/usr/bin/env python3
"""SRAM input checks on the synthesized netlist."""

import json
import os
import re
import subprocess
import sys
import tempfile

LIB = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib")
STDCELL = "sg13g2_stdcell_typ_1p20V_25C.lib"
LIBERTY = [
    STDCELL,
    "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
]
CLOCK_PINS = {"A_CLK", "A_BIST_CLK", "A_DLY"}
CLOCK_GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
ASYNC_PINS = ("RESET_B", "SET_B")
MAX_LEAVES = 12
SHOWN = 20


def netlist_json(netlist, top):
    handle, path = tempfile.mkstemp(suffix=".json")
    os.close(handle)
    script = "".join(f"read_liberty -lib {LIB}/{name}; " for name in LIBERTY)
    script += f"read_verilog {netlist}; hierarchy -top {top}; flatten; write_json {path}"
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"check_sram_inputs: yosys failed: {done.stderr.strip()[:400]}")
    with open(path) as handle:
        data = json.load(handle)
    os.unlink(path)
    return data


def cell_functions():
    """Output pin functions of the standard cells, as Python bit expressions."""
    functions = {}
    cell = pin = None
    with open(f"{LIB}/{STDCELL}") as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    if not functions:
        sys.exit(f"check_sram_inputs: FAIL: no cell function read from {STDCELL}")

    # A clock gate passes its clock for the purpose of finding a clock root
    for gate in CLOCK_GATES:
        functions.setdefault(gate, {})["GCLK"] = "CLK"
    return functions


class Netlist:
    def __init__(self, data, top):
        self.module = data["modules"][top]
        self.cells = self.module["cells"]
        self.directions = {}
        for name, cell_module in data["modules"].items():
            self.directions[name] = {port: info["direction"] for port, info in cell_module["ports"].items()}
        self.functions = cell_functions()

        # Map each bit to the cell pin that drives it, and to the pins that it drives
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            pins = self.directions.get(cell["type"], cell.get("port_directions", {}))
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if pins.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    elif pins.get(pin) == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
        self.tied_high = {bit for bit, (name, pin) in self.driver.items() if self.cells[name]["type"] == "sg13g2_tiehi"}

        # Name the top-level ports and the nets
        self.port_of = {}
        for port, info in self.module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                self.port_of[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
        self.net_name = {}
        for name, info in sorted(self.module["netnames"].items(), key=lambda item: len(item[0])):
            if name.startswith("$"):
                continue
            for index, bit in enumerate(info["bits"]):
                self.net_name.setdefault(bit, name if len(info["bits"]) == 1 else f"{name}[{index}]")
        self.test_mode = {bit for bit, port in self.port_of.items() if port == "test_mode"}
        self.test_mode |= {bit for bit in self.driver if self.leaf_label(bit) == "test_mode"}
        self.resolved = {}

    def pins(self, name):
        return self.directions[self.cells[name]["type"]]

    def is_register(self, name):
        kind = self.cells[name]["type"]
        if kind in CLOCK_GATES or not kind.startswith("sg13g2_"):
            return False
        pins = self.pins(name)
        return "CLK" in pins and ("D" in pins or any(pin in pins for pin in ASYNC_PINS))

    def is_logic(self, name):
        kind = self.cells[name]["type"]
        return kind in self.functions and not self.is_register(name)

    def leaf_label(self, bit):
        """Name of a cone leaf: a port, a register or a macro."""
        if bit in ("0", "1"):
            return bit
        if bit not in self.driver:
            return self.port_of.get(bit, f"undriven {bit}")
        name, pin = self.driver[bit]
        if self.cells[name]["type"].startswith("sg13g2_IOPad"):
            pad = self.cells[name]["connections"].get("pad", [None])[0]
            return self.port_of.get(pad, name)
        return name

    def resolve(self, bit):
        """Function of a net in its leaves, with test_mode at 0: (leaves, truth table)."""
        if bit in self.resolved:
            return self.resolved[bit]
        leaves = []
        order = []
        seen = set()

        # Collect the gates back to the leaves, in evaluation order
        def collect(start):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                name = self.driver.get(net, (None, None))[0] if isinstance(net, int) else None
                if name is not None and self.is_logic(name):
                    stack.append((net, True))
                    for pin, bits in self.cells[name]["connections"].items():
                        if self.pins(name).get(pin) == "input":
                            stack.extend((input_bit, False) for input_bit in bits)
                else:
                    leaves.append(net)

        collect(bit)
        free = [net for net in leaves if net not in ("0", "1") and net not in self.test_mode and net not in self.tied_high
                and not (net in self.driver and self.cells[self.driver[net][0]]["type"] == "sg13g2_tielo")]
        if len(free) > MAX_LEAVES:
            result = (tuple(sorted(self.leaf_label(net) for net in free)), None)
            self.resolved[bit] = result
            return result

        # Evaluate every combination of the free leaves at once, one bit per combination
        width = 1 << len(free)
        ones = (1 << width) - 1
        value = {}
        for net in leaves:
            if net in free:
                index = free.index(net)
                pattern = 0
                for row in range(width):
                    if row >> index & 1:
                        pattern |= 1 << row
                value[net] = pattern
            elif net == "1" or net in self.tied_high:
                value[net] = ones
            else:
                value[net] = 0
        for net in order:
            name, pin = self.driver[net]
            cell = self.cells[name]
            scope = {input_pin: value[bits[0]] for input_pin, bits in cell["connections"].items()
                     if self.pins(name).get(input_pin) == "input"}
            value[net] = eval(self.functions[cell["type"]][pin], {}, scope) & ones

        # Keep the leaves that the function depends on
        table = value[bit]
        used = []
        for index, net in enumerate(free):
            stride = 1 << index
            low = 0
            high = 0
            for row in range(width):
                if row & stride:
                    high |= (table >> row & 1) << (row & ~stride)
                else:
                    low |= (table >> row & 1) << row
            if low != high:
                used.append(index)
        canonical = 0
        for row in range(1 << len(used)):
            full = sum(1 << used[position] for position in range(len(used)) if row >> position & 1)
            canonical |= (table >> full & 1) << row
        result = (tuple(self.leaf_label(free[index]) for index in used), canonical)
        self.resolved[bit] = result
        return result

    def async_resets(self, name):
        """The resolved asynchronous controls of a register that are not tied off."""
        controls = []
        for pin in ASYNC_PINS:
            bits = self.cells[name]["connections"].get(pin)
            if not bits:
                continue
            leaves, table = self.resolve(bits[0])
            if leaves or table == 0:
                controls.append((pin, bits[0], (leaves, table)))
        return controls

    def clock_root(self, name):
        bits = self.cells[name]["connections"].get("CLK")
        return self.resolve(bits[0]) if bits else None


def check_pins(netlist, macros):
    """Rule 1: no register with an asynchronous reset drives an SRAM input pin.

    An asynchronous reset that lands inside an SRAM's hold window can corrupt the word being
    written, so every register that drives an SRAM data, address, mask or enable pin must have
    RESET_B tied high. The wrappers reset the enables synchronously instead.
    """
    cells = netlist.cells
    feeders = set()
    offenders = set()
    for macro in macros:
        cell = cells[macro]
        pending = [bit for pin, bits in cell["connections"].items()
                   if pin not in CLOCK_PINS and netlist.pins(macro).get(pin) == "input" for bit in bits]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited or not isinstance(bit, int) or bit not in netlist.driver:
                continue
            visited.add(bit)
            name, pin = netlist.driver[bit]
            source = cells[name]
            pins = netlist.pins(name)
            if "RESET_B" in pins or "CLK" in pins and source["type"].startswith("sg13g2_"):
                if source["type"] in CLOCK_GATES:
                    continue
                feeders.add(name)
                reset = source["connections"].get("RESET_B", [])
                if reset and reset[0] not in netlist.tied_high and reset[0] != "1":
                    offenders.add(name)
                continue
            if source["type"].startswith("RM_IHPSG13_") or source["type"].startswith("sg13g2_IOPad"):
                continue
            for input_pin, bits in source["connections"].items():
                if pins.get(input_pin) == "input":
                    pending.extend(bits)
    print(f"check_sram_inputs: {len(macros)} SRAMs, {len(feeders)} registers in their input cones")
    for name in sorted(offenders)[:SHOWN]:
        print(f"check_sram_inputs: asynchronous reset on {name}")
    if not feeders:
        sys.exit("check_sram_inputs: FAIL: no register found in any SRAM input cone")
    return feeders, offenders


def samplers(netlist, macros, feeders):
    """Registers that sample an SRAM request, grant, address or data.

    These are every register of a wrapper and every register whose input cone holds a wrapper's
    owner register, which decides the grants.
    """
    wrappers = sorted({re.sub(r"\.g_\w+\.u_macro$", "", macro) for macro in macros})
    inside = {name for name in netlist.cells if netlist.is_register(name)
              and any(name.startswith(wrapper + ".") for wrapper in wrappers)}
    owners = [name for name in inside if re.search(r"\.owner_q\b", name)]
    if not owners:
        sys.exit("check_sram_inputs: FAIL: no wrapper owner register in the netlist")

    # Follow the owner registers forward to the registers that take the grants
    granted = set()
    pending = [bit for name in owners for bit in netlist.cells[name]["connections"]["Q"]]
    visited = set()
    while pending:
        bit = pending.pop()
        if bit in visited:
            continue
        visited.add(bit)
        for name, pin in netlist.loads.get(bit, []):
            if netlist.is_register(name):
                if pin != "CLK" and pin not in ASYNC_PINS:
                    granted.add(name)
            elif netlist.is_logic(name):
                for output_pin, bits in netlist.cells[name]["connections"].items():
                    if netlist.pins(name).get(output_pin) == "output":
                        pending.extend(bits)
    print(f"check_sram_inputs: {len(wrappers)} wrappers, {len(inside)} wrapper registers, "
          f"{len(granted - inside)} registers outside them that take a grant")
    return inside, inside | granted | feeders


def describe(netlist, leaves):
    """Sources of a reset, each register with the reset that clears it."""
    if not leaves:
        return "a constant"
    names = []
    for leaf in leaves:
        text = re.sub(r"\$.*$", "", leaf)
        if leaf in netlist.cells and netlist.is_register(leaf):
            controls = netlist.async_resets(leaf)
            if controls:
                text += " cleared by " + " & ".join(" & ".join(control[0]) or "a constant" for _, _, control in controls)
        names.append(text)
    return " & ".join(names)


def check_cones(netlist, macros, feeders):
    """Rule 2: no register in the cone of an SRAM sampler is cleared at another time.

    A register that another reset clears asynchronously changes the cone within the clock cycle,
    so the sampler can take a partly switched request, grant or address. A cone register may
    share the sampler's own asynchronous reset, or be reset by a register of the sampler's clock
    whose own reset is tied off, which makes the change a timed path.
    """
    cells = netlist.cells
    inside, targets = samplers(netlist, macros, feeders)

    # Registers on the core clock that give a synchronous reset
    def synchronous_to(root, leaves):
        for leaf in leaves:
            if leaf not in cells or not netlist.is_register(leaf):
                return False
            if netlist.async_resets(leaf) or netlist.clock_root(leaf) != root:
                return False
        return True

    cone_registers = set()
    reset_registers = set()
    offenders = {}
    for target in sorted(targets):
        root = netlist.clock_root(target)
        own = {control for _, _, control in netlist.async_resets(target)}
        pending = [bit for pin, bits in cells[target]["connections"].items()
                   if netlist.pins(target).get(pin) == "input" and pin != "CLK" and pin not in ASYNC_PINS
                   for bit in bits]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited or not isinstance(bit, int) or bit not in netlist.driver:
                continue
            visited.add(bit)
            name, pin = netlist.driver[bit]
            if netlist.is_register(name):
                cone_registers.add(name)
                controls = netlist.async_resets(name)
                if controls:
                    reset_registers.add(name)
                for _, control_bit, control in controls:
                    leaves, table = control
                    if table is not None and (control in own or synchronous_to(root, leaves)):
                        continue
                    record = offenders.setdefault(name, [control_bit, leaves, set()])
                    record[2].add(target)
                continue
            if not netlist.is_logic(name):
                continue
            for input_pin, bits in cells[name]["connections"].items():
                if netlist.pins(name).get(input_pin) == "input":
                    pending.extend(bits)
    print(f"check_sram_inputs: {len(targets)} registers sample an SRAM request, grant, address or data")
    print(f"check_sram_inputs: {len(cone_registers)} registers in their cones, "
          f"{len(reset_registers)} of them with an asynchronous reset")
    if not reset_registers:
        sys.exit("check_sram_inputs: FAIL: no register with an asynchronous reset in any sampler cone")

    # Report by register, a bit range counted once
    groups = {}
    for name, (control_bit, leaves, reached) in offenders.items():
        base = re.sub(r"(\[\d+\])*\$.*$", "", name)
        group = groups.setdefault(base, [0, netlist.net_name.get(control_bit, str(control_bit)), leaves, set()])
        group[0] += 1
        group[3] |= reached

    # Take the units in turn, so the first lines show every unit
    units = {}
    for base in sorted(groups, key=lambda base: (-len(groups[base][3]), base)):
        units.setdefault(re.sub(r"\[\d+\]", "", base.rpartition(".")[0]), []).append(base)
    shown = []
    while len(shown) < min(SHOWN, len(groups)):
        for unit in units.values():
            if unit and len(shown) < SHOWN:
                shown.append(unit.pop(0))
    for base in shown:
        count, net, leaves, reached = groups[base]
        outside = sorted(name for name in reached if name not in inside)
        examples = [re.sub(r"\$.*$", "", name) for name in sorted(reached - set(outside))[:1] + outside[:1]]
        bits = "1 bit" if count == 1 else f"{count} bits"
        print(f"check_sram_inputs: {base} ({bits}, reset {net} from {describe(netlist, leaves)}) "
              f"reaches {len(reached)} samplers, e.g. {' and '.join(examples)}")
    affected = set().union(*(reached for _, _, reached in offenders.values())) if offenders else set()
    return offenders, groups, affected


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_sram_inputs.py NETLIST TOP")
    data = netlist_json(sys.argv[1], sys.argv[2])
    netlist = Netlist(data, sys.argv[2])
    if not netlist.test_mode:
        sys.exit("check_sram_inputs: FAIL: no test_mode port")

    print("check_sram_inputs: tracing SRAM input cones")
    macros = [name for name, cell in netlist.cells.items() if cell["type"].startswith("RM_IHPSG13_")]
    if not macros:
        sys.exit("check_sram_inputs: FAIL: no SRAM macro in the netlist")
    feeders, pin_offenders = check_pins(netlist, macros)

    print("check_sram_inputs: tracing the cones of registers that sample SRAM requests")
    offenders, groups, affected = check_cones(netlist, macros, feeders)

    failed = False
    if pin_offenders:
        print(f"check_sram_inputs: {len(pin_offenders)} registers with an asynchronous reset drive SRAM inputs")
        failed = True
    if offenders:
        print(f"check_sram_inputs: {len(offenders)} registers in {len(groups)} groups, cleared by another "
              f"reset than the sampler's own, reach {len(affected)} samplers")
        failed = True
    if failed:
        sys.stdout.flush()
        sys.exit("check_sram_inputs: FAIL")
    print("check_sram_inputs: PASS")


if __name__ == "__main__":
    main()
