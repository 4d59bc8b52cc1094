#!/usr/bin/env python3
"""Gives the resynthesis's unnamed registers the names that the release's synthesis gave them.

Synthesis leaves 96 registers of the contexts' control block without a name (an instance name such as _85108_, with
the source line as its only mark). The release's layout keeps the release synthesis's numbers, and a new synthesis
numbers them afresh, so sign-off's equiv check finds no partner for them. Within each source file the unnamed
registers come out of synthesis in the same order, so the k-th of a file in the new netlist takes the name of the
k-th of that file in the reference netlist. Only instance names change. A file with a different count stops the
script. The renaming cannot make a wrong netlist pass: equiv then proves every register's next state under this
pairing, and a wrong pairing fails.
"""
import argparse
import collections
import re

UNNAMED = re.compile(r'\(\* src = "([^"]*)" \*\)\s*\n(\s*)(DFFHQN\w+)\s+(_\d+_)(\s*\()')


def unnamed(text):
    registers = collections.defaultdict(list)
    for match in UNNAMED.finditer(text):
        source = re.sub(r":.*$", "", match.group(1).rsplit("/", 1)[-1])
        registers[source].append(match)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new synthesis")
    parser.add_argument("--reference", required=True, help="the release's synthesis")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    new = unnamed(text)
    reference = unnamed(open(arguments.reference).read())
    if sorted(new) != sorted(reference):
        raise SystemExit(f"rename_registers.py: unnamed registers in {sorted(new)} against {sorted(reference)}")
    names = {}
    for source, matches in new.items():
        if len(matches) != len(reference[source]):
            raise SystemExit(f"rename_registers.py: {source} has {len(matches)} unnamed registers against "
                             f"{len(reference[source])}")
        for match, old in zip(matches, reference[source]):
            names[match.group(4)] = old.group(4)
    # Other cells of the new netlist that hold one of those names get a suffix first.
    targets = set(names.values())
    cells = re.compile(r"^(\s*)(\w+)(\s+)(_\d+_)(\s*\()", re.M)
    moved = []

    def clear(match):
        if match.group(4) in targets and match.group(4) not in names:
            moved.append(match.group(4))
            return f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4)}eco{match.group(5)}"
        return match.group(0)

    text = cells.sub(clear, text)
    if re.search(r"^\s*\w+\s+_\d+_eco\s*\(", text, re.M) and len(moved) != len(set(moved)):
        raise SystemExit("rename_registers.py: a cell name occurs twice")

    def rename(match):
        return match.group(0).replace(f"{match.group(4)}{match.group(5)}", f"{names[match.group(4)]}{match.group(5)}")

    text = UNNAMED.sub(rename, text)
    print(f"rename_registers.py: {len(moved)} other cells that held those names take the suffix 'eco'")
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"rename_registers.py: {len(names)} unnamed registers renamed")


if __name__ == "__main__":
    main()
