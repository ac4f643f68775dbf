#!/usr/bin/env python3
"""tiny_gds.py OUT [--date N] [--x N]: a GDS of one cell with one rectangle,
written for the self-test of scripts/compare_gds; --date sets the minute of
every date, --x the rectangle's right edge in database units."""
import argparse
import struct


def rec(rtype, dtype, data=b""):
    return struct.pack(">HBB", 4 + len(data), rtype, dtype) + data


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--date", type=int, default=0)
    ap.add_argument("--x", type=int, default=1000)
    args = ap.parse_args()
    date = struct.pack(">12h", 2026, 12, 22, 7, args.date, 0, 2026, 12, 22, 7, args.date, 0)
    xy = struct.pack(">10i", 0, 0, args.x, 0, args.x, 500, 0, 500, 0, 0)
    units = bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54")  # 1e-3 user unit, 1e-9 m
    gds = (rec(0x00, 0x02, struct.pack(">h", 600)) + rec(0x01, 0x02, date)
           + rec(0x02, 0x06, b"TINY") + rec(0x03, 0x05, units)
           + rec(0x05, 0x02, date) + rec(0x06, 0x06, b"TOP\0")
           + rec(0x08, 0x00) + rec(0x0D, 0x02, struct.pack(">h", 8))
           + rec(0x0E, 0x02, struct.pack(">h", 0)) + rec(0x10, 0x03, xy)
           + rec(0x11, 0x00) + rec(0x07, 0x00) + rec(0x04, 0x00))
    open(args.out, "wb").write(gds)


if __name__ == "__main__":
    main()
