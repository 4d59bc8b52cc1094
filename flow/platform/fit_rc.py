import argparse
import gzip
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_stock(path):
    layers, vias, wires = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2))
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    absent = [name for name in LAYERS if name not in layers] + [name for name in CUTS if name not in vias] + \
        [name for name in ("signal", "clock") if name not in wires]
    if absent:
        raise ValueError(f"{path} sets no values for {absent}")
    return layers, vias, wires


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# DEF WIRES
def via_cut(name, generated):
    if name in generated:
        return generated[name]
    match = re.match(r"(?i)via(\d)", name)
    if not match:
        raise ValueError(f"via {name} names no cut layer")
    return "V" + match.group(1)


def read_def(path):
    units = None
    generated = {}
    nets = {}
    section = None
    net = None
    statement = []

    def finish(text):
        nonlocal net
        head = re.match(r"-\s+(\S+)", text)
        if not head:
            raise ValueError(f"unparsed net statement: {text[:80]}")
        record = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0),
                  "use": "SIGNAL", "ndr": None}
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        if use:
            record["use"] = use.group(1)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
        if rule:
            record["ndr"] = rule.group(1)
        for path_text in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
            path_text = re.split(r"\+\s+(?!ROUTED)[A-Z]", path_text)[0]
            layer_match = re.match(r"\s*(M\d)\b", path_text)
            if not layer_match:
                raise ValueError(f"unparsed wire in net {head.group(1)}: {path_text[:60]}")
            layer = layer_match.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text)
            tail = re.sub(r"\([^)]*\)", " ", path_text[layer_match.end():]).split()
            tail = [word for word in tail if word not in ("TAPER", "RECT", "TAPERRULE", ";") and not word.startswith("MASK")]
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None and layer in record["length"]:
                    record["length"][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            if "RECT" in path_text:
                continue
            for word in tail:
                cut = via_cut(word, generated)
                if cut in record["vias"]:
                    record["vias"][cut] += 1
        nets[plain(head.group(1))] = record

    with open_text(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("VIAS "):
                section = "VIAS"
                continue
            if line.startswith("NETS "):
                section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*-\s+(\S+).*LAYERS\s+\S+\s+(V\d)\s", line)
                if match:
                    generated[match.group(1)] = match.group(2)
                else:
                    match = re.match(r"\s*-\s+(\S+).*RECT\s+(V\d)\s", line)
                    if match:
                        generated[match.group(1)] = match.group(2)
            elif section == "NETS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    finish(" ".join(statement))
                    statement = []
    if units is None or not nets:
        raise ValueError(f"{path}: no units or no nets")
    return nets


# SPEF TOTALS
def read_spef(path):
    names = {}
    totals = {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    cap_unit = res_unit = None
    name = None
    section = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_unit = float(value) * cap_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_unit = float(value) * res_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "MAP"
            elif section == "MAP" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, plain(key))
                totals[name] = {"cap": float(total) * cap_unit, "node_cap": 0.0, "res": 0.0, "pins": 0}
                section = None
            elif line.startswith("*CONN"):
                section = "CONN"
            elif section == "CONN" and line.startswith(("*I ", "*P ")):
                totals[name]["pins"] += 1
            elif line.startswith("*CAP"):
                section = "CAP"
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                section = None
                name = None
            elif name and section in ("CAP", "RES") and line.strip():
                fields = line.split()
                if section == "CAP":
                    totals[name]["node_cap"] += float(fields[-1]) * cap_unit
                else:
                    totals[name]["res"] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not totals:
        raise ValueError(f"{path}: no units or no nets")
    return totals


# ESTIMATOR LENGTHS
def read_table(path):
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    header = rows[0]
    if len(rows) < 2 or header[:3] != ["net", "use", "pins"]:
        raise ValueError(f"{path}: not a table of rc_lengths.tcl")
    return {plain(row[0]): dict(zip(header, row)) for row in rows[1:]}


# LEAST SQUARES
def fit(matrix, target):
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    residual = target - predicted
    total = numpy.sum((target - target.mean()) ** 2)
    r2 = 1.0 - numpy.sum(residual ** 2) / total
    return solution, predicted, residual, r2


def summary(label, target, predicted):
    residual = target - predicted
    longest = predicted > numpy.percentile(predicted, 90)
    return (f"{label:<34} rms {numpy.sqrt(numpy.mean(residual ** 2)):7.3f}  "
            f"R2 {1 - numpy.sum(residual ** 2) / numpy.sum((target - target.mean()) ** 2):.4f}  "
            f"sum ratio {predicted.sum() / target.sum():.3f}, longest tenth {predicted[longest].sum() / target[longest].sum():.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "setRC.tcl"))
    parser.add_argument("--global-route", help="global route lengths (rc_lengths.tcl) with the SPEF of the same routing")
    parser.add_argument("--global-route-spef")
    parser.add_argument("--steiner", help="Steiner lengths at placement (rc_lengths.tcl) of the DEF's layout")
    parser.add_argument("--min-length", type=float, default=5.0)
    arguments = parser.parse_args()
    global STOCK_LAYER, STOCK_VIA, STOCK_SIGNAL, STOCK_CLOCK
    STOCK_LAYER, STOCK_VIA, wires_stock = read_stock(arguments.stock)
    STOCK_SIGNAL, STOCK_CLOCK = wires_stock["signal"], wires_stock["clock"]

    wires = read_def(arguments.def_file)
    extracted = read_spef(arguments.spef_file)

    # NET SELECTION
    signal, clock, missing = [], [], []
    for name, record in wires.items():
        if record["use"] not in ("SIGNAL", "CLOCK"):
            continue
        total = sum(record["length"].values())
        if total > 0 and name not in extracted:
            missing.append(name)
        if total < arguments.min_length or name not in extracted:
            continue
        if record["use"] == "CLOCK":
            clock.append(name)
        elif record["ndr"] is None:
            signal.append(name)
    if missing:
        print(f"error: {len(missing)} routed nets not in the SPEF, first {missing[:5]}", file=sys.stderr)
        return 1
    mismatch = [name for name in extracted if abs(extracted[name]["cap"] - extracted[name]["node_cap"]) > 1e-3 + 1e-3 * extracted[name]["cap"]]
    print(f"nets: {len(wires)} in the DEF, {len(extracted)} in the SPEF; fitted: {len(signal)} signal, "
          f"{len(clock)} clock (at least {arguments.min_length} um of wire)")
    print(f"SPEF totals that differ from the sum of their node and coupling capacitances: {len(mismatch)}")

    def table(names):
        length = numpy.array([[wires[name]["length"][layer] for layer in LAYERS] for name in names])
        vias = numpy.array([[wires[name]["vias"][cut] for cut in CUTS] for name in names], dtype=float)
        cap = numpy.array([extracted[name]["cap"] for name in names])
        res = numpy.array([extracted[name]["res"] for name in names])
        return length, vias, cap, res

    length, vias, cap, res = table(signal)
    used = [index for index, layer in enumerate(LAYERS) if length[:, index].sum() > 0]

    # CAPACITANCE PER LAYER
    cap_fit, cap_predicted, _, _ = fit(length[:, used], cap)
    layer_cap = dict.fromkeys(LAYERS, 0.0)
    for index, value in zip(used, cap_fit):
        layer_cap[LAYERS[index]] = value

    # RESISTANCE PER LAYER AND CUT
    # Sign-off's extraction sets each cut's resistance to the platform's via values, so the layers are fitted
    # with the vias held at those. The free fit of the cuts is printed as a check on the via counts.
    via_used = [index for index in range(len(CUTS)) if vias[:, index].sum() > 0]
    free_fit, _, _, _ = fit(numpy.hstack([length[:, used], vias[:, via_used]]), res)
    via_res = dict(STOCK_VIA)
    via_total = vias @ numpy.array([via_res[cut] for cut in CUTS])
    res_fit, res_predicted, _, _ = fit(length[:, used], res - via_total)
    res_predicted = res_predicted + via_total
    layer_res = dict.fromkeys(LAYERS, 0.0)
    free_via = dict.fromkeys(CUTS, 0.0)
    for index, value in zip(used, res_fit):
        layer_res[LAYERS[index]] = value
    for index, value in zip(via_used, free_fit[len(used):]):
        free_via[CUTS[index]] = value

    stock_cap = length @ numpy.array([STOCK_LAYER[layer][1] for layer in LAYERS])
    stock_res = length @ numpy.array([STOCK_LAYER[layer][0] for layer in LAYERS]) + \
        vias @ numpy.array([STOCK_VIA[cut] for cut in CUTS])

    share = length.sum(axis=0) / length.sum()
    print("\nlayer  share   R fitted   R stock   ratio   C fitted   C stock   ratio   (kohm/um, fF/um)")
    for index, layer in enumerate(LAYERS):
        stock_r, stock_c = STOCK_LAYER[layer]
        print(f"{layer:<5} {share[index]:6.3f}  {layer_res[layer]:.4e} {stock_r:.4e} {layer_res[layer] / stock_r:6.3f}  "
              f"{layer_cap[layer]:.4e} {stock_c:.4e} {layer_cap[layer] / stock_c if stock_c > 1e-6 else float('nan'):6.3f}")
    print("\ncut    vias per net   R free fit   R held (stock)  (kohm per cut)")
    for index, cut in enumerate(CUTS):
        print(f"{cut:<5} {vias[:, index].mean():10.2f}   {free_via[cut]:.4e}   {via_res[cut]:.4e}")

    print("\nsignal nets, fit quality (C in fF, R in kohm)")
    print(summary("C fitted per layer", cap, cap_predicted))
    print(summary("C stock per layer", cap, stock_cap))
    print(summary("R fitted per layer, cuts held", res, res_predicted))
    print(summary("R stock per layer and cut", res, stock_res))

    # SINGLE VALUES
    # Length-weighted per-layer values leave the vias out, as estimates at placement have none. The per-um
    # ratio of extracted totals to routed length is given beside them, with the vias in.
    def single(label, names, stock):
        length, vias, cap, res = table(names)
        share = length.sum(axis=0) / length.sum()
        weighted_r = sum(share[index] * layer_res[layer] for index, layer in enumerate(LAYERS))
        weighted_c = sum(share[index] * layer_cap[layer] for index, layer in enumerate(LAYERS))
        direct_r = res.sum() / length.sum()
        direct_c = cap.sum() / length.sum()
        shares = ", ".join(f"{layer} {share[index]:.3f}" for index, layer in enumerate(LAYERS) if share[index] > 0.0005)
        print(f"\n{label}: {len(names)} nets, {length.sum():.0f} um; layer shares {shares}")
        print(f"  weighted by layer   R {weighted_r:.4e}  C {weighted_c:.4e}")
        print(f"  extracted / length  R {direct_r:.4e}  C {direct_c:.4e}")
        print(f"  stock               R {stock[0]:.4e}  C {stock[1]:.4e}")
        return weighted_r, weighted_c, direct_r, direct_c

    signal_values = single("signal", signal, STOCK_SIGNAL)
    clock_values = single("clock", clock, STOCK_CLOCK)
    print(f"  clock.tcl's M5      R {layer_res['M5']:.4e}  C {layer_cap['M5']:.4e} (fitted), "
          f"R {STOCK_LAYER['M5'][0]:.4e}  C {STOCK_LAYER['M5'][1]:.4e} (stock)")

    settings = {f"-layer {layer}": (layer_res[layer], layer_cap[layer]) for layer in LAYERS[1:]}
    settings["-signal"] = signal_values[2:]
    settings["-clock"] = clock_values[2:]

    # PER LAYER ON GLOBAL ROUTE LENGTHS
    # Estimates after global routing take each layer's length and the vias from the router's guides, which put
    # more wire on M2 than the routing does and hold well under half its vias. Fitted on those lengths, with the
    # guide vias at the platform's values as the estimate counts them, the layer figures take up the difference.
    if arguments.global_route:
        routes = read_table(arguments.global_route)
        reference = read_spef(arguments.global_route_spef) if arguments.global_route_spef else extracted
        names = []
        changed = 0
        for name, row in routes.items():
            if row["use"] != "SIGNAL" or name not in reference or name not in wires or wires[name]["ndr"]:
                continue
            if int(row["pins"]) != reference[name]["pins"]:
                changed += 1
                continue
            if sum(float(row[layer]) for layer in LAYERS) >= arguments.min_length:
                names.append(name)
        route_length = numpy.array([[float(routes[name][layer]) for layer in LAYERS] for name in names])
        route_vias = numpy.array([[float(routes[name][cut]) for cut in CUTS] for name in names])
        route_cap = numpy.array([reference[name]["cap"] for name in names])
        route_res = numpy.array([reference[name]["res"] for name in names])
        # M1 carries a few um of guide in all and keeps its stock values
        route_used = [index for index, layer in enumerate(LAYERS) if layer != "M1" and route_length[:, index].sum() > 0]
        via_total = route_vias @ numpy.array([STOCK_VIA[cut] for cut in CUTS])
        cap_fit, cap_predicted, _, _ = fit(route_length[:, route_used], route_cap)
        res_fit, res_predicted, _, _ = fit(route_length[:, route_used], route_res - via_total)
        res_predicted = res_predicted + via_total
        route_res_fit = dict.fromkeys(LAYERS, 0.0)
        route_cap_fit = dict.fromkeys(LAYERS, 0.0)
        for index, r, c in zip(route_used, res_fit, cap_fit):
            route_res_fit[LAYERS[index]] = r
            route_cap_fit[LAYERS[index]] = c
        stock_cap = route_length @ numpy.array([STOCK_LAYER[layer][1] for layer in LAYERS])
        stock_res = route_length @ numpy.array([STOCK_LAYER[layer][0] for layer in LAYERS]) + via_total
        routed = numpy.array([sum(wires[name]["length"].values()) for name in names])
        print(f"\nglobal route lengths: {len(names)} signal nets ({changed} left out, pins changed after the route); "
              f"routed length / global route length {routed.sum() / route_length.sum():.3f}")
        print("layer  share   R fitted   R stock   ratio   C fitted   C stock   ratio")
        route_share = route_length.sum(axis=0) / route_length.sum()
        for index, layer in enumerate(LAYERS):
            stock_r, stock_c = STOCK_LAYER[layer]
            if layer not in [LAYERS[i] for i in route_used]:
                continue
            print(f"{layer:<5} {route_share[index]:6.3f}  {route_res_fit[layer]:.4e} {stock_r:.4e} "
                  f"{route_res_fit[layer] / stock_r:6.3f}  {route_cap_fit[layer]:.4e} {stock_c:.4e} "
                  f"{route_cap_fit[layer] / stock_c:6.3f}")
        print(summary("C fitted on global route", route_cap, cap_predicted))
        print(summary("C stock on global route", route_cap, stock_cap))
        print(summary("R fitted on global route", route_res, res_predicted))
        print(summary("R stock on global route", route_res, stock_res))
        for layer in LAYERS[1:]:
            if route_res_fit[layer] > 0:
                settings[f"-layer {layer}"] = (route_res_fit[layer], route_cap_fit[layer])

    # SINGLE VALUES ON STEINER LENGTHS
    if arguments.steiner:
        trees = read_table(arguments.steiner)
        for use, label in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            names = [name for name, row in trees.items() if row["use"] == use and name in extracted and
                     name in wires and (use == "CLOCK" or not wires[name]["ndr"]) and
                     sum(wires[name]["length"].values()) >= arguments.min_length and int(row["pins"]) == extracted[name]["pins"]]
            steiner = numpy.array([float(trees[name]["steiner"]) for name in names])
            routed = numpy.array([sum(wires[name]["length"].values()) for name in names])
            cap = numpy.array([extracted[name]["cap"] for name in names])
            res = numpy.array([extracted[name]["res"] for name in names])
            (r,), res_predicted, _, _ = fit(steiner[:, None], res)
            (c,), cap_predicted, _, _ = fit(steiner[:, None], cap)
            stock = STOCK_SIGNAL if use == "SIGNAL" else STOCK_CLOCK
            print(f"\nSteiner lengths, {use.lower()}: {len(names)} nets, routed length / Steiner length "
                  f"{routed.sum() / steiner.sum():.3f}; fitted R {r:.4e} C {c:.4e}, stock R {stock[0]:.4e} C {stock[1]:.4e}")
            print(summary("C fitted on Steiner length", cap, cap_predicted))
            print(summary("C stock on Steiner length", cap, steiner * stock[1]))
            print(summary("R fitted on Steiner length", res, res_predicted))
            print(summary("R stock on Steiner length", res, steiner * stock[0]))
            settings[label] = (r, c)

    # SETTINGS FOR DERIVE.TCL
    print("\nfitted values (kohm/um, fF/um)")
    for target, (r, c) in settings.items():
        print(f"    {{{target}}} {r:.4E} {c:.4E}")

    # CLOCK NETS UNDER THE SIGNAL FIT
    clock_length, clock_vias, clock_cap, clock_res = table(clock)
    clock_cap_predicted = clock_length @ numpy.array([layer_cap[layer] for layer in LAYERS])
    clock_res_predicted = clock_length @ numpy.array([layer_res[layer] for layer in LAYERS]) + \
        clock_vias @ numpy.array([via_res[cut] for cut in CUTS])
    print("\nclock nets under the signal fit")
    print(summary("C", clock_cap, clock_cap_predicted))
    print(summary("R", clock_res, clock_res_predicted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
