"""Point a copied design description at its patched sources."""
import json
import os
import sys

description_path, root = sys.argv[1], sys.argv[2]
folder = os.path.relpath(os.path.dirname(os.path.abspath(description_path)), root)
with open(description_path) as file:
    description = json.load(file)


def moved(path):
    return os.path.join(folder, path) if os.path.exists(os.path.join(root, folder, path)) else path


description["files"] = [moved(path) for path in description["files"]]
description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
description["model"] = moved(description["model"])
with open(description_path, "w") as file:
    json.dump(description, file, indent=2)
    file.write("\n")
print(f"relocate: {len(description['files'])} design files and {len(description['bench']['files'])} bench files under {folder}")
