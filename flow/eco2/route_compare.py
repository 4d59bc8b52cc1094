import collections
import re
import sys

KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def read_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if name is None and head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                name = head
                lines = []
            elif name is not None and line.startswith("END " + name):
                sections[name] = lines
                name = None
            elif name is not None:
                lines.append(line)
    return sections


def records(lines):
    result = collections.OrderedDict()
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            result[current] = [line]
        elif current is not None:
            result[current].append(line)
    return result


def shapes(text, via_layers):
    """Shapes of one net's routing as (layer, description) pairs, with each via counted on its three layers."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    found = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in KEYWORDS and index + 1 < len(tokens):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if last is None and len(values) >= 2:
                last = (values[0], values[1])
                continue
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            found.append((layer, "path %s %s %s %s %s" % (last[0], last[1], x, y, " ".join(values[2:]))))
            last = (x, y)
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            found.append((layer, "rect %s %s %s" % (last[0], last[1], " ".join(values))))
            index = end + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "+"):
            index += 2 if token != "+" else 1
            continue
        if token in via_layers and last is not None:
            for via_layer in via_layers[token]:
                found.append((via_layer, "via %s %s %s" % (token, last[0], last[1])))
        index += 1
    return found


def main():
    before_path, after_path, listed_path, via_path, max_layer = sys.argv[1:6]
    listed = set(line.strip() for line in open(listed_path) if line.strip())
    via_layers = {}
    for line in open(via_path):
        parts = line.split()
        if len(parts) >= 2:
            via_layers[parts[0]] = parts[1:]
    before = read_sections(before_path)
    after = read_sections(after_path)
    failures = 0

    # CELLS, PORTS AND SUPPLY NETS
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = before.get(section) == after.get(section)
        print("ECO 2 compare: %-11s %s" % (section, "unchanged" if same else "CHANGED"))
        failures += not same
    old_vias = set(records(before.get("VIAS", [])))
    new_vias = [name for name in records(after.get("VIAS", [])) if name not in old_vias]
    print("ECO 2 compare: VIAS        %d new via definitions %s" % (len(new_vias), " ".join(new_vias)))

    # SIGNAL NETS
    old_nets = records(before["NETS"])
    new_nets = records(after["NETS"])
    changed = [name for name in old_nets if name not in listed and old_nets[name] != new_nets.get(name)]
    added = [name for name in new_nets if name not in old_nets and name not in listed]
    print("ECO 2 compare: %d unlisted nets, %d changed, %d added" % (
        len([name for name in old_nets if name not in listed]), len(changed), len(added)))
    for name in (changed + added)[:20]:
        print("ECO 2 compare: unlisted net %s changed" % name)
    failures += len(changed) + len(added)

    # SHAPES BY LAYER
    counts = {}
    for label, nets in (("before", old_nets), ("after", new_nets)):
        per_layer = collections.defaultdict(collections.Counter)
        for name, lines in nets.items():
            for layer, shape in shapes("".join(lines), via_layers):
                per_layer[layer][(name, shape)] += 1
        counts[label] = per_layer
    layers = sorted(set(counts["before"]) | set(counts["after"]), key=lambda name: (name[1:].isdigit() and int(name[1:]), name))
    order = [layer for layer in ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"] if layer in layers]
    order += [layer for layer in layers if layer not in order]
    top = int(max_layer[1:])
    print("ECO 2 compare: %-6s %10s %10s %8s %8s %s" % ("layer", "before", "after", "removed", "added", "result"))
    for layer in order:
        old = counts["before"].get(layer, collections.Counter())
        new = counts["after"].get(layer, collections.Counter())
        removed = old - new
        added_shapes = new - old
        foreign = [key for key in list(removed) + list(added_shapes) if key[0] not in listed]
        level = int(layer[1:]) if layer[1:].isdigit() else 0
        above = level > top or (layer.startswith("V") and level >= top)
        bad = bool(foreign) or bool(above and (removed or added_shapes))
        result = "identical" if not removed and not added_shapes else ("changed, changed nets only" if not bad else "CHANGED")
        print("ECO 2 compare: %-6s %10d %10d %8d %8d %s" % (
            layer, sum(old.values()), sum(new.values()), sum(removed.values()), sum(added_shapes.values()), result))
        failures += bad
    print("ECO 2 compare: %s" % ("passed" if failures == 0 else "FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
