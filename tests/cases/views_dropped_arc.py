#!/usr/bin/env python3
"""Drops the hold arc of pin en from a timing model (a fault for the views check)."""

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'pin\("en"\) \{.*?\n    \}\n', text, re.S)
arc = re.search(r'\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : hold_rising;.*?\n      \}',
                pin.group(0), re.S)
if arc is None:
    sys.exit("no hold arc on pin en")
sys.stdout.write(text[:pin.start()] + pin.group(0).replace(arc.group(0), "") + text[pin.end():])
