# view: jaluit_sre_FF_early.lib jaluit_sre_FF_late.lib
# check: views
# expect: FAIL model/FF/early/out_valid/clock_to_output
"""Exchange the early and late FF models, each renamed to the other's library."""
import sys

early_view, early_copy, late_view, late_copy = sys.argv[1:5]
early = open(early_view).read()
late = open(late_view).read()
assert early.startswith("library (jaluit_sre_FF_early)") and late.startswith("library (jaluit_sre_FF_late)")
open(early_copy, "w").write(late.replace("jaluit_sre_FF_late", "jaluit_sre_FF_early", 1))
open(late_copy, "w").write(early.replace("jaluit_sre_FF_early", "jaluit_sre_FF_late", 1))
print("the early and late FF models exchanged")
