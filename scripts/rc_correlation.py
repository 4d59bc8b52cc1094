import argparse
import csv
import sys

import numpy


def read(path):
    arcs = {}
    missing = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["load"] in ("-", None) or row["rise"] in ("-", "absent", None):
                missing.append(row["net"])
                continue
            if row["rise"] == "-":
                missing.append(row["net"])
                continue
            arcs[(row["driver"], row["load"])] = row
    return arcs, missing


def value(row, kind):
    if kind == "delay":
        return max(float(row["rise"]), float(row["fall"]))
    return max(float(row["slew_rise"]), float(row["slew_fall"]))


def stats(reference, estimate, floor):
    slope, intercept = numpy.polyfit(reference, estimate, 1)
    predicted = slope * reference + intercept
    r2 = 1 - numpy.sum((estimate - predicted) ** 2) / numpy.sum((estimate - estimate.mean()) ** 2)
    big = reference >= floor
    ratio = estimate[big] / reference[big]
    return slope, intercept, r2, ratio.mean(), big.sum()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("estimates", nargs="+", help="LABEL=FILE")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    extracted, _ = read(arguments.extracted)
    print("| Estimate | Quantity | Arcs | Slope | Intercept (ps) | R2 | Mean ratio | Arcs in ratio |")
    print("|---|---|---|---|---|---|---|---|")
    worst_lists = {}
    for item in arguments.estimates:
        label, path = item.split("=", 1)
        estimated, missing = read(path)
        # Like with like: the same driver and load pins, each in the same place in both databases
        common = []
        moved = 0
        for key, row in extracted.items():
            other = estimated.get(key)
            if other is None:
                continue
            if (row["driver_x"], row["driver_y"], row["load_x"], row["load_y"]) != \
                    (other["driver_x"], other["driver_y"], other["load_x"], other["load_y"]):
                moved += 1
                continue
            common.append(key)
        nets = {extracted[key]["net"] for key in common}
        for kind, floor in (("delay", 1.0), ("slew", 10.0)):
            reference = numpy.array([value(extracted[key], kind) for key in common])
            estimate = numpy.array([value(estimated[key], kind) for key in common])
            slope, intercept, r2, ratio, counted = stats(reference, estimate, floor)
            print(f"| {label} | {'wire delay' if kind == 'delay' else 'load slew'} | {len(common)} ({len(nets)} nets) | "
                  f"{slope:.3f} | {intercept:.2f} | {r2:.3f} | {ratio:.3f} | {counted} (at least {floor:g} ps) |")
        extracted_cap = {extracted[key]["net"]: float(extracted[key]["wire_cap"]) for key in common}
        estimated_cap = {estimated[key]["net"]: float(estimated[key]["wire_cap"]) for key in common}
        print(f"<!-- {label}: {len(extracted)} extracted arcs, {len(common)} compared, {moved} moved, "
              f"{len(set(missing))} nets absent or without a single driver; wire capacitance of the compared nets, "
              f"estimated / extracted {sum(estimated_cap.values()) / sum(extracted_cap.values()):.3f} -->")

        # Worst under-estimated nets, by the largest shortfall of wire delay at any load
        shortfall = {}
        for key in common:
            net = extracted[key]["net"]
            gap = value(extracted[key], "delay") - value(estimated[key], "delay")
            if net not in shortfall or gap > shortfall[net][0]:
                shortfall[net] = (gap, key)
        worst_lists[label] = sorted(shortfall.items(), key=lambda item: -item[1][0])[:arguments.worst]

    for label, rows in worst_lists.items():
        print(f"\nWorst under-estimated nets, {label}")
        print("| Net | Load | Extracted delay (ps) | Estimated delay (ps) | Extracted slew (ps) | Estimated slew (ps) |")
        print("|---|---|---|---|---|---|")
        path = dict(item.split("=", 1) for item in arguments.estimates)[label]
        estimated, _ = read(path)
        for net, (gap, key) in rows:
            print(f"| {net} | {key[1]} | {value(extracted[key], 'delay'):.1f} | {value(estimated[key], 'delay'):.1f} | "
                  f"{value(extracted[key], 'slew'):.1f} | {value(estimated[key], 'slew'):.1f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
