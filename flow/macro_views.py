import re
import sys

# Copies a macro's Liberty view without its power groups. The specification
# gives each macro's power as a fixed estimate, which the power run adds once;
# the view's own clock-pin energy would count a second time.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

kept = []
depth = 0
skipping = False
for line in text.splitlines(keepends=True):
    if not skipping and re.match(r"\s*(internal_power|leakage_power)\s*\(", line):
        skipping = True
        depth = 0
    if skipping:
        depth += line.count("{") - line.count("}")
        skipping = depth > 0
        continue
    if re.match(r"\s*cell_leakage_power\s*:", line):
        continue
    kept.append(line)

result = "".join(kept)
if "internal_power" in result or result.count("{") != result.count("}"):
    sys.exit(f"{source}: power groups left or braces unbalanced")
open(target, "w").write(result)
