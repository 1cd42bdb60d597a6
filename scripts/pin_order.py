#!/usr/bin/env python3
"""North-edge pin order of both levels, from the channel controller's interface."""

import argparse
import sys

BYTE_LANES = 32


def bits(name, width, low=0):
    return [f"{name}[{bit}]" for bit in range(low, low + width)]


def lane(channel, byte):
    """The four data bytes of one byte lane: request, write data, read data, response."""
    pins = []
    for bus in (f"fab{channel}_req_data", f"mc{channel}_wd_data", f"mc{channel}_rd_data", f"fab{channel}_rsp_data"):
        pins += [(pin, pin) for pin in bits(bus, 8, 8 * byte)]
    return pins


def control(channel):
    """Address, tag, mask, flags and handshakes of one channel, as (top pin, partition pin)."""
    fab = f"fab{channel}"
    mc = f"mc{channel}"
    pins = [(f"{fab}_req_valid", f"{fab}_req_valid"), (f"{fab}_req_ready", f"{fab}_req_ready")]
    pins += [(f"{fab}_req_op[0]", f"{fab}_req_write"), (f"{fab}_req_op[1]", None)]
    pins += [(pin, pin) for pin in bits(f"{fab}_req_tag", 8)]
    pins += [(pin, None) for pin in bits(f"{fab}_req_addr", 5)]
    pins += [(pin, pin) for pin in bits(f"{fab}_req_addr", 29, 5)]
    pins += [(pin, pin) for pin in bits(f"{fab}_req_mask", 32)]
    pins += [(f"{fab}_rsp_valid",) * 2, (f"{fab}_rsp_ready",) * 2]
    pins += [(pin, pin) for pin in bits(f"{fab}_rsp_tag", 8) + bits(f"{fab}_rsp_err", 8)]
    pins += [(f"{mc}_cmd_valid",) * 2, (f"{mc}_cmd_ready",) * 2, (f"{mc}_cmd_write",) * 2]
    pins += [(pin, pin) for pin in bits(f"{mc}_cmd_row", 24) + bits(f"{mc}_cmd_col", 6) + bits(f"{mc}_cmd_tag", 8)]
    pins += [(f"{mc}_wd_valid",) * 2, (f"{mc}_wd_ready",) * 2]
    pins += [(pin, pin) for pin in bits(f"{mc}_wd_mask", 32)]
    pins += [(f"{mc}_rd_valid",) * 2, (f"{mc}_rd_ready",) * 2]
    pins += [(pin, pin) for pin in bits(f"{mc}_rd_tag", 8)]
    return pins


def channel_half(channel):
    """One channel from its outer edge inwards: low lanes, control, high lanes."""
    pins = []
    for byte in range(BYTE_LANES // 2):
        pins += lane(channel, byte)
    pins += control(channel)
    for byte in range(BYTE_LANES // 2, BYTE_LANES):
        pins += lane(channel, byte)
    return pins


def middle():
    """Clock, resets, power control, scan and the partition's control between the two channels."""
    pins = [("scan_en", "scan_en"), ("clk", "clk"), ("rst_n", "rst_n"), ("pwr_iso_en", None), ("pwr_ecc_rst_n", None)]
    pins += [(pin, None) for pin in bits("scan_in", 6) + bits("scan_out", 6)]
    pins += [(f"scan_in[{chain + 6}]", f"scan_in[{chain}]") for chain in range(24)]
    pins += [(f"scan_out[{chain + 6}]", f"scan_out[{chain}]") for chain in range(24)]
    partition_only = ["ctl_flush", "ctl_bist", "bist_busy", "bist_done", "bist_fail"]
    partition_only += bits("ctl_clean", 2) + bits("ctl_idle", 2) + bits("ctl_work", 2) + bits("bist_macro_fail", 10)
    pins += [(None, pin) for pin in partition_only]
    return pins


def order():
    west = channel_half(0)
    east = list(reversed(channel_half(1)))
    return west + middle() + east


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="pin order file to write")
    args = parser.parse_args()
    pins = order()
    top = [top for top, _ in pins if top]
    partition = [part for _, part in pins if part]
    for name, names in (("top", top), ("partition", partition)):
        if len(set(names)) != len(names):
            sys.exit(f"pin_order: a {name} pin appears twice")
    with open(args.output, "w") as out:
        out.write("# Pin slots, written by scripts/pin_order.py from the controller's interface order: slot, top-level pin, partition pin (- where the level has none), west to east\n")
        for slot, (top_pin, partition_pin) in enumerate(pins):
            out.write(f"{slot} {top_pin or '-'} {partition_pin or '-'}\n")
    print(f"pin_order: {len(pins)} slots, {len(top)} top-level pins, {len(partition)} partition pins")


if __name__ == "__main__":
    main()
