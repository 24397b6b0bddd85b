"""Copies a design's RTL and bench into a folder, applies the ECO patches to
the copy and writes a design file that lists the copy.

usage: eco_sources.py DESIGN.json FOLDER PATCH...
"""
import json
import os
import shutil
import subprocess
import sys

design_file, folder, patches = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(design_file))
sources = [design_file, *design["files"], *design["bench"]["files"], design["model"]]

shutil.rmtree(folder, ignore_errors=True)
for source in sources:
    os.makedirs(os.path.join(folder, os.path.dirname(source)), exist_ok=True)
    shutil.copy(source, os.path.join(folder, source))

# No fuzz: a patch that no longer fits the frozen sources must fail here.
for patch in patches:
    result = subprocess.run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-d", folder,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode:
        sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

# The patched design file names the copies, new files among them.
patched = json.load(open(os.path.join(folder, design_file)))
def moved(path):
    copy = os.path.join(folder, path)
    if not os.path.exists(copy):
        sys.exit(f"{path} is listed but neither copied nor made by a patch")
    return copy
patched["files"] = [moved(path) for path in patched["files"]]
patched["bench"]["files"] = [moved(path) for path in patched["bench"]["files"]]
patched["model"] = moved(patched["model"])
with open(os.path.join(folder, design_file), "w") as handle:
    json.dump(patched, handle, indent=2)
    handle.write("\n")
print(f"{len(patches)} patches applied, {os.path.join(folder, design_file)}")
