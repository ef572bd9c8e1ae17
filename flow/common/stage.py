#!/usr/bin/env python3
# Flow stage by content

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs: list[Path], command: str) -> str:
    # Take the checkout's path out of the command, so that a clone elsewhere keeps its stamps
    roots = {os.environ.get("PWD", ""), str(Path.cwd()), str(Path.cwd().resolve())} - {""}
    for root in sorted(roots, key=len, reverse=True):
        command = command.replace(root, "<checkout>")
    total = hashlib.sha256(command.encode())
    for path in inputs:
        total.update(f"\n{path}\n".encode())
        if not path.is_file():
            raise FileNotFoundError(path)
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs has changed")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--inputs", type=Path, nargs="*", default=[])
    parser.add_argument("--outputs", type=Path, nargs="*", default=[])
    parser.add_argument("command", help="shell command of the stage")
    args = parser.parse_args()

    # Hash the inputs, earlier stages' stamps among them
    try:
        wanted = digest(args.inputs, args.command)
    except FileNotFoundError as missing:
        print(f"{args.name}: input {missing} is missing", file=sys.stderr)
        return 1
    done = args.stamp.read_text().strip() if args.stamp.is_file() else ""
    if done == wanted and all(path.exists() for path in args.outputs):
        print(f"{args.name}: up to date ({wanted[:12]})")
        return 0

    # Run the stage, with its output in the log
    args.stamp.unlink(missing_ok=True)
    args.log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        process = subprocess.Popen(["bash", "-o", "pipefail", "-c", args.command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, bufsize=1)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        status = process.wait()
    elapsed = time.monotonic() - start
    if status != 0:
        print(f"{args.name}: failed with status {status} after {elapsed:.0f} s", file=sys.stderr)
        return status

    # Stamp only a complete stage
    missing = [path for path in args.outputs if not path.exists()]
    if missing:
        print(f"{args.name}: finished without {' '.join(map(str, missing))}", file=sys.stderr)
        return 1
    args.stamp.write_text(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s ({wanted[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
