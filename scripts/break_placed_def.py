#!/usr/bin/env python3
"""A placed lane DEF with one pin on the north edge and one chain cut."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

die_top = re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text, re.M).group(1)
pin = re.compile(r"(^    - row_valid \+ NET.*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \) )N( ;)", re.M | re.S)
text, moved = pin.subn(rf"\g<1>{die_top}\2S\3", text, count=1)
text, cut = re.subn(r"\( \S+ SI \) ", "", text, count=1)
if not (moved and cut):
    sys.exit("break_placed_def: the pin or the scan input was not found")
open(target, "w").write(text)
