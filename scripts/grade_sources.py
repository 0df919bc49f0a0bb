#!/usr/bin/env python3
"""Tells whether a speed grade's design has the RTL, bench and model of its base level (exit 0) or not (exit 3)."""
import hashlib
import json
import sys
from pathlib import Path

SAME = 0
DIFFERENT = 3


def sources(design_path):
    design = json.loads(Path(design_path).read_text())
    bench = design["bench"]
    names = {
        "top": [design["top"]],
        "files": design["files"],
        "bench top": [bench["top"]],
        "bench files": bench["files"],
        "bench arguments": bench["plusargs"],
        "model": [design["model"]],
    }
    contents = {}
    for path in design["files"] + bench["files"] + [design["model"]]:
        contents[path] = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    return names, contents


def main():
    if len(sys.argv) != 3:
        print("usage: grade_sources.py BASE.json GRADE.json", file=sys.stderr)
        return 1
    base, grade = sys.argv[1:]
    try:
        base_names, base_contents = sources(base)
        grade_names, grade_contents = sources(grade)
    except (OSError, KeyError, ValueError) as error:
        print(f"GRADE SOURCES ERROR: {error}")
        return 1

    differences = [key for key in base_names if base_names[key] != grade_names[key]]
    changed = sorted(path for path in grade_contents if grade_contents[path] != base_contents.get(path))
    if differences or changed:
        print(f"GRADE SOURCES DIFFER: {grade} against {base}: "
              + ", ".join(differences + changed))
        return DIFFERENT
    print(f"GRADE SOURCES SAME: {grade} has the RTL, bench and model of {base}, "
          f"{len(grade_contents)} files, so its bench is the base level's")
    return SAME


if __name__ == "__main__":
    sys.exit(main())
