# view: jaluit_sre_func.sdc
# check: views
# expect: FAIL sdc_func_self_contained
"""Leave a source line in the functional constraints view."""
import sys

text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text + "source /opt/signoff/sdc.tcl\n")
print("a source line added to the functional constraints")
