#!/usr/bin/env python3
# Flat timing of the top with its partitions

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
LIBERTY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]

# Constraint commands of the partition that hold inside every copy of it
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
              "set_case_analysis", "set_timing_derate")


def log(message):
    # Write each line in one call, because sessions report from several threads
    sys.stdout.write(f"flat_timing: {message}\n")
    sys.stdout.flush()


def cell_names(netlist):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read_text(), flags=re.S)
    defined = set(re.findall(r"^\s*module\s+(\S+)", text, flags=re.M))
    used = set(re.findall(r"^\s*(\S+)\s+\\?\S+\s*\(\s*\.", text, flags=re.M))
    return defined, used


def liberty_files(platform, library, macros):
    nldm = platform / "lib" / "NLDM"
    files = [nldm / f"asap7sc7p5t_{group}_{vt}_{library}_nldm_{release}{suffix}"
             for vt in ("RVT", "LVT") for group, release, suffix in LIBERTY_GROUPS]
    return files + [nldm / f"{macro}.lib" for macro in sorted(macros)]


def run_sta(script, log_path, timeout, tag=None):
    started = time.monotonic()
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        if tag and line.startswith("FLAT step "):
            words = line.split(None, 3)
            log(f"{tag}: {words[3].strip()} at {words[2]} s")
    status = process.wait()
    timer.cancel()
    if expired.is_set():
        lines.append(f"timed out after {timeout} s\n")
        status = None
    output = "".join(lines)
    log_path.write_text(output)
    return status, output, time.monotonic() - started


def problems(output):
    return [line.strip() for line in output.splitlines()
            if re.match(r"\s*(Error|Warning)\b", line) or line.startswith("FLAT error")]


def split_expected(trouble):
    # Count the no-common-period warnings apart, because sta gives one for every asynchronous pair
    expected = [line for line in trouble if line.startswith("Warning 1010:")]
    return [line for line in trouble if line not in expected], expected


def block_exceptions(args, mode, block_sdc, libraries, work):
    """Write out the partition's exceptions with sta and move them into each instance."""
    written = work / f"{mode}_{args.block}.sdc"
    script = work / f"{mode}_{args.block}.tcl"
    script.write_text(f"""# Partition constraints, {mode}
suppress_msg 1212
if {{[catch {{
  foreach library {{{" ".join(map(str, libraries))}}} {{
    read_liberty $library
  }}
  read_verilog {args.block_netlist}
  link_design {args.block}
  read_sdc {block_sdc}
  write_sdc -no_timestamp {written}
}} error]}} {{
  puts "FLAT error $error"
  exit 1
}}
""")
    status, output, _ = run_sta(script, work / f"{mode}_{args.block}.log", args.timeout)
    trouble = problems(output)
    if status != 0 or trouble or not written.is_file():
        raise RuntimeError(f"sta could not write the {mode} constraints of {args.block}: "
                           f"{trouble[0] if trouble else 'no output'}")

    # Sort the exceptions by the objects they name
    commands = re.sub(r"\\\n\s*", " ", written.read_text()).splitlines()
    kept = [line for line in commands if line.split(" ", 1)[0] in EXCEPTIONS]
    shared = []
    per_instance = []
    for line in kept:
        if "get_lib_cells" in line:
            shared.append(line)
        elif "get_cells" in line or "get_pins" in line or "get_nets" in line:
            per_instance.append(line)
    # Leave port exceptions, derates and test pin cases to the top
    dropped = len(kept) - len(shared) - len(per_instance)

    # Rewrite the exceptions for each instance
    renames = dict(item.split("=", 1) for item in args.rename)
    lines = [f"# {args.block} exceptions from {block_sdc}, written by scripts/flat_timing.py", *shared]
    for instance in args.instances:
        number = re.search(r"(\d+)$", instance)
        index = number.group(1) if number else ""

        def inside(match):
            return f"get_{match.group(1)} {{{instance}/{match.group(2)}}}"

        def renamed(match):
            name = renames.get(match.group(2), match.group(2)).replace("{n}", index)
            return f"get_{match.group(1)} {{{name}}}"

        lines.append(f"# {instance}")
        for line in per_instance:
            line = re.sub(r"get_(cells|pins|nets) \{([^}]*)\}", inside, line)
            lines.append(re.sub(r"get_(clocks|ports) \{([^}]*)\}", renamed, line))
    path = work / f"{mode}_exceptions.sdc"
    path.write_text("\n".join(lines) + "\n")
    return path, len(shared), len(per_instance), dropped


