#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from scan_shift_sim import SEQUENTIAL

ROOT = Path(__file__).resolve().parent.parent

# Handshakes and qualifiers, where an unknown value can start or corrupt a transfer
CONTROL = re.compile(r"_(t?ready|t?valid|t?last|t?keep|t?strb|t?dest|t?id|t?user)$")
SRAM = re.compile(r"^fakeram7?_(\d+)x(\d+)$")
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_[RL])\b")


def log(message):
    print(f"four_state: {message}", flush=True)


def top_ports(files, top):
    """Names and directions of the top's ports, from its ANSI header."""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not match:
            continue
        rest = text[match.end():]
        rest = re.sub(r"^\s*(import\s[^;]*;\s*)*", "", rest)
        if rest.lstrip().startswith("#"):
            rest = rest[skip_parentheses(rest, rest.index("(")):]
        start = rest.index("(")
        header = rest[start + 1:skip_parentheses(rest, start) - 1]
        ports = []
        direction = None
        for entry in header.split(","):
            words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", entry))
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                direction = words[0]
            ports.append((words[-1], direction))
        return ports
    raise ValueError(f"no module {top} in the file list")


def skip_parentheses(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced parentheses in a module header")


def sram_model(name, words, bits, release_ns):
    # Return X for unwritten words, because random or zero fill would hide a read of one. A write
    # replaces the word (the kit's model ORs it in), a cycle without enable leaves the read data
    # unknown, and events count from the reset release on.
    address_bits = max(1, (words - 1).bit_length())
    return f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits - 1}:0] rd_out;
  input [{address_bits - 1}:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits - 1}:0] mem [0:{words - 1}];
  integer unknown_reads = 0;
  integer unknown_controls = 0;
  realtime first_unknown = -1.0;
  integer j;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      if ($realtime > {release_ns:.4f}) begin
        unknown_controls = unknown_controls + 1;
        if (first_unknown < 0)
          first_unknown = $realtime;
      end
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (j = 0; j < {words}; j = j + 1)
          mem[j] <= 'x;
    end else begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (^mem[addr_in] === 1'bx && $realtime > {release_ns:.4f}) begin
        unknown_reads = unknown_reads + 1;
        if (first_unknown < 0)
          first_unknown = $realtime;
      end
      rd_out <= mem[addr_in];
    end
  end

  final
    if (unknown_reads || unknown_controls)
      $display("SRAM %m %0d %0d %0.3f", unknown_reads, unknown_controls, first_unknown);
endmodule
"""


def write_probe(work, top, ports):
    lines = ["module four_state_probe;", f"  {top} dut ();", "  initial begin"]
    lines += [f'    $display("PORT {name} %0d", $bits(dut.{name}));' for name, _ in ports]
    lines += ["  end", "endmodule", ""]
    probe = work / "probe.sv"
    probe.write_text("\n".join(lines))
    return probe


def write_bench(work, top, ports, widths, clocks, resets, timing):
    held_high = [name for name, direction in ports
                 if direction == "input" and re.search(r"_t?ready$", name)]
    clock_names = [clock["port"] for clock in clocks]
    reset_names = [reset["port"] for reset in resets]
    outputs = [name for name, direction in ports if direction == "output"]

    lines = ["`timescale 1ns/1fs", "", "module four_state_bench;", ""]

    lines.append("  // Clocks, each from its own phase")
    for clock in clocks:
        name = clock["port"]
        lines.append(f"  reg {name} = 1'b0;")
        lines.append(f"  initial begin #({clock['phase_ns']:.4f}); "
                     f"forever #({clock['period_ns'] / 2:.4f}) {name} = ~{name}; end")
    lines.append("")

    lines.append("  // Resets, held and then released together")
    for reset in resets:
        asserted = 0 if reset["active"] == "low" else 1
        lines.append(f"  reg {reset['port']} = 1'b{asserted};")
        lines.append(f"  initial #({timing['release_ns']:.4f}) {reset['port']} = 1'b{1 - asserted};")
    lines.append("")

    lines.append("  // Readies held high, other inputs low")
    for name, direction in ports:
        if direction != "input" or name in clock_names or name in reset_names:
            continue
        value = "'1" if name in held_high else "'0"
        lines.append(f"  wire [{widths[name] - 1}:0] {name} = {value};")
    lines.append("")
    lines.append("  // Outputs")
    for name in outputs:
        lines.append(f"  wire [{widths[name] - 1}:0] {name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name, _ in ports)
    lines.append(f"  {top} dut (\n    {connections}\n  );")
    lines.append("")

    lines.append("  // Sample every output at each clock edge, ahead of the registers' update")
    lines.append("  integer samples = 0;")
    for index, name in enumerate(outputs):
        lines.append(f"  integer unknown_{index} = 0;")
        lines.append(f"  realtime first_{index} = -1.0;")
        lines.append(f"  realtime last_{index} = -1.0;")
    edges = " or ".join(f"posedge {name}" for name in clock_names)
    lines.append(f"  always @({edges}) if ($realtime > {timing['release_ns']:.4f}) begin")
    for index, name in enumerate(outputs):
        lines.append(f"    if (^{name} === 1'bx) begin")
        lines.append(f"      last_{index} = $realtime;")
        lines.append(f"      if ($realtime >= {timing['settle_ns']:.4f}) begin")
        lines.append(f"        unknown_{index} = unknown_{index} + 1;")
        lines.append(f"        if (first_{index} < 0) first_{index} = $realtime;")
        lines.append("      end")
        lines.append("    end")
    lines.append(f"    if ($realtime >= {timing['settle_ns']:.4f}) samples = samples + 1;")
    lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    lines.append('    if ($test$plusargs("vcd")) begin')
    lines.append(f'      $dumpfile("{work / "four_state.vcd"}");')
    lines.append("      $dumpvars(0, four_state_bench);")
    lines.append("    end")
    lines.append(f"    #({timing['release_ns']:.4f});")
    lines.append(f"    #({timing['end_ns'] - timing['release_ns']:.4f});")
    for index, name in enumerate(outputs):
        lines.append(f'    $display("OUTPUT {name} %0d %0.3f %0.3f", unknown_{index}, first_{index}, last_{index});')
    lines.append('    $display("SAMPLES %0d", samples);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    lines.append("")
    bench = work / "four_state_bench.sv"
    bench.write_text("\n".join(lines))
    return bench


def write_models(work, files, macros, release_ns):
    models = ["`timescale 1ns/1fs", ""]
    defined = set()
    for path in files:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))

    # SRAMs named in the design
    for macro in macros:
        match = SRAM.match(macro)
        if match:
            models.append(sram_model(macro, int(match.group(1)), int(match.group(2)), release_ns))
        elif macro not in defined:
            raise ValueError(f"no model for macro {macro}")

    # Kit cells instantiated in the RTL
    cells = set()
    for path in files:
        cells |= set(KIT_CELL.findall(re.sub(r"//[^\n]*", " ", path.read_text())))
    for cell in sorted(cells):
        model = next((text for pattern, text in SEQUENTIAL.items() if pattern.match(cell)), None)
        if model is None:
            raise ValueError(f"no model for kit cell {cell}")
        models.append(model.format(name=cell))

    path = work / "models.v"
    path.write_text("\n".join(models))
    return path


def run(command, log_path, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log_path.write_text(f"timed out after {timeout} s\n")
        return subprocess.CompletedProcess(command, None, "", "")
    log_path.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of reset with no traffic")
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "fhr_top.json")
    parser.add_argument("--cycles", type=int, default=4000, help="cycles of the first clock after release")
    parser.add_argument("--settle", type=int, default=8,
                        help="cycles of the first clock after release before outputs must be known")
    parser.add_argument("--reset-cycles", type=int, default=16, help="cycles of the slowest clock in reset")
    parser.add_argument("--seed", type=int, default=1, help="draws the clock phases")
    parser.add_argument("--work", type=Path, help="scratch folder, by default build/four_state/TOP")
    parser.add_argument("--vcd", action="store_true", help="dump every signal")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        log("FAIL: Icarus Verilog is not installed")
        return 1

    # Read the design
    try:
        design = json.loads(args.design.read_text())
        top = design["top"]
        files = [ROOT / name for name in design["files"]]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise ValueError(f"missing RTL: {', '.join(missing)}")
        clocks = [dict(clock) for clock in design["clocks"]]
        resets = [design["reset"], *design.get("more_resets", [])]
        ports = top_ports(files, top)
    except (OSError, KeyError, ValueError) as error:
        log(f"FAIL: can't read {args.design}: {error}")
        return 1
    work = args.work or ROOT / "build" / "four_state" / top
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    outputs = [name for name, direction in ports if direction == "output"]
    log(f"{top}: {len(files)} RTL files, {len(ports)} ports, {len(outputs)} outputs")

    # Draw a phase for each clock, to keep edges from lining up by construction
    draw = random.Random(args.seed)
    for clock in clocks:
        clock["phase_ns"] = round(draw.uniform(0.1, 0.9) * clock["period_ns"], 4)
        first_rise = clock["phase_ns"] + clock["period_ns"] / 2
        log(f"clock {clock['port']}: {clock['period_ns']} ns, first rise at {first_rise:.4f} ns")
    reference = clocks[0]["period_ns"]
    slowest = max(clock["period_ns"] for clock in clocks)

    # Release the resets off the clock grid
    release_ns = round(args.reset_cycles * slowest + 0.3141, 4)
    timing = {
        "release_ns": release_ns,
        "settle_ns": release_ns + args.settle * reference,
        "end_ns": release_ns + args.cycles * reference,
    }
    log(f"resets {', '.join(reset['port'] for reset in resets)} held to {release_ns:.3f} ns, "
        f"outputs judged from {args.settle} {clocks[0]['port']} cycles after release "
        f"for {args.cycles} cycles")

    # Write the SRAM and kit cell models
    try:
        models = write_models(work, files, design.get("macros", []), release_ns)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1

    # Read the port widths from the probe
    started = time.monotonic()
    probe = write_probe(work, top, ports)
    compiled = run(["iverilog", "-g2012", "-o", str(work / "probe.vvp"), "-s", "four_state_probe",
                    str(models), *map(str, files), str(probe)], work / "probe_compile.log")
    if compiled.returncode != 0:
        log(f"FAIL: Icarus could not compile {top}, see {work / 'probe_compile.log'}")
        print(compiled.stderr[-3000:])
        return 1
    probed = run(["vvp", "-n", str(work / "probe.vvp")], work / "probe.log")
    widths = {words[1]: int(words[2]) for words in map(str.split, probed.stdout.splitlines())
              if len(words) == 3 and words[0] == "PORT"}
    if probed.returncode != 0 or set(widths) != {name for name, _ in ports}:
        log(f"FAIL: could not read the port widths, see {work / 'probe.log'}")
        return 1

    # Compile the bench
    bench = write_bench(work, top, ports, widths, clocks, resets, timing)
    simulation = work / "four_state.vvp"
    compiled = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "four_state_bench",
                    str(models), *map(str, files), str(bench)], work / "compile.log")
    if compiled.returncode != 0:
        log(f"FAIL: Icarus could not compile the bench, see {work / 'compile.log'}")
        print(compiled.stderr[-3000:])
        return 1
    log(f"compiled in {time.monotonic() - started:.1f} s")

    # Simulate
    log(f"simulating {timing['end_ns']:.0f} ns")
    started = time.monotonic()
    simulated = run(["vvp", "-n", str(simulation)] + (["+vcd"] if args.vcd else []), work / "simulation.log",
                    args.timeout)
    log(f"simulated in {time.monotonic() - started:.1f} s")
    results = {}
    samples = None
    srams = []
    for line in simulated.stdout.splitlines():
        words = line.split()
        if words[:1] == ["OUTPUT"] and len(words) == 5:
            results[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[:1] == ["SAMPLES"]:
            samples = int(words[1])
        elif words[:1] == ["SRAM"] and len(words) == 5:
            srams.append((words[1], int(words[2]), int(words[3]), float(words[4])))
    if simulated.returncode != 0 or samples is None or set(results) != set(outputs):
        log(f"FAIL: the simulation did not finish, see {work / 'simulation.log'}")
        return 1
    log(f"{samples} samples of every output after the settling bound")

    # Report SRAM reads of unwritten words
    def cycles_after_release(time_ns):
        return (time_ns - release_ns) / reference

    sram_count = sum(1 for text in design.get("macros", []) if SRAM.match(text))
    for instance, reads, controls, first in srams:
        log(f"note: {instance.removeprefix('four_state_bench.')} read {reads} unwritten words and saw "
            f"{controls} enabled cycles with an unknown address, write or enable, "
            f"first {cycles_after_release(first):.1f} cycles after release")
    if sram_count and not srams:
        log("no SRAM read an unwritten word or saw an unknown address, write or enable after release")

    # Judge each output group
    groups = defaultdict(list)
    for name in outputs:
        groups[re.sub(r"\d+", "*", name)].append(name)
    failures = 0
    for kind in ("control", "data"):
        for group, names in groups.items():
            if bool(CONTROL.search(group)) != (kind == "control"):
                continue
            unknown = [name for name in names if results[name][0]]
            settled = max(results[name][2] for name in names)
            known_from = (f"known from {cycles_after_release(settled):.1f} cycles after release"
                          if settled >= 0 else "known at every sample after release")
            if not unknown:
                log(f"{group} ({kind}, {len(names)} outputs): PASS, {known_from}")
                continue
            first = min(results[name][1] for name in unknown)
            worst = max(unknown, key=lambda name: results[name][0])
            text = (f"{group} ({kind}, {len(names)} outputs): {'FAIL' if kind == 'control' else 'X'}, "
                    f"{len(unknown)} unknown after the bound, {worst} in {results[worst][0]} of {samples} "
                    f"samples, first {cycles_after_release(first):.1f} cycles after release")
            log(text)
            failures += kind == "control"

    log("PASS" if failures == 0 else f"FAIL: {failures} control groups unknown after reset")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
