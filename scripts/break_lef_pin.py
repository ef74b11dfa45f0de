#!/usr/bin/env python3
"""A copy of the top's LEF with in_valid moved from the west edge to the north edge."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
pin = re.compile(r"(^  PIN in_valid\n.*?RECT\s+)[^;]*(;.*?^  END in_valid$)", re.M | re.S)
text, moved = pin.subn(rf"\g<1>100 {height - 0.084:g} 100.024 {height:g} \g<2>", text, count=1)
if not moved:
    sys.exit("break_lef_pin: in_valid was not found")
open(target, "w").write(text)
