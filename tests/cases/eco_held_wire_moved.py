import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import wires  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--bad", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.good)
block = database.getChip().getBlock()
with open(args.nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# The clock trunk's root net, which the ECO must leave alone, gets its first straight segment moved
# across by one track.
net = block.findNet("clk_sample")
if net is None or net.getName() in changed or net.getWire() is None:
    sys.exit("eco_held_wire_moved: clk_sample is missing, listed or unrouted")
tokens = list(wires.decode(net))
for index in range(len(tokens) - 2):
    path, start, end = tokens[index:index + 3]
    if path[0] == "PATH" and start[0] in ("POINT", "POINT_EXT") and end[0] == start[0] and start[1:3] != end[1:3]:
        break
else:
    sys.exit("eco_held_wire_moved: clk_sample has no plain segment")
pitch = block.getTech().findLayer(path[1]).getPitch()
shift = (pitch, 0) if start[1] == end[1] else (0, pitch)
tokens[index + 1] = (start[0], start[1] + shift[0], start[2] + shift[1], *start[3:])
tokens[index + 2] = (end[0], end[1] + shift[0], end[2] + shift[1], *end[3:])
odb.dbWire_destroy(net.getWire())
wires.encode_tokens(tokens, block, net)
odb.write_db(database, args.bad)
print(f"eco_held_wire_moved: clk_sample {path[1]} segment {start[1:3]} to {end[1:3]} moved by {shift}")
