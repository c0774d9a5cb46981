#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="a small channel netlist with four scan chains, whole or with one fault")
parser.add_argument("--out", required=True)
parser.add_argument("--fault", choices=["none", "sce", "cut"], default="none")
args = parser.parse_args()

chains, flops = 4, 6
lines = ["module ddc_channel (clk_sample, rst_sample_n, test_mode, scan_en, scan_in, scan_out);",
         "  input clk_sample;", "  input rst_sample_n;", "  input test_mode;", "  input scan_en;",
         "  input [3:0] scan_in;", "  output [3:0] scan_out;", "  wire clock;", "  wire enable;"]
body = ["  sg13g2_buf_4 clock_buffer (.A(clk_sample), .X(clock));", "  sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable));"]
for chain in range(chains):
    previous = f"scan_in[{chain}]"
    for index in range(flops):
        name = f"chain{chain}_flop{index}"
        lines.append(f"  wire {name}_q;")
        enable = "1'b0" if args.fault == "sce" and chain == 2 and index == 3 else "enable"
        source = "1'b0" if args.fault == "cut" and chain == 1 and index == 4 else previous
        body.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK(clock), .D({name}_q), .RESET_B(rst_sample_n), .SCD({source}), "
                    f".SCE({enable}), .Q({name}_q));")
        previous = f"{name}_q"
        if index == 2:
            lines += [f"  wire {name}_inverted;", f"  wire {name}_buffered;"]
            body += [f"  sg13g2_inv_1 {name}_inverter (.A({previous}), .Y({name}_inverted));",
                     f"  sg13g2_buf_1 {name}_buffer (.A({name}_inverted), .X({name}_buffered));"]
            previous = f"{name}_buffered"
    body.append(f"  assign scan_out[{chain}] = {previous};")
open(args.out, "w").write("\n".join(lines + body + ["endmodule"]) + "\n")
