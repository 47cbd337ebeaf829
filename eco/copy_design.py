import json
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
patched = json.loads((source / "design.json").read_text())


def inside(path):
    return str(source / path)


# signoff builds and runs the bench from the project's root, so every path of the copy is given from
# there, and the bench reads its cases from the copy.
def design(rtl_from_copy):
    design = json.loads(json.dumps(patched))
    if rtl_from_copy:
        design["files"] = [inside(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["defines"] = ['CASE_FOLDER="%s"' % inside("tests/cases")]
    design["model"] = inside(design["model"])
    return design


# PATCHED AND FROZEN RTL
# The frozen variant runs the patched bench and cases on the RTL of the tree, which is release 1.0.1.
for name, rtl_from_copy in (("patched", True), ("frozen", False)):
    with open(out / ("design-%s.json" % name), "w") as handle:
        json.dump(design(rtl_from_copy), handle, indent=2)
        handle.write("\n")
