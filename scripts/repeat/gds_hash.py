"""SHA-256 of a GDS file with the dates of its library and structure headers
(BGNLIB, BGNSTR) set to zero, so that two writes of one layout compare equal.
    python3 scripts/repeat/gds_hash.py FILE...
"""
import hashlib
import sys

BGNLIB, BGNSTR = 0x0102, 0x0502

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    pos = headers = 0
    while pos < len(data):
        if pos + 4 > len(data):
            sys.exit(f"{path}: record header cut off at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        kind = int.from_bytes(data[pos + 2:pos + 4], "big")
        if length < 4 or pos + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {pos}")
        if kind in (BGNLIB, BGNSTR):
            data[pos + 4:pos + length] = bytes(length - 4)
            headers += 1
        pos += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    if headers == 0:
        sys.exit(f"{path}: no library or structure header found")
    print(f"{hashlib.sha256(data).hexdigest()}  {headers} headers masked  {path}")
