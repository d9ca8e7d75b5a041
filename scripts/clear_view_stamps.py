#!/usr/bin/env python3
"""Copy a GDS or SPEF view with its write date fixed."""

import struct
import sys

# KLayout writes zero dates with its timestamps off
FIXED_DATE = '*DATE "Thu Jan 1 00:00:00 1970"'
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def fail(message):
    print(f"clear_view_stamps: FAIL: {message}")
    sys.exit(1)


def clear_gds(data):
    out = bytearray(data)
    offset = 0
    cleared = 0
    while offset < len(out):
        if offset + 4 > len(out):
            fail(f"record header cut short at byte {offset}")
        length, record = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4 or offset + length > len(out):
            fail(f"record of length {length} at byte {offset} runs past the file")
        if record in DATED_RECORDS:
            if length != 28:
                fail(f"date record 0x{record:04x} at byte {offset} has length {length}")
            out[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        offset += length
        if record == 0x0400:  # ENDLIB
            break
    if cleared == 0:
        fail("no BGNLIB or BGNSTR record found")
    return bytes(out), cleared


def clear_spef(text):
    lines = text.split("\n")
    dated = [index for index, line in enumerate(lines[:20]) if line.startswith("*DATE ")]
    if len(dated) != 1:
        fail(f"{len(dated)} *DATE lines in the header")
    lines[dated[0]] = FIXED_DATE
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: clear_view_stamps.py SOURCE TARGET")
    source, target = sys.argv[1:]
    if source.endswith(".gds"):
        with open(source, "rb") as handle:
            data, cleared = clear_gds(handle.read())
        with open(target, "wb") as handle:
            handle.write(data)
        print(f"clear_view_stamps: {target}: {cleared} date records cleared")
    elif source.endswith(".spef"):
        with open(source) as handle:
            text = clear_spef(handle.read())
        with open(target, "w") as handle:
            handle.write(text)
        print(f"clear_view_stamps: {target}: date line fixed")
    else:
        fail(f"{source} is neither a GDS nor a SPEF file")


if __name__ == "__main__":
    main()
