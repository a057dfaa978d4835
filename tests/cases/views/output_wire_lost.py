# view: jaluit_sre_SS_late.lib
# check: views
# expect: FAIL model/SS/late/in_ready/clock_to_output
"""Index the in_ready tables of the SS model by the whole load again, with the block's own wire as the pin's capacitance."""
import re
import sys

WIRE_FF = 3.41


def lookup(index, values, load):
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (load - x0) / (x1 - x0)


def unshift(match):
    index = [float(value) for value in match.group(2).split(",")]
    values = [float(value) for value in match.group(4).split(",")]
    moved = ",".join("%.5f" % lookup(index, values, load - WIRE_FF) for load in index)
    return match.group(1) + match.group(2) + match.group(3) + moved + match.group(5)


text = open(sys.argv[1]).read()
head, body = text.split('pin("in_ready")', 1)
pin, rest = body.split("\n    }\n", 1)
pin, count = re.subn(r"(capacitance : )[0-9.]+", r"\g<1>%.4f" % WIRE_FF, pin, count=1)
assert count == 1, "no capacitance on in_ready"
pin, count = re.subn(r'(index_1\(")([^"]+)("\);\s*values\(")([^"]+)("\))', unshift, pin)
assert count == 4, "in_ready has %d tables, not 4" % count
open(sys.argv[2], "w").write(head + 'pin("in_ready")' + pin + "\n    }\n" + rest)
print("in_ready tables at SS indexed by the whole load, with %.2f fF of wire as its capacitance" % WIRE_FF)
