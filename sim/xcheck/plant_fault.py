#!/usr/bin/env python3
"""Copy of an RTL file in which one register loses its reset."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: plant_fault.py SOURCE OUT REGISTER")
source, out, register = sys.argv[1:]
text = open(source).read()

# The reset branch of a register that is alone in it: if (!rst) begin REG <= value; end else
pattern = re.compile(rf"if \(!\w+\) begin\s*\n\s*{re.escape(register)} <= [^;]+;\s*\n\s*end else ")
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"FAIL {source}: {len(matches)} reset branches of {register} alone, expected 1")
open(out, "w").write(pattern.sub("", text))
print(f"planted: {register} in {out} has no reset")