def budget_script(args, mode, corner, libraries, top_sdc, block_liberty, resolved):
    return f"""# Port budgets of {args.top}, {mode} mode at the {corner} corner
suppress_msg 1212
if {{[catch {{
  # Read the top over the partition's model
  foreach library {{{" ".join(map(str, libraries))}}} {{
    read_liberty $library
  }}
  read_liberty {block_liberty}
  read_verilog {args.top_netlist}
  link_design {args.top}
  read_spef {args.top_spef}

  # Resolve each budget against the top's own registers, as in the top's sign-off
  set clock_tree_built 1
  read_sdc {top_sdc}
  write_sdc -no_timestamp {resolved}

  # Report each clock's mean arrival where the constraints measure it
  foreach clock [expr {{[info commands mean_clock_arrival] eq "" ? {{}} : [all_clocks]}}] {{
    puts "FLAT mean [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
  }}
}} error]}} {{
  puts "FLAT error $error"
  exit 1
}}
"""


def session_script(args, mode, corner, libraries, top_sdc, exceptions, work):
    instances = " ".join(args.instances)
    return f"""# Flat timing, {mode} mode at the {corner} corner
suppress_msg 1212
set started [clock seconds]
proc step {{text}} {{
  puts "FLAT step [expr {{[clock seconds] - $::started}}] $text"
  flush stdout
}}

if {{[catch {{
  # Read the corner's Liberty and the SRAMs' typical view
  step "reading Liberty"
  foreach library {{{" ".join(map(str, libraries))}}} {{
    read_liberty $library
  }}

  # Link the top over the partition
  step "linking {args.top}"
  read_verilog {args.block_netlist}
  read_verilog {args.top_netlist}
  link_design {args.top}

  # Read the top's parasitics, then the partition's into each instance
  step "reading parasitics"
  read_spef {args.top_spef}
  foreach instance {{{instances}}} {{
    read_spef -path $instance {args.block_spef}
  }}

  # Read the top's constraints with each port budget already resolved, since the mean clock arrival
  # of the flat design would take in the partitions' registers
  step "reading constraints"
  read_sdc {top_sdc}
  read_sdc {exceptions}
  set_propagated_clock [all_clocks]

  # Report worst and total slack
  step "timing"
  foreach side {{max min}} {{
    sta::redirect_string_begin
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
    puts "FLAT slack $side [string map {{"\\n" " "}} [sta::redirect_string_end]]"
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0 0] {{
      set path [$end path]
      puts [format "FLAT worst %s %.1f %s %s" $side [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }}
  }}

  # Find drivers without parasitics, leaving out outputs that drive nothing
  step "annotation"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts [dict create unannotated 0 partial 0 unloaded 0]
  foreach line [split $text "\\n"] {{
    if {{[regexp {{^Found \\d+ (partially )?unannotated}} $line -> partial]}} {{
      set section [expr {{$partial eq "" ? "unannotated" : "partial"}}]
      continue
    }}
    set name [string trim $line]
    if {{$section eq "" || $name eq ""}} continue
    set pin [sta::find_pin $name]
    if {{$pin ne "NULL" && $pin ne ""}} {{
      set net [$pin net]
      if {{$net eq "NULL" || $net eq ""
          || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}} {{
        dict incr counts unloaded
        continue
      }}
    }}
    dict incr counts $section
    if {{[dict get $counts $section] <= 10}} {{
      puts "FLAT unannotated_pin $section $name"
    }}
  }}
  puts "FLAT annotation [dict get $counts unannotated] [dict get $counts partial] [dict get $counts unloaded]"

  # Report the worst paths through the partition pins, one search for each side
  step "paths across the partition boundary"
  set boundary [get_pins -of_objects [get_cells {{{instances}}}]]
  sta::set_report_path_format full_clock_expanded
  foreach side {{max min}} {{
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count {args.paths} -sort_by_slack]
    foreach end $ends {{
      set path [$end path]
      puts [format "FLAT crossing %s %.1f %s %s" $side [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }}
    sta::redirect_file_begin {work}/{mode}_{corner}_crossing_$side.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
  }}
  step "done"
}} error]}} {{
  puts "FLAT error $error"
  exit 1
}}
"""


