import os

from eco_changes import Fault, compare, finish

ADDED_PCT = 3
MOVED_PCT = 2

starts = os.environ.get("ECO_START_DB", "").split()
finals = os.environ.get("ECO_FINAL_DB", "").split()
if not starts or len(starts) != len(finals):
    print("ECO SIZE CHECK FAIL: ECO_START_DB and ECO_FINAL_DB must name one database for each level, in the same order")
    finish(2)

# BARS BY LEVEL
# Shares are compared in whole numbers, so that a count exactly at the bar
# passes and one cell over it fails.
rows = []
faults = 0
for start_path, final_path in zip(starts, finals):
    try:
        _, summary = compare(start_path, final_path)
    except Fault as fault:
        print(f"FAIL {fault}")
        faults += 1
        continue
    design = summary["design"]
    start = summary["start_cells"]
    rows.append([design, "start cells", str(start), "", "", "-"])
    for figure, key, bar in (("cells added", "added", ADDED_PCT), ("cells moved", "moved", MOVED_PCT)):
        count = summary[key]
        verdict = "pass" if 100 * count <= bar * start else "FAIL"
        faults += verdict == "FAIL"
        rows.append([design, figure, str(count), f"{100.0 * count / start:.2f}%",
                     f"at most {bar}% ({bar * start // 100})", verdict])
    for figure, key in (("cells removed", "removed"), ("cells resized", "resized")):
        rows.append([design, figure, str(summary[key]), f"{100.0 * summary[key] / start:.2f}%", "no bar", "-"])
    verdict = "pass" if summary["flops_added"] == 0 else "FAIL"
    faults += verdict == "FAIL"
    rows.append([design, "flops added", str(summary["flops_added"]), "", "0", verdict])

# REPORT
layout = "%-12s %-14s %8s %8s %-18s %s"
print(layout % ("level", "figure", "value", "share", "bar", "verdict"))
for row in rows:
    print(layout % tuple(row))
print("shares are of the start's cells: instances with a signal pin, fill, taps and decaps aside")
print("moved: a start cell whose origin or orientation changed. A cell resized in place has not moved.")
print("flops: masters with isSequential() set in the database, or named DFF, SDF, DHL, DLL or ICG")

if faults or len(rows) != 6 * len(starts):
    print("ECO SIZE CHECK FAIL")
    finish(1)
print("ECO SIZE CHECK PASS")
finish(0)
