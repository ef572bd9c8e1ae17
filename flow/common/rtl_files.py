#!/usr/bin/env python3
# RTL file list of one module

import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main() -> int:
    parser = argparse.ArgumentParser(description="List the RTL files under a top module, packages first")
    parser.add_argument("top")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    args = parser.parse_args()

    # Index the files, one module or package a file, named after it
    files = {path.stem: path for path in sorted(args.rtl.glob("*.sv"))}
    if args.top not in files:
        print(f"rtl_files: no {args.top}.sv in {args.rtl}", file=sys.stderr)
        return 1
    words = {name: set(WORD.findall(COMMENT.sub("", path.read_text()))) for name, path in files.items()}
    packages = [name for name, path in files.items() if re.search(r"^\s*package\b", path.read_text(), re.M)]

    # Walk the instances from the top down
    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        pending.extend(sorted(other for other in words[name] & files.keys() if other != name))

    ordered = [name for name in packages if name in needed] + sorted(n for n in needed if n not in packages)
    print(" ".join(str(files[name]) for name in ordered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
