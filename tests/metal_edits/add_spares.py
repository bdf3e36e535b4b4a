#!/usr/bin/env python3
"""Spare groups added to a layout netlist that has none, with their spare list, for tests."""

import argparse
import re

GATES = [("nand2", "sg13g2_nand2_1", "Y", ["A", "B"]), ("nor2", "sg13g2_nor2_1", "Y", ["A", "B"]),
         ("a21oi", "sg13g2_a21oi_1", "Y", ["A1", "A2", "B1"]), ("o21ai", "sg13g2_o21ai_1", "Y", ["A1", "A2", "B1"]),
         ("a22oi", "sg13g2_a22oi_1", "Y", ["A1", "A2", "B1", "B2"]), ("mux2", "sg13g2_mux2_1", "X", ["A0", "A1", "S"]),
         ("xor2", "sg13g2_xor2_1", "X", ["A", "B"]), ("inv_0", "sg13g2_inv_1", "Y", ["A"]),
         ("inv_1", "sg13g2_inv_1", "Y", ["A"]), ("buf4", "sg13g2_buf_4", "X", ["A"]),
         ("delay_0", "sg13g2_dlygate4sd3_1", "X", ["A"]), ("delay_1", "sg13g2_dlygate4sd3_1", "X", ["A"])]


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reset-net", required=True)
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-spares", required=True)
    arguments = parser.parse_args()

    # Core area from the placed cells
    xs, ys = [], []
    units = 1000.0
    inside = False
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.search(r"sg13g2_\w+.*?\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                xs.append(int(match.group(1)) / units)
                ys.append(int(match.group(2)) / units)
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)

    # Groups on a regular grid
    lines = []
    rows = ["name\tmaster\tgroup\tx_um\ty_um\tclock"]
    group = 0
    for column in range(arguments.columns):
        for row in range(arguments.rows):
            group += 1
            tag = f"{group:02d}"
            x = left + (column + 0.5) * (right - left) / arguments.columns
            y = bottom + (row + 0.5) * (top - bottom) / arguments.rows
            ties = [f"spare_{tag}_tielo_{index}_net" for index in range(4)]
            for index, net in enumerate(ties):
                lines.append(f" wire {net};")
                lines.append(f" sg13g2_tielo spare_{tag}_tielo_{index} (.L_LO({net}));")
                rows.append(f"spare_{tag}_tielo_{index}\tsg13g2_tielo\t{tag}\t{x:.2f}\t{y + 2:.2f}\t")
            lines.append(f" wire spare_{tag}_tiehi_0_net;")
            lines.append(f" sg13g2_tiehi spare_{tag}_tiehi_0 (.L_HI(spare_{tag}_tiehi_0_net));")
            rows.append(f"spare_{tag}_tiehi_0\tsg13g2_tiehi\t{tag}\t{x:.2f}\t{y + 2:.2f}\t")
            loads = 0
            for kind, master, output, inputs in GATES:
                connections = []
                for pin in inputs:
                    connections.append(f".{pin}({ties[loads // 8]})")
                    loads += 1
                lines.append(f" {master} spare_{tag}_{kind} ({', '.join(connections)}, .{output}());")
                rows.append(f"spare_{tag}_{kind}\t{master}\t{tag}\t{x + len(rows) % 7:.2f}\t{y:.2f}\t")
            for index, clock in enumerate(["clk", "clk_ctl"]):
                lines.append(f" sg13g2_sdfrbpq_1 spare_{tag}_flop_{index} (.CLK({clock}), .D({ties[3]}), .SCD({ties[3]}), "
                             f".SCE(scan_en), .RESET_B({escaped(arguments.reset_net)}), .Q());")
                rows.append(f"spare_{tag}_flop_{index}\tsg13g2_sdfrbpq_1\t{tag}\t{x:.2f}\t{y - 2:.2f}\t{clock}")
            for index in range(2):
                lines.append(f" sg13g2_antennanp spare_{tag}_diode_{index} (.A({ties[3]}));")
                rows.append(f"spare_{tag}_diode_{index}\tsg13g2_antennanp\t{tag}\t{x:.2f}\t{y - 2:.2f}\t")

    text = open(arguments.netlist).read()
    end = text.rfind("endmodule")
    with open(arguments.out_netlist, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    with open(arguments.out_spares, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
