#!/usr/bin/env python3
# Scan description with two planted faults

import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

# Swap the tenth and eleventh cells of chain 4, and add one flop to the length of chain 9
chain = None
cells = []
for at, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["chain"]:
        chain = int(words[1])
        if chain == 9:
            length = words.index("length") + 1
            words[length] = str(int(words[length]) + 1)
            lines[at] = " ".join(words)
            print(f"scan description faults: chain 9 now claims length {words[length]}")
    elif words[:1] == ["cell"] and chain == 4 and words[1] in ("10", "11"):
        cells.append(at)
first, second = cells
names = (lines[first].split()[-1], lines[second].split()[-1])
lines[first] = " ".join(lines[first].split()[:-1] + [names[1]])
lines[second] = " ".join(lines[second].split()[:-1] + [names[0]])
print(f"scan description faults: chain 4 swaps {names[0]} and {names[1]}")

with open(target, "w") as stream:
    stream.write("\n".join(lines))
