import csv
import sys


def read(path):
    with open(path, newline="") as table:
        return {row["port"]: row for row in csv.DictReader(table)}


def same(a, b):
    return abs(float(a) - float(b)) < 0.0005


base_path, reduced_path = sys.argv[1:3]
base = read(base_path)
reduced = read(reduced_path)
faults = []

missing = sorted(set(base) ^ set(reduced))
for port in missing:
    faults.append(f"{port} is in only one of the layouts")

# Pins off the east edge keep layer and centre. East pins keep their layer and y on the new edge.
for port in sorted(set(base) & set(reduced)):
    old, new = base[port], reduced[port]
    if (old["edge"], old["layer"]) != (new["edge"], new["layer"]):
        faults.append(f"{port} moved from {old['edge']} {old['layer']} to {new['edge']} {new['layer']}")
    elif old["edge"] == "east":
        if not same(old["y_um"], new["y_um"]):
            faults.append(f"east pin {port} moved in y from {old['y_um']} to {new['y_um']}")
    elif not (same(old["x_um"], new["x_um"]) and same(old["y_um"], new["y_um"])):
        faults.append(f"{port} moved from {old['x_um']} {old['y_um']} to {new['x_um']} {new['y_um']}")


def east_order(table):
    east = [row for row in table.values() if row["edge"] == "east"]
    return [row["port"] for row in sorted(east, key=lambda row: -float(row["y_um"]))]


if east_order(base) != east_order(reduced):
    faults.append("the east pins changed their order")

for fault in faults:
    print(f"PIN FAIL {fault}")
east = len(east_order(base))
print(f"FIGURE pins_compared {len(base)}")
print(f"FIGURE pins_east {east}")
print(f"FIGURE pin_faults {len(faults)}")
if faults or not base:
    print(f"PIN COMPARISON FAILED: {len(faults)} faults")
    sys.exit(1)
print(f"PIN COMPARISON PASSED: {len(base) - east} pins off the east edge in place, {east} east pins in order")
