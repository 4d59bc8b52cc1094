import json
import pathlib
import sys

# The patched copy is read from the project's root, so the paths of its design file get the copy's folder in front. The
# specification covers both revisions and stays where it is.
copy = pathlib.Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def moved(path):
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +cases={copy}/tests/cases" for arguments in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
