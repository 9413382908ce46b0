#!/usr/bin/env python3
"""Design files of the patched copy for sign-off: each file that the patches changed is taken from the copy.

eco_design.py TREE OUT_DIR
"""

import json
import sys
from pathlib import Path


def rebase(value, tree):
    """A string that names a file which the patches changed gets the copy's folder in front."""
    if isinstance(value, dict):
        return {key: rebase(item, tree) for key, item in value.items()}
    if isinstance(value, list):
        return [rebase(item, tree) for item in value]
    if isinstance(value, str) and "/" in value and (tree / value).is_file():
        if not Path(value).is_file() or Path(value).read_bytes() != (tree / value).read_bytes():
            return str(tree / value)
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    tree, out = Path(sys.argv[1]), Path(sys.argv[2])
    designs = sorted((tree / "designs").glob("*.json"))
    if not designs:
        sys.exit(f"eco_design: no design files in {tree / 'designs'}")
    out.mkdir(parents=True, exist_ok=True)
    for path in designs:
        design = rebase(json.loads(path.read_text()), tree)
        missing = [name for name in design.get("files", []) if not Path(name).is_file()]
        if missing:
            sys.exit(f"eco_design: {path.name} names files that the copy lacks: {missing[:3]}")
        (out / path.name).write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_design: {out / path.name}")


if __name__ == "__main__":
    main()
