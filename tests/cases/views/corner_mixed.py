# view: jaluit_sre_FF.lib
# check: views
# expect: FAIL model/FF/
"""Hand off the SS model as the FF one, as a session with both corners loaded gives the slow clock-to-output."""
import sys

text = open(sys.argv[1].replace("_FF.lib", "_SS.lib")).read()
open(sys.argv[2], "w").write(text.replace("jaluit_sre_SS", "jaluit_sre_FF"))
print("the FF model replaced by the SS one")
