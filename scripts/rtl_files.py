#!/usr/bin/env python3
"""RTL files of one level"""

import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP")
    folder = Path(sys.argv[1])
    top = sys.argv[2]

    # One module or package per file, named as the file
    units = {path.stem: strip_comments(path.read_text()) for path in sorted(folder.glob("*.sv"))}
    if top not in units:
        sys.exit(f"rtl_files: {folder}/{top}.sv is missing")

    # Follow every name of another unit that a file uses
    needed = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        for other in units:
            if other != name and re.search(rf"\b{re.escape(other)}\b", units[name]):
                pending.append(other)

    # Put packages ahead of the modules that import them
    packages = [name for name in sorted(needed) if re.match(r"\s*package\b", units[name])]
    modules = [name for name in sorted(needed) if name not in packages]
    print(" ".join(str(folder / f"{name}.sv") for name in packages + modules))


if __name__ == "__main__":
    main()
