# ============================================================================
# design_json.py : design file of revision B's patched sources
# ============================================================================

import json
import os
import sys

# Paths under these folders move into the patched copy
MOVED = ("rtl/", "tb/")


def moved(value, copy):
    if isinstance(value, str) and value.startswith(MOVED):
        path = os.path.join(copy, value)
        if not os.path.isfile(path):
            sys.exit(f"design_json: {path} is not in the patched copy")
        return path
    if isinstance(value, list):
        return [moved(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, copy) for key, item in value.items()}
    return value


def main():
    source, copy, target = sys.argv[1:4]
    with open(source) as file:
        design = json.load(file)

    design = moved(design, copy)

    with open(target + ".new", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(target + ".new", target)


if __name__ == "__main__":
    main()
