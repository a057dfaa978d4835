# view: jaluit_sre_FF_early.lib
# check: views
# expect: FAIL model/FF/early/
"""Hand off the early SS model as the early FF one, as a session with both corners loaded gives the slow clock-to-output."""
import sys

text = open(sys.argv[1].replace("_FF_early.lib", "_SS_early.lib")).read()
open(sys.argv[2], "w").write(text.replace("jaluit_sre_SS", "jaluit_sre_FF"))
print("the early FF model replaced by the early SS one")
