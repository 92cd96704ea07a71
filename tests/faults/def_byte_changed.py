#!/usr/bin/env python3
# ============================================================================
# def_byte_changed.py
# Deliberate test bug: one digit of a released DEF changed
# ============================================================================

# The first digit past the middle of the file is raised by one, so the DEF
# still reads and only its checksum tells it apart.
import sys

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
for at in range(len(data) // 2, len(data)):
    if 0x30 <= data[at] <= 0x39:
        old = chr(data[at])
        data[at] = 0x30 + (data[at] - 0x30 + 1) % 10
        break
else:
    sys.exit(f"no digit in the second half of {path}")
open(path, "wb").write(data)
print(f"def_byte_changed: byte {at} of {path} from {old} to {chr(data[at])}")
