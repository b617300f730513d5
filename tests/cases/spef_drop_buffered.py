import re
import sys

# A copy of a SPEF without the parasitics of the nets that the pin buffers drive (*_buffered).
source, target = sys.argv[1], sys.argv[2]
names = {}
dropped = 0
with open(source) as reader, open(target, "w") as writer:
    skipping = False
    for line in reader:
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match and not line.startswith("*D_NET"):
            names[match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = names.get(net, net).endswith("_buffered")
            dropped += skipping
        if not skipping:
            writer.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit(f"no *_buffered net in {source}")
print(f"{dropped} buffered nets dropped from {source}")
