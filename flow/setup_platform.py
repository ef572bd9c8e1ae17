#!/usr/bin/env python3
# ASAP7 platform without SLVT

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# SLVT views: Liberty named *_SLVT_*, LEF and GDS of the 28-track SL library
SLVT_VIEW = re.compile(r"(_SLVT_.*\.lib(\.gz)?|_28_SL_.*\.(lef|gds))$")

STAMP_NAME = ".source.sha256"


def source_digest(source: Path) -> str:
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source).as_posix()
        if path.is_symlink():
            digest.update(f"link {relative} {os.readlink(path)}\n".encode())
        elif path.is_file():
            digest.update(f"file {relative}\n".encode())
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def remove_slvt(copy: Path) -> list[Path]:
    removed = []
    for path in sorted(copy.rglob("*")):
        if (path.is_file() or path.is_symlink()) and SLVT_VIEW.search(path.name):
            path.unlink()
            removed.append(path.relative_to(copy))
    return removed


def main() -> int:
    parser = argparse.ArgumentParser(description="Copy the ASAP7 platform without its SLVT views")
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--dest", type=Path, default=Path("build/platform/asap7"))
    args = parser.parse_args()

    source = args.source.resolve()
    dest = args.dest.absolute()
    if not (source / "config.mk").is_file():
        print(f"setup_platform: no platform at {source}", file=sys.stderr)
        return 1

    # Compare the source with the stamp of the last copy
    print(f"setup_platform: hashing {source}", flush=True)
    wanted = source_digest(source)
    stamp = dest / STAMP_NAME
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"setup_platform: {dest} is up to date ({wanted[:12]})")
        return 0

    # Copy into a scratch folder beside the destination
    staging = dest.with_name(dest.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    dest.parent.mkdir(parents=True, exist_ok=True)
    print(f"setup_platform: copying to {staging}", flush=True)
    shutil.copytree(source, staging, symlinks=True)

    # Remove the SLVT views
    removed = remove_slvt(staging)
    for path in removed:
        print(f"setup_platform: removed {path}")
    if not removed:
        print("setup_platform: no SLVT view found in the source", file=sys.stderr)
        shutil.rmtree(staging)
        return 1

    # Refuse a copy with SLVT views or dangling links
    left = [p for p in staging.rglob("*") if SLVT_VIEW.search(p.name)]
    dangling = [p for p in staging.rglob("*") if p.is_symlink() and not p.exists()]
    if left or dangling:
        for path in left + dangling:
            print(f"setup_platform: left behind {path}", file=sys.stderr)
        shutil.rmtree(staging)
        return 1

    # Replace the old copy
    (staging / STAMP_NAME).write_text(wanted + "\n")
    if dest.exists():
        shutil.rmtree(dest)
    staging.rename(dest)
    kept = sum(1 for p in dest.rglob("*") if p.is_file())
    print(f"setup_platform: {dest} holds {kept} files, {len(removed)} SLVT views removed ({wanted[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
