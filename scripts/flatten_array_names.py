#!/usr/bin/env python3
# Flatten the register names of unpacked arrays in a netlist
import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Take each array as NAME or NAME=AxB, the sizes of its dimensions
given = {}
arrays = []
for word in sys.argv[3:]:
    name, _, sizes = word.partition("=")
    arrays.append(name)
    if sizes:
        given[name] = [int(size) for size in sizes.split("x")]

# Find each array's dimensions from the names that it has
pattern = re.compile(r"\\(%s)((?:\[\d+\])+)(\$\S*)" % "|".join(re.escape(a) for a in arrays))
extent = defaultdict(lambda: defaultdict(int))
for match in pattern.finditer(text):
    indices = [int(i) for i in re.findall(r"\d+", match.group(2))]
    for level, index in enumerate(indices):
        extent[match.group(1)][level] = max(extent[match.group(1)][level], index + 1)

# Flatten every index, the last one running fastest
def flat(match):
    name = match.group(1)
    indices = [int(i) for i in re.findall(r"\d+", match.group(2))]
    sizes = given.get(name) or [extent[name][level] for level in range(len(indices))]
    if len(sizes) != len(indices) or any(index >= size for index, size in zip(indices, sizes)):
        sys.exit("flatten_array_names: %s%s lies outside the sizes %s" % (name, match.group(2), sizes))
    bit = 0
    for index, size in zip(indices, sizes):
        bit = bit * size + index
    return "\\%s[%d]%s" % (name, bit, match.group(3))

renamed, count = pattern.subn(flat, text)
missing = [name for name in arrays if not extent[name]]
if missing:
    sys.exit("flatten_array_names: no register of %s in %s" % (", ".join(missing), source))
open(target, "w").write(renamed)
for name in arrays:
    print("flatten_array_names: %s sizes %s, seen %s" % (name, given.get(name), dict(extent[name])))
print("flatten_array_names: %d names rewritten" % count)
