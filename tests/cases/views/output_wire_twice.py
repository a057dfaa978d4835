# view: jaluit_sre_SS_late.lib
# check: views
# expect: FAIL model/SS/late/in_ready/clock_to_output
"""Give in_ready of the SS model its wire as capacitance as well as in its tables."""
import re
import sys

WIRE_FF = 3.41

text = open(sys.argv[1]).read()
head, body = text.split('pin("in_ready")', 1)
body, count = re.subn(r"(capacitance : )0\.0+;", r"\g<1>%.4f;" % WIRE_FF, body, count=1)
assert count == 1, "in_ready has a capacitance other than 0"
open(sys.argv[2], "w").write(head + 'pin("in_ready")' + body)
print("in_ready at SS given %.2f fF of capacitance on top of its tables" % WIRE_FF)