def judge(mode, corner, status, output, seconds, work):
    """Print one session's results and return its failures."""
    tag = f"{mode} {corner}"
    failures = []
    slack = {}
    crossings = {"max": [], "min": []}
    worst_paths = {}
    annotation = None
    unannotated = []

    # Read the session's results
    for line in output.splitlines():
        words = line.split()
        if line.startswith("FLAT slack "):
            worst = re.search(r"worst slack \S+ (\S+)", line)
            total = re.search(r"tns \S+ (\S+)", line)
            if worst and total:
                slack[words[2]] = (float(worst.group(1)), float(total.group(1)))
        elif line.startswith("FLAT annotation "):
            annotation = tuple(map(int, words[2:5]))
        elif line.startswith("FLAT unannotated_pin "):
            unannotated.append(f"{words[3]} ({words[2]})")
        elif line.startswith("FLAT worst ") and len(words) == 6:
            worst_paths[words[2]] = (float(words[3]), words[4], words[5])
        elif line.startswith("FLAT crossing "):
            if len(words) == 6:
                crossings[words[2]].append((float(words[3]), words[4], words[5]))

    # Judge the session's messages
    trouble = problems(output)
    for report in sorted(work.glob(f"{mode}_{corner}_crossing_*.rpt")):
        trouble += problems(report.read_text())
    trouble, expected = split_expected(list(dict.fromkeys(trouble)))
    if expected:
        log(f"{tag}: note: {len(expected)} clock pairs without a common period (sta warning 1010)")
    if status is None:
        failures.append("timed out")
    elif status != 0 or not re.search(r"^FLAT step \d+ done", output, flags=re.M):
        failures.append(f"sta stopped ({trouble[-1] if trouble else f'exit {status}'})")
    if trouble:
        failures.append(f"{len(trouble)} sta errors or warnings, first: {trouble[0]}")
        for line in trouble[:5]:
            log(f"{tag}: {line}")

    # Judge setup, hold and the parasitics
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in slack:
            failures.append(f"no {check} slack")
            continue
        worst, total = slack[side]
        if worst == float("inf"):
            failures.append(f"no {check} path is timed")
        log(f"{tag}: {check} WNS {min(worst, 0.0):.1f} ps, TNS {total:.1f} ps, worst slack {worst:.1f} ps")
        if worst < 0:
            failures.append(f"{check} slack {worst:.1f} ps")
        if side in worst_paths:
            path_slack, start, end = worst_paths[side]
            log(f"{tag}:   {check} worst path          {path_slack:8.1f} ps  {start} -> {end}")
        for path_slack, start, end in sorted(crossings[side])[:5]:
            log(f"{tag}:   {check} across the boundary {path_slack:8.1f} ps  {start} -> {end}")
    if annotation is None:
        failures.append("no annotation report")
    else:
        missing, partial, unloaded = annotation
        log(f"{tag}: unannotated drivers {missing}, partly annotated {partial} "
            f"({unloaded} outputs that drive nothing left out)")
        for name in unannotated:
            log(f"{tag}:   {name}")
        if missing or partial:
            failures.append(f"{missing + partial} drivers without full parasitics")

    log(f"{tag}: {'PASS' if not failures else 'FAIL: ' + '; '.join(failures)} ({seconds:.0f} s)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partition copies as one flat design in sta")
    parser.add_argument("--top", default="fhr_top")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build" / "fhr_top" / "final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build" / "fhr_top" / "final.spef")
    parser.add_argument("--block", default="fhr_port")
    parser.add_argument("--block-netlist", type=Path, default=ROOT / "build" / "fhr_port" / "final.v")
    parser.add_argument("--block-spef", type=Path, default=ROOT / "build" / "fhr_port" / "final.spef")
    parser.add_argument("--block-liberty", default="build/fhr_top/views/fhr_port_{corner}.lib",
                        help="the partition's timing model, {corner} being the corner's name")
    parser.add_argument("--instances", nargs="+", default=[f"u_port{p}" for p in range(8)])
    parser.add_argument("--rename", nargs="*", default=["mac_clk=mac{n}_clk", "mac_rst_n=mac{n}_rst_n"],
                        help="partition clock or port = top name, {n} being the instance's number")
    parser.add_argument("--mode", nargs=3, action="append", metavar=("NAME", "TOP_SDC", "BLOCK_SDC"),
                        help="by default func and shift from constraints/")
    parser.add_argument("--corners", nargs="+", default=["slow=SS", "fast=FF"])
    parser.add_argument("--platform", type=Path, default=ROOT / "build" / "platform" / "asap7")
    parser.add_argument("--paths", type=int, default=5, help="paths across the boundary in each group")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "flat_timing" / "fhr_top")
    args = parser.parse_args()
    modes = args.mode or [(mode, f"constraints/{args.top}.{mode}.sdc", f"constraints/{args.block}.{mode}.sdc")
                          for mode in ("func", "shift")]
    corners = [corner.split("=", 1) for corner in args.corners]
    for name in ("top_netlist", "top_spef", "block_netlist", "block_spef", "work"):
        setattr(args, name, getattr(args, name).absolute())

    # Check every input before any session
    if shutil.which("sta") is None:
        log("FAIL: sta is not installed")
        return 1
    inputs = [args.top_netlist, args.top_spef, args.block_netlist, args.block_spef]
    models = {corner: (ROOT / args.block_liberty.format(corner=corner)).absolute() for corner, _ in corners}
    inputs += list(models.values())
    inputs += [ROOT / path for _, top_sdc, block_sdc in modes for path in (top_sdc, block_sdc)]
    missing = [path for path in inputs if not path.is_file()]
    if missing:
        for path in missing:
            log(f"missing {path}")
        log(f"FAIL: {len(missing)} inputs missing")
        return 1

    # Find the macros and the Liberty files of each corner
    macros = set()
    for netlist in (args.top_netlist, args.block_netlist):
        defined, used = cell_names(netlist)
        macros |= {cell for cell in used - defined if not STANDARD_CELL.search(cell) and cell != args.block}
    libraries = {corner: liberty_files(args.platform, library, macros) for corner, library in corners}
    missing = sorted({path for files in libraries.values() for path in files if not path.is_file()})
    if missing:
        for path in missing:
            log(f"missing {path}")
        log(f"FAIL: {len(missing)} Liberty files missing")
        return 1

    # Start from an empty work folder
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    log(f"{args.top} with {args.block} as {', '.join(args.instances)}; macros {', '.join(sorted(macros)) or 'none'}")

    # Carry the partition's exceptions into each instance
    exceptions = {}
    try:
        for mode, _, block_sdc in modes:
            path, shared, per_instance, dropped = block_exceptions(
                args, mode, ROOT / block_sdc, libraries[corners[0][0]], args.work)
            exceptions[mode] = path
            log(f"{mode}: {per_instance} exceptions of {block_sdc} placed in each instance, {shared} Liberty "
                f"derates kept, {dropped} port and global settings left to the top's constraints")
    except RuntimeError as error:
        log(f"FAIL: {error}")
        return 1

    # Run each mode and corner in its own session, after resolving the top's port budgets
    # on the top with the partition's model
    sessions = []
    for mode, top_sdc, _ in modes:
        for corner, _ in corners:
            resolved = args.work / f"{mode}_{corner}_budgets.sdc"
            budgets = args.work / f"{mode}_{corner}_budgets.tcl"
            budgets.write_text(budget_script(args, mode, corner, libraries[corner], ROOT / top_sdc,
                                             models[corner], resolved))
            script = args.work / f"{mode}_{corner}.tcl"
            script.write_text(session_script(args, mode, corner, libraries[corner], resolved,
                                             exceptions[mode], args.work))
            sessions.append((mode, corner, budgets, resolved, script))

    def run(session):
        mode, corner, budgets, resolved, script = session
        tag = f"{mode} {corner}"
        log(f"{tag}: resolving the port budgets on {args.top} with {models[corner].name}")
        status, output, seconds = run_sta(budgets, args.work / f"{mode}_{corner}_budgets.log", args.timeout)
        trouble, _ = split_expected(problems(output))
        if status != 0 or trouble or not resolved.is_file():
            first = trouble[0] if trouble else ("timed out" if status is None else f"exit {status}")
            output += f"\nFLAT error port budgets not resolved: {first}\n"
            return status if status else 1, output, seconds
        for line in output.splitlines():
            if line.startswith("FLAT mean "):
                words = line.split()
                log(f"{tag}: {words[2]} mean arrival at {args.top}'s registers {words[3]} ps")
        status, flat_output, flat_seconds = run_sta(script, args.work / f"{mode}_{corner}.log", args.timeout, tag)
        return status, flat_output, seconds + flat_seconds

    log(f"running {len(sessions)} sta sessions, {args.jobs} at a time: "
        f"{', '.join(f'{mode} {corner}' for mode, corner, *_ in sessions)}")
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, sessions))
    failed = 0
    for (mode, corner, *_), (status, output, seconds) in zip(sessions, results):
        failed += bool(judge(mode, corner, status, output, seconds, args.work))

    log(f"{len(sessions)} sessions in {time.monotonic() - started:.0f} s, logs in {args.work}")
    log("PASS" if not failed else f"FAIL: {failed} of {len(sessions)} sessions")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
