#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a stage's inputs changes.

Make compares the stamp's date with the stage's outputs, so a stage reruns on a
change of content and never on a touched but equal file.
"""
import hashlib
import sys
from pathlib import Path


def digest(paths, text):
    total = hashlib.sha256(text.encode())
    for name in paths:
        path = Path(name)
        total.update(name.encode())
        if path.is_dir():
            for item in sorted(path.rglob("*")):
                if item.is_file():
                    total.update(str(item).encode())
                    total.update(item.read_bytes())
        elif path.is_file():
            total.update(path.read_bytes())
        else:
            sys.exit(f"stamp: missing input {name}")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORDS] INPUTS...")
    stamp = Path(sys.argv[1])
    args = sys.argv[2:]
    text = ""
    if args[:1] == ["--text"]:
        text = args[1]
        args = args[2:]
    value = digest(args, text)
    if stamp.is_file() and stamp.read_text().strip() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
