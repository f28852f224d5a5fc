#!/usr/bin/env python3
"""Scan chains of the hpd netlist traced from scan_in to scan_out."""

import argparse
import json
import re
import sys

CHAIN_CLOCKS = ["clk_sys"] * 5 + ["clk_adc"] * 2 + ["clk_reg"]
CLOCK_ROOTS = {
    "u_occ_sys.u_mux.u_out_inv": "clk_sys",
    "u_occ_adc.u_mux.u_out_inv": "clk_adc",
    "u_mux_reg.u_out_inv": "clk_reg",
}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# scan_out gates, which pass the chain on their A input while test_mode is high
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
KEPT_PREFIXES = ("u_occ_sys.", "u_occ_adc.", "u_mux_reg.", "u_rst_sys.", "u_rst_adc.", "u_rst_reg.", "u_rst_all.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("plusargs", help="file written with the chain lengths for the testbench")
    parser.add_argument("--cell-delay", type=float, required=True, help="ns per cell in the simulation")
    parser.add_argument("--q-delay", type=float, required=True, help="ns from clock to Q in the simulation")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["hpd"]
    cells = module["cells"]
    ports = module["ports"]

    # drivers and loads of every net bit
    driver = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"scan_trace: cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    driver.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))
    port_bit = {}
    for port, info in ports.items():
        for index, bit in enumerate(info["bits"]):
            if info["direction"] == "output":
                port_bit.setdefault(bit, []).append(f"{port}[{index}]")
            else:
                driver.setdefault(bit, []).append((None, f"{port}[{index}]"))

    results = []

    def check(ok, text):
        results.append((ok, text))

    # Scan endpoints reached from one net through buffers and inverters
    def follow(bit):
        reached = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in port_bit.get(net, []):
                if name.startswith("scan_out["):
                    reached.append((name, None, inversions))
            for name, pin in loads.get(net, []):
                kind = cells[name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SCD":
                    reached.append((name, "SCD", inversions))
                elif BUFFER.match(kind) and pin == "A":
                    stack.append((cells[name]["connections"]["X"][0], inversions))
                elif INVERTER.match(kind) and pin == "A":
                    stack.append((cells[name]["connections"]["Y"][0], inversions + 1))
                elif OUTPUT_GATE.match(kind) and pin == "A":
                    stack.append((cells[name]["connections"]["X"][0], inversions))
        return reached

    # Clock domain and depth below the domain root of one flop
    root_of = {}

    def clock_root(bit):
        path = []
        result = None
        while result is None:
            if isinstance(bit, str):
                result = (f"constant {bit}", 0)
                break
            if bit in root_of:
                result = root_of[bit]
                break
            path.append(bit)
            sources = driver.get(bit, [])
            if len(sources) != 1:
                result = (f"{len(sources)} drivers", 0)
                break
            name, pin = sources[0]
            if name is None:
                result = (f"port {pin}", 0)
                break
            kind = cells[name]["type"]
            if name in CLOCK_ROOTS:
                result = (CLOCK_ROOTS[name], 0)
            elif BUFFER.match(kind) or INVERTER.match(kind):
                bit = cells[name]["connections"]["A"][0]
            elif CLOCK_GATE.match(kind):
                bit = cells[name]["connections"]["CLK"][0]
            else:
                result = (f"cell {name} ({kind})", 0)
        domain, depth = result
        for step in reversed(path):
            depth += 1
            root_of[step] = (domain, depth)
        return root_of[path[0]] if path else result

    # free spare flops stay off the chains, with their scan enable on their group's tie-low net
    net_bits = {name: info["bits"] for name, info in module["netnames"].items()}

    def free_spare(name):
        group = re.match(r"(spare_\d+_\d+)_flop\d$", name)
        return bool(group) and cells[name]["connections"].get("SCE") == net_bits.get(group.group(1) + "_low")

    spares = [name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"]) and free_spare(name)]
    scan_flops = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"]) and name not in spares)
    chain_of = {}
    lengths = []
    depths = {}

    # walk each chain
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = ports["scan_in"]["bits"][chain]
        order = []
        inversions = 0
        problem = None
        reached = follow(start)
        while problem is None:
            if len(reached) != 1:
                where = order[-1] if order else f"scan_in[{chain}]"
                problem = f"{where} reaches {len(reached)} scan inputs or outputs"
                break
            name, pin, count = reached[0]
            inversions += count
            if pin is None:
                if name != f"scan_out[{chain}]":
                    problem = f"ends at {name}"
                break
            if name in chain_of:
                problem = f"{name} is already on chain {chain_of[name]}"
                break
            chain_of[name] = chain
            order.append(name)
            domain, depth = clock_root(cells[name]["connections"]["CLK"][0])
            if domain != clock:
                problem = f"{name} is clocked from {domain}"
                break
            depths.setdefault(clock, []).append(depth)
            reached = follow(cells[name]["connections"]["Q"][0])
        if problem is None and inversions % 2:
            problem = "inverts the data"
        lengths.append(len(order) if problem is None else -1)
        check(problem is None, f"netlist chain {chain} {clock}: {len(order)} scan flops"
              + (f", {problem}" if problem else ""))

    # every scan flop on exactly one chain
    orphans = [name for name in scan_flops if name not in chain_of]
    check(not orphans and len(scan_flops) > 0,
          f"netlist: {len(scan_flops)} scan flops, {len(orphans)} on no chain, {len(spares)} free spare flops left off"
          + (f" (first {orphans[0]})" if orphans else ""))

    # Only the clock controllers, clock muxes and reset synchronizers keep plain flops
    plain = sorted(name for name, cell in cells.items() if PLAIN_FLOP.match(cell["type"]))
    strays = [name for name in plain if not name.startswith(KEPT_PREFIXES)]
    check(not strays, f"netlist: {len(plain)} flops outside the chains, {len(strays)} of them not in a "
          "clock controller, clock mux or reset synchronizer" + (f" (first {strays[0]})" if strays else ""))

    # balance within each domain
    for clock in sorted(set(CHAIN_CLOCKS)):
        counts = [lengths[chain] for chain, name in enumerate(CHAIN_CLOCKS) if name == clock]
        if min(counts) < 0:
            check(False, f"netlist {clock} chain lengths not comparable, {counts.count(-1)} chains broken")
        else:
            check(max(counts) - min(counts) <= 1, f"netlist {clock} chain lengths {min(counts)} to {max(counts)}")

    # The kit's flop models have no delay of their own, so the simulation gives Q a delay. A bit is
    # lost when a capturing flop's clock arrives later than its neighbour's Q changes.
    for clock in sorted(depths):
        spread = (max(depths[clock]) - min(depths[clock])) * args.cell_delay
        check(spread < args.q_delay / 2,
              f"netlist {clock} clock tree {min(depths[clock])} to {max(depths[clock])} cells deep, "
              f"{spread:.1f} ns spread against {args.q_delay:.1f} ns clock to Q")

    with open(args.plusargs, "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"+chain_length{chain}={length}\n")

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    return 0 if all(ok for ok, text in results) else 1


if __name__ == "__main__":
    sys.exit(main())
