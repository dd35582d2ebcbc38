#!/usr/bin/env python3
"""The core reset at clock edges, on the routed netlist: in functional mode core_rst_n reaches no clear pin and
no logic, only the data input of the reset synchronizer's first flop, so every clear in the core comes from the
synchronizer's flop at a core_clk edge; and the flops of the core's ports have no clear, since they clear
through their data input.

reset_edges.py --netlist FINAL.v
"""
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLEAR_PINS = {"RESET_B", "SET_B"}
PORTS = ["mod_freq_word", "mod_valid", "mod_range_chip", "tc_data", "tc_valid"]
HELD = {"test_mode": 0, "scan_en": 0}
SYNCHRONIZER = "u_core_reset_sync.meta"


def is_flop(cell):
    return cell.startswith("sg13g2_") and "df" in cell


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv"))


class Design:
    def __init__(self, path):
        _, self.top = netlist.read(path)
        alias = {}
        for left, right in self.top.assigns:
            for target, source in zip(left, right):
                alias[target] = source
        self.alias = alias
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, pins in self.top.instances:
            for pin, bits in pins.items():
                for bit in bits:
                    bit = self.resolve(bit)
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (cell, name, pin, pins)
                    else:
                        self.loads[bit].append((cell, name, pin, pins))
        for target in alias:
            root = self.resolve(target)
            if root != target:
                self.loads[root].extend(self.loads.get(target, []))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def held_value(self, bit):
        """0 or 1 for a net that a held input sets through buffers and inverters, else None."""
        inverted = 0
        for _ in range(100):
            bit = self.resolve(bit)
            if bit in HELD:
                return HELD[bit] ^ inverted
            if bit in ("1'b0", "1'b1"):
                return int(bit[-1]) ^ inverted
            driver = self.driver.get(bit)
            if driver is None or not is_buffer(driver[0]):
                return None
            inverted ^= driver[0].startswith("sg13g2_inv")
            bit = driver[3]["A"][0]
        return None


def raw_reset_faults(design, port):
    faults = []
    pending = [design.resolve(port)]
    seen = set()
    reached_synchronizer = False
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell, name, pin, pins in design.loads.get(bit, []):
            if cell.startswith("sg13g2_antenna"):
                continue
            if is_buffer(cell):
                pending.append(design.resolve((pins.get("X") or pins.get("Y"))[0]))
            elif cell.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                select = design.held_value(pins["S"][0])
                if select is not None and select != int(pin[-1]):
                    continue
                pending.append(design.resolve(pins["X"][0]))
            elif is_flop(cell) and pin == "D" and name.startswith(SYNCHRONIZER):
                reached_synchronizer = True
            elif is_flop(cell) and pin in CLEAR_PINS:
                faults.append(f"{port} reaches the clear pin {name}/{pin}")
            else:
                faults.append(f"{port} reaches {cell} {name}/{pin}")
    if not reached_synchronizer:
        faults.append(f"{port} does not reach the data input of {SYNCHRONIZER}")
    return faults


def port_flop_faults(design):
    faults = []
    flops = 0
    for port in PORTS:
        for bit in design.top.bits(port):
            net = design.resolve(bit)
            driver = design.driver.get(net)
            while driver is not None and is_buffer(driver[0]) and not driver[0].startswith("sg13g2_inv"):
                net = design.resolve(driver[3]["A"][0])
                driver = design.driver.get(net)
            if driver is None or not is_flop(driver[0]):
                faults.append(f"{bit} is not driven by a flop through buffers")
                continue
            flops += 1
            cell, name, _, pins = driver
            clear = design.resolve(pins["RESET_B"][0]) if "RESET_B" in pins else "1'b1"
            if clear == "1'b1":
                continue
            tie = design.driver.get(clear)
            if tie is None or tie[0] != "sg13g2_tiehi":
                faults.append(f"{bit}: its flop {name} has a clear on {clear}")
    return faults, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    design = Design(arguments.netlist)
    faults = raw_reset_faults(design, "core_rst_n")
    port_faults, flops = port_flop_faults(design)
    faults += port_faults
    for fault in faults[:20]:
        print(f"reset_edges: {fault}")
    if len(faults) > 20:
        print(f"reset_edges: and {len(faults) - 20} more")
    print(f"reset_edges: {flops} port flops read")
    print(f"FIGURE reset_edge_faults {len(faults)}")
    if faults:
        print("reset_edges: FAIL")
        return 1
    print("reset_edges: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
