#!/usr/bin/env python3
# Threshold voltage share of a netlist

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_shift_sim import net_name, split_statements

ROOT = Path(__file__).resolve().parent.parent
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASS = re.compile(r"^(CORE (SPACER|WELLTAP|ANTENNACELL)|ENDCAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "genvar", "integer"}


def log(message):
    print(f"vt_share: {message}", flush=True)


def read_modules(path):
    """Each module's instances as (cell, name) pairs."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in split_statements(body[body.index(";") + 1:]):
            match = re.match(r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, flags=re.S)
            if match and match.group(1) not in DECLARATIONS:
                instances.append((net_name(match.group(1)), net_name(match.group(2))))
        modules[net_name(name)] = instances
    return modules


def read_platform(platform):
    """Masters of the platform's LEF files with their class."""
    classes = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return classes


def count(modules, top, classes):
    """Standard cells by threshold voltage through the hierarchy, and what was left out."""
    cells = Counter()
    slvt = []
    excluded = defaultdict(list)
    missing = set()

    def walk(module, prefix):
        for cell, name in modules[module]:
            path = prefix + name
            threshold = THRESHOLD.search(cell)
            if cell in modules:
                excluded["hierarchical"].append(f"{path} ({cell})")
                walk(cell, path + "/")
            elif threshold:
                if threshold.group(1) == "SL":
                    slvt.append(f"{path} ({cell})")
                if cell not in classes:
                    missing.add(cell)
                if PHYSICAL.match(cell) or PHYSICAL_CLASS.match(classes.get(cell, "CORE")):
                    excluded["physical"].append(f"{path} ({cell})")
                else:
                    cells[NAMES[threshold.group(1)]] += 1
            elif classes.get(cell) == "BLOCK":
                excluded["macro"].append(f"{path} ({cell})")
            else:
                excluded["block"].append(f"{path} ({cell})")

    walk(top, "")
    return cells, slvt, excluded, missing


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--platform", type=Path, default=ROOT / "build" / "platform" / "asap7")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="lowest RVT share in percent")
    args = parser.parse_args()

    classes = read_platform(args.platform)
    if not classes:
        log(f"FAIL: no LEF in {args.platform / 'lef'}")
        return 1
    log(f"{len(classes)} masters in {args.platform / 'lef'}")

    failures = 0
    for path in args.netlists:
        if not path.is_file():
            log(f"{path}: FAIL, missing")
            failures += 1
            continue

        # Take the module that no other instantiates as the top
        log(f"reading {path}")
        modules = read_modules(path)
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            log(f"{path}: FAIL, {len(tops)} top modules ({', '.join(tops) or 'none'})")
            failures += 1
            continue
        top = tops[0]
        cells, slvt, excluded, missing = count(modules, top, classes)
        total = sum(cells.values())

        # Report the count and what was left out
        shares = ", ".join(f"{name} {cells[name]} ({100.0 * cells[name] / max(total, 1):.1f}%)"
                           for name in NAMES.values() if cells[name] or name in ("RVT", "LVT", "SLVT"))
        log(f"{top}: {total} standard cells: {shares}")
        for kind, names in excluded.items():
            masters = Counter(name.rsplit(" (", 1)[1].rstrip(")") for name in names)
            counted = ", their cells counted" if kind == "hierarchical" else ""
            log(f"{top}: {len(names)} {kind} instances left out{counted}: "
                + ", ".join(f"{master} x{number}" for master, number in sorted(masters.items())))
            if kind != "physical":
                for name in names:
                    log(f"{top}:   {name}")
        if missing:
            log(f"{top}: note: {len(missing)} masters are not in the platform copy, such as {sorted(missing)[0]}")

        # Judge both limits
        if slvt:
            log(f"{top}: SLVT FAIL, {len(slvt)} instances: {', '.join(slvt[:10])}"
                + (" and more" if len(slvt) > 10 else ""))
            failures += 1
        else:
            log(f"{top}: SLVT PASS, none")
        share = 100.0 * cells["RVT"] / total if total else 0.0
        verdict = "PASS" if total and share >= args.min_rvt else "FAIL"
        log(f"{top}: RVT share {verdict}, {share:.1f}% against at least {args.min_rvt:g}%")
        failures += verdict == "FAIL"

    log("PASS" if failures == 0 else f"FAIL: {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
