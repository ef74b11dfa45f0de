#!/usr/bin/env python3
"""A copy of a routed DEF that keeps only the listed nets' wires, for a
picture of a metal-only change."""

import re
import sys

if len(sys.argv) != 4:
    print("usage: eco_picture_def.py DEF NETS_FILE OUT")
    sys.exit(2)
source, nets_file, out = sys.argv[1:]
keep = set()
with open(nets_file) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] in ("full", "tap"):
            keep.add(words[1])
if not keep:
    print(f"eco_picture_def: {nets_file} lists no nets")
    sys.exit(1)

text = open(source).read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
if not nets:
    print(f"eco_picture_def: {source} has no NETS")
    sys.exit(1)
kept = 0
body = []
for statement in re.split(r"(?<=;)\n", nets.group(1)):
    if not statement.strip():
        continue
    name = statement.split()[1]
    if name in keep:
        body.append(statement + "\n")
        kept += 1
    else:
        body.append(re.split(r"\s*\+ (?:ROUTED|FIXED|COVER)\b", statement)[0].rstrip(" ;") + " ;\n")
special = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", text, re.M | re.S)
head = text[: nets.start()]
if special:
    head = head[: special.start()] + head[special.end():]
with open(out, "w") as handle:
    handle.write(head + f"NETS {len(body)} ;\n" + "".join(body) + "END NETS\n" + text[nets.end():])
print(f"eco_picture_def: {kept} of {len(keep)} listed nets kept with their wires in {out}")
