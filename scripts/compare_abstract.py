import argparse
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin]["shapes"].append((layer, box))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    if macro is None or size is None or not pins:
        sys.exit(f"FAIL  {path}: no macro, size or pins read")
    return macro, size, pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("abstract")
arguments = parser.parse_args()

reference = read_abstract(arguments.reference)
abstract = read_abstract(arguments.abstract)
failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failures += not passed


verdict("macro", reference[0] == abstract[0], f"{abstract[0]} against {reference[0]}")
verdict("outline", reference[1] == abstract[1], f"{abstract[1][0]} x {abstract[1][1]} um against {reference[1][0]} x {reference[1][1]} um")

# PINS
signals = reference[2]
new_signals = abstract[2]
missing = sorted(set(signals) - set(new_signals))
added = sorted(set(new_signals) - set(signals))
verdict("pin_names", not missing and not added,
        f"{len(new_signals)} pins against {len(signals)}; missing {missing[:5]}, added {added[:5]}")
moved = [name for name in sorted(set(signals) & set(new_signals))
         if signals[name]["shapes"] != new_signals[name]["shapes"] or signals[name]["direction"] != new_signals[name]["direction"]]
verdict("pin_shapes", not moved, f"{len(moved)} pins differ in direction, layer or shape{': ' + ', '.join(moved[:5]) if moved else ''}")

print("ABSTRACT PASS" if failures == 0 else "ABSTRACT FAIL")
sys.exit(1 if failures else 0)
