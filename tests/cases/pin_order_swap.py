#!/usr/bin/env python3
# Final DEF of the top with two pins swapped

import re
import sys

source, target, first, second = sys.argv[1:5]

# Keep the header and the pins, which is all that the pin files read
kept = []
with open(source) as stream:
    for line in stream:
        kept.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(kept) + "END DESIGN\n"

# Trade the placements of the two pins
places = {}
for name in (first, second):
    match = re.search(r"- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)", text, re.S)
    if not match:
        sys.exit(f"pin order swap: {name} is not in {source}")
    places[name] = match
edits = [(places[first].span(1), places[second].group(1)), (places[second].span(1), places[first].group(1))]
for (start, end), place in sorted(edits, reverse=True):
    text = text[:start] + place + text[end:]

with open(target, "w") as stream:
    stream.write(text)
print(f"pin order swap: {first} and {second} trade places in {target}")
