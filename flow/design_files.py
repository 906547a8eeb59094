#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line."""
import json
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"design_files: {path} not found")
    design = json.loads(path.read_text())
    print(" ".join(design["files"]))


if __name__ == "__main__":
    main()
