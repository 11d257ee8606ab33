#!/usr/bin/env python3
"""Write the north-edge pin order of prd, west to east, one pin a line."""

import sys


def pin_order():
    pins = [f"smp_data[{bit}]" for bit in range(128)]
    pins += ["smp_valid", "smp_carrier[0]", "smp_carrier[1]", "smp_cfg", "smp_frame"]
    pins += ["smp_clk", "smp_rst_n", "clk", "rst_n", "test_mode", "scan_en"]
    pins += [f"scan_in[{chain}]" for chain in range(8)]
    pins += [f"rpt_data[{bit}]" for bit in range(64)]
    pins += ["rpt_valid", "rpt_ready"]
    pins += [f"scan_out[{chain}]" for chain in range(8)]
    return pins


def main():
    pins = pin_order()
    lines = ["# North edge of prd, west to east. Written by flow/pin_order.py; edit that script, not this file."]
    lines += pins
    text = "\n".join(lines) + "\n"
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
