import re
import sys

# One entry of the state RAM's clock-to-output table, 10 ps slower, in a copy of its power view.
source, target = sys.argv[1:3]
text = open(source).read()
table = re.search(r"cell_rise\(\w+\) \{.*?values \( \\\s*\"(0\.218)", text, re.S)
if not table:
    sys.exit(f"{source}: no clock-to-output table with 0.218 ns")
open(target, "w").write(text[:table.start(1)] + "0.228" + text[table.end(1):])
print(f"{target}: rdata_out cell_rise, first entry 0.218 to 0.228 ns")
