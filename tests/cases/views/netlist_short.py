# view: jaluit_sre.v
# check: netlist
# expect: views_netlist: FAIL
"""Leave one hold buffer out of the netlist."""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^ \S+ hold\d+ \(.*?\);\n", text, re.M | re.S)
open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
print("hold buffer " + match.group(0).split()[1] + " left out of the netlist")
