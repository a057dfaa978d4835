# view: jaluit_sre.lef
# check: views
# expect: FAIL lef_pin_order
"""Swap the shapes of in_data[0] and in_data[1] in the abstract."""
import re
import sys

text = open(sys.argv[1]).read()
found = {name: re.search(r"^  PIN " + re.escape(name) + r"\n.*?\bRECT\s([^;]*;)", text, re.M | re.S)
         for name in ("in_data[0]", "in_data[1]")}
first, second = found["in_data[0]"], found["in_data[1]"]
edits = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
               reverse=True)
for start, end, rect in edits:
    text = text[:start] + rect + text[end:]
open(sys.argv[2], "w").write(text)
print("in_data[0] and in_data[1] swapped in the abstract")
