"""Writes the design description of the patched sources, with every path into the copy."""

import json
import sys


def main():
    source, copy, target = sys.argv[1:4]
    with open(source) as file:
        design = json.load(file)

    def inside(path):
        return "%s/%s" % (copy, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = ["%s +cases=%s" % (args, cases) for args in bench["plusargs"]]
    design["model"] = inside(design["model"])

    with open(target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
