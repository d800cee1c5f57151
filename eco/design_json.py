"""Design description of the patched copy, with its paths from the project's root."""
import json
import sys

source = sys.argv[1]
with open(f"{source}/design.json") as file:
    design = json.load(file)

# Point the RTL and the testbench at the copy; the test data is not patched
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["inc"] = [f"{source}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{source}/{name}" for name in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
