import json
import sys

# signoff reads design.json's paths from the project root, so the copied sources are named by their place
# in the revision's tree
tree = sys.argv[1]
copied = ("rtl/", "tb/", "models/", "constraints/")


def moved(path):
    return f"{tree}/{path}" if path.startswith(copied) else path


design_path = f"{tree}/design.json"
with open(design_path) as source:
    design = json.load(source)
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
with open(design_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
