#!/usr/bin/env python3
import zlib


# zlib.crc32 is the reflected CRC-32 with an all-ones start and a final inversion, taken here over
# the 64 bytes of the four payload flits, byte 0 of flit 0 (flit bits 7:0) first
def show(name, payload):
    assert len(payload) == 64
    print(f"EXAMPLE {name} crc 0x{zlib.crc32(payload):08X}")
    for flit in range(4):
        body = payload[16 * flit:16 * flit + 16]
        print(f"  flit {flit} body 0x{body[::-1].hex().upper()}")


show("full", bytes(range(64)))
show("short", bytes(range(20)) + bytes(44))
