#!/usr/bin/env python3
# ==========================================================================
# case_spef.py : lumped parasitics for a flat timing case netlist
# ==========================================================================
# python3 case_spef.py NETLIST.v OUTPUT.spef [NET ...]
#     The named nets are left out.

import re
import sys

DRIVING_PINS = {"p2c", "Q", "X", "Y", "L_HI"}


def escape(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def read_netlist(path):
    """Module name, ports with their direction, and the pins on each net."""
    text = re.sub(r"//.*", "", open(path).read())
    module, body = re.search(r"module\s+(\w+)\s*\(.*?\);(.*)endmodule", text, re.S).groups()
    ports = {}
    for direction, bits, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if bits:
                high, low = map(int, bits[1:-1].split(":"))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    nets = {}
    for cell, instance, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", connections):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if cell == "eq_core":
                driving = pin == "result"
            else:
                driving = pin in DRIVING_PINS or (pin == "pad" and "Out" in cell)
            nets.setdefault(net, []).append((f"{instance.lstrip(chr(92))}:{pin}", "O" if driving else "I", cell))
    return module, ports, nets


def write_spef(path, module, ports, nets, skipped):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE "case"', '*VENDOR "Jibe-DEM"',
             '*PROGRAM "case_spef.py"', '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {'I' if direction == 'input' else 'O'}" for port, direction in ports.items()]
    lines.append("")
    for net, pins in nets.items():
        # A port's net that reaches only its pad has no wire, as in the chip
        if net in ports and all(cell.startswith("sg13g2_IOPad") for _, _, cell in pins):
            continue
        nodes = list(pins)
        if net in ports:
            nodes.append((net, "I" if ports[net] == "input" else "O", None))
        if net in skipped or len(nodes) < 2:
            continue
        total = 0.004 + 0.002 * len(nodes)
        driver = next(node for node, way, cell in nodes if (way == "O") == (cell is not None))
        lines += [f"*D_NET {escape(net)} {total:.4f}", "*CONN"]
        lines += [f"*P {escape(node)} {way}" if cell is None else f"*I {escape(node)} {way}" for node, way, cell in nodes]
        lines.append("*CAP")
        lines += [f"{index} {escape(node)} {total / len(nodes):.4f}" for index, (node, _, _) in enumerate(nodes, 1)]
        lines.append("*RES")
        loads = [node for node, _, _ in nodes if node != driver]
        lines += [f"{index} {escape(driver)} {escape(node)} 20" for index, node in enumerate(loads, 1)]
        lines += ["*END", ""]
    open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    module, ports, nets = read_netlist(sys.argv[1])
    write_spef(sys.argv[2], module, ports, nets, set(sys.argv[3:]))
