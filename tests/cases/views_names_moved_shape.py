# A copy of a GDS whose top cell (named as the file) has its first coordinate moved 5 nm east
import os
import struct
import sys

source, target = sys.argv[1:3]
top = os.path.splitext(os.path.basename(source))[0].encode()
data = bytearray(open(source, "rb").read())
position = 0
inside = False
while position + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, position)
    if record == 0x06:
        inside = bytes(data[position + 4:position + length]).rstrip(b"\0") == top
    elif record == 0x10 and inside:
        x = struct.unpack_from(">i", data, position + 4)[0]
        struct.pack_into(">i", data, position + 4, x + 5)
        break
    position += length
else:
    sys.exit(f"no shape of cell {top.decode()} in {source}")
open(target, "wb").write(data)
