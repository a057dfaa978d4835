# view: jaluit_sre_SS_late.lib
# check: views
# expect: FAIL model/SS/late/in_valid/setup
"""Move the setup of in_valid by 20 ps in the SS model."""
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split('pin("in_valid")', 1)
body, count = re.subn(r'(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)',
                      lambda match: match.group(1) + "%.5f" % (float(match.group(2)) + 20), body, count=1)
assert count == 1, "no setup of in_valid found"
open(sys.argv[2], "w").write(head + 'pin("in_valid")' + body)
print("in_valid setup at SS moved by 20 ps")
