#!/usr/bin/env python3
"""Wire RC per unit length that makes the placement estimate match extraction.

calibrate_rc.py ESTIMATE.spef EXTRACTED.spef CLOCK_NETS.txt
The estimate must come from the stock wire RC given below, on the same placement.
"""
import re
import sys

# setRC.tcl of the platform (ohm/um, pF/um)
STOCK = {"signal": (2.07259e-3, 1.73072e-4), "clock": (2.48603e-3, 1.44812e-4)}


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    scale = {"C": 1.0, "R": 1.0}
    units = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                if unit not in units:
                    sys.exit(f"calibrate_rc: unknown unit in {path}: {line.strip()}")
                scale[line[1]] = float(value) * units[unit]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * scale["C"], 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                elif fields:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * scale["R"]
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    with open(sys.argv[3]) as listing:
        clocks = {line.strip().replace("\\", "") for line in listing if line.strip()}
    if not estimate or not extracted:
        sys.exit("calibrate_rc: no nets read")
    missing = 0
    for kind in ("signal", "clock"):
        r_stock, c_stock = STOCK[kind]
        length = cap = res = 0.0
        count = 0
        for net, (c_est, _) in estimate.items():
            if (net in clocks) != (kind == "clock") or c_est <= 0:
                continue
            if net not in extracted:
                missing += 1
                continue
            length += c_est / c_stock
            cap += extracted[net][0]
            res += extracted[net][1]
            count += 1
        if not count:
            sys.exit(f"calibrate_rc: no {kind} nets matched")
        print(f"{kind}: {count} nets, estimated length {length / 1000:.0f} mm, "
              f"extracted {cap:.1f} pF and {res / 1000:.0f} kohm")
        print(f"{kind}: stock r {r_stock:.5e} c {c_stock:.5e}, "
              f"calibrated r {res / length:.5e} c {cap / length:.5e} "
              f"(x{res / length / r_stock:.3f}, x{cap / length / c_stock:.3f})")
    if missing > len(estimate) // 100:
        sys.exit(f"calibrate_rc: {missing} estimated nets missing from the extraction")
    print(f"nets missing from the extraction: {missing}")


if __name__ == "__main__":
    main()
