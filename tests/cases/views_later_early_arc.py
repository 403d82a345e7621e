#!/usr/bin/env python3
"""Moves the rising clock-to-output arc of pin dout in an early timing model 2 ps later (a fault for the views check)."""

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'pin\("dout"\) \{.*?\n    \}\n', text, re.S)
arc = re.search(r'(timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)("\);)',
                pin.group(0) if pin else "")
if arc is None:
    sys.exit("no rising clock-to-output arc on pin dout")
later = ",".join(f"{float(value) + 2:.5f}" for value in arc.group(2).split(","))
block = pin.group(0).replace(arc.group(0), arc.group(1) + later + arc.group(3))
sys.stdout.write(text[:pin.start()] + block + text[pin.end():])
