import json
import sys

# The drop items of one sign-off run of the drop check, one line each; a report without them fails.
report_file, label = sys.argv[1:3]
try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    sys.exit(f"{label}: no report ({error})")
items = [item for check in report.get("checks", {}).values() for item in check.get("items", [])
         if item.get("name", "").startswith("drop/")]
if not items:
    sys.exit(f"{label}: the report holds no drop item")
for item in items:
    print(f"{label}: {item['status']} {item['name']}: {item['text']}")
