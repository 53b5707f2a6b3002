import re
import sys

# The macro instance takes the stuck-bit model of its own master.
netlist, instance, out = sys.argv[1:]
pattern = re.compile(r"^ (fakeram\w*) (\\" + re.escape(instance) + r" )", re.M)
text, count = pattern.subn(r" \1_stuck \2", open(netlist).read())
if count != 1:
    sys.exit(f"FAIL {count} macros named {instance} in {netlist}")
open(out, "w").write(text)
