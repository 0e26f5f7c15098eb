import json
import sys

# SOURCE NAME DROP_PCT OUT
source, name, drop, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(source) as file:
    report = json.load(file)

report["name"] = name
figure = {"value": drop, "recorded": True, "scale": None}
ir = report["checks"].setdefault("ir", {"items": [], "notes": [], "seconds": 0.0})
ir["status"] = "open"
ir.setdefault("figures", {})["ir_drop_pct"] = figure
report.setdefault("figures", {})["ir_drop_pct"] = drop
if "ir" in report.get("not_run", []):
    report["not_run"].remove("ir")

with open(out, "w") as file:
    json.dump(report, file, indent=1)
