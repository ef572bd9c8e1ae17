#!/usr/bin/env python3
# Clock arrival spread of the top and its partitions

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "fast": "FF"}
# Database names keep the bus brackets escaped (g_input\[0\].u_buffer)
CENTRAL = re.compile(r"^(g_input\\?\[\d+\\?\]\.u_buffer|u_allocator|u_crossbar|u_latency_monitor)/")
EAST = re.compile(r"^(u_lane\d+|u_status_port)/")
INGRESS = re.compile(r"^u_ingress(\d+)/")

# Targets at every corner, in ps
CENTRAL_SPREAD = 15.0
TOP_SPREAD = 50.0
PARTITION_OFFSET = 30.0
INGRESS_OFFSET = 50.0
INSERTION = 500.0

SESSION = r"""
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
if {$def ne ""} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} else {
  read_db $odb
}
set ::clock_tree_built 1
read_sdc $sdc
source $rc
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif {$global_route} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Latest rising arrival at a clock pin, by corner and clock
proc arrivals {pin} {
  set latest [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest "$corner $clock"] || $time > [dict get $latest "$corner $clock"]} {
        dict set latest "$corner $clock" $time
      }
    }
  }
  $paths finish
  return $latest
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition} {
    set pins {core_clk mac_clk}
    set kind PARTITION
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set pins CLK
    set kind REGISTER
  } else {
    continue
  }
  foreach name $pins {
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} continue
    dict for {key time} [arrivals $pin] {
      puts "ARRIVAL $kind $key [$inst getName]/$name $time"
    }
  }
}
puts "ARRIVALS DONE"
"""


def log(message):
    print(f"clock_spread: {message}", flush=True)


def view_insertion(path):
    """Shortest and longest clock path from each clock pin to the registers, from a Liberty view."""
    text = path.read_text()
    insertion = {}
    for pin in ("core_clk", "mac_clk"):
        match = re.search(rf'\bpin\s*\(\s*"?{pin}"?\s*\)', text)
        if not match:
            raise ValueError(f"{path}: no pin {pin}")
        following = re.compile(r"\bpin\s*\(").search(text, match.end())
        body = text[match.end():following.start() if following else len(text)]
        times = {}
        for kind in ("min", "max"):
            match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*"
                              r"\{\s*values\s*\(\s*\"([-0-9.eE]+)\"", body)
            if not match:
                raise ValueError(f"{path}: no {kind}_clock_tree_path on {pin}")
            times[kind] = float(match.group(1))
        insertion[pin] = times
    return insertion


def platform_libraries(platform, code):
    nldm = platform / "lib" / "NLDM"
    libraries = []
    for vt in ("RVT", "LVT"):
        for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(nldm / f"asap7sc7p5t_{group}_{vt}_{code}_nldm_{release}.lib.gz")
        libraries.append(nldm / f"asap7sc7p5t_SEQ_{vt}_{code}_nldm_220123.lib")
    for macro in ("fakeram7_256x32", "fakeram_256x64"):
        libraries.append(nldm / f"{macro}.lib")
    return libraries


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(args, views, work):
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    for corner, code in CORNERS.items():
        libraries = platform_libraries(args.platform, code) + [views[corner]]
        lines.append(f"set libraries({corner}) [list {tcl_list(libraries)}]")
    lines.append(f"set lefs [list {tcl_list(args.lef)}]")
    lines.append(f"set def {{{args.def_file or ''}}}")
    lines.append(f"set odb {{{args.odb or ''}}}")
    lines.append(f"set sdc {{{args.sdc}}}")
    lines.append(f"set spef {{{args.spef or ''}}}")
    lines.append(f"set rc {{{args.platform / 'setRC.tcl'}}}")
    lines.append(f"set partition {{{args.partition}}}")
    lines.append(f"set global_route {int(args.global_route)}")
    lines.append(f"set signal_layers {args.signal_layers}")
    lines.append(f"set clock_layers {args.clock_layers}")
    script = work / "clock_spread.tcl"
    script.write_text("\n".join(lines) + SESSION)
    wires = args.spef or ("global route" if args.global_route else "placement")
    log(f"reading {args.odb or args.def_file} at {' and '.join(CORNERS.values())}, wires from {wires}")
    with open(work / "clock_spread.log", "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)],
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
    text = (work / "clock_spread.log").read_text()
    if result.returncode != 0 or "ARRIVALS DONE" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise RuntimeError(f"the timing session failed (status {result.returncode}):\n{tail}")
    arrivals = []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "ARRIVAL":
            arrivals.append((words[1], words[2], words[3], words[4], float(words[5])))
    return arrivals


def spread_line(name, times, limit):
    spread = max(times) - min(times)
    verdict = "PASS" if spread <= limit else "FAIL"
    log(f"  {name}: {len(times)} pins, {min(times):.1f} to {max(times):.1f} ps, mean "
        f"{sum(times) / len(times):.1f} ps, spread {spread:.1f} ps, target {limit:.0f} ps: {verdict}")
    return verdict == "PASS"


def judge(arrivals, insertion, expected):
    passed = True
    for corner, code in CORNERS.items():
        log(f"{code} ({corner})")

        # Sort the arrivals of this corner by group
        central, top, ingress, partitions = [], [], {}, {}
        for kind, at, clock, pin, time in arrivals:
            if at != corner:
                continue
            name = pin.rsplit("/", 1)[0]
            if kind == "PARTITION":
                partitions.setdefault(name, {})[pin.rsplit("/", 1)[1]] = time
                continue
            match = INGRESS.match(name)
            if match:
                if clock == f"mac{match.group(1)}_clk":
                    ingress.setdefault(int(match.group(1)), []).append(time)
                continue
            if clock != "core_clk":
                continue
            top.append(time)
            if CENTRAL.match(name):
                central.append(time)
        if not central or not top:
            log(f"  FAIL: no top registers on core_clk at {code}")
            return False

        # Judge the spreads of the top's registers
        passed &= spread_line("central region registers", central, CENTRAL_SPREAD)
        passed &= spread_line("top registers on core_clk", top, TOP_SPREAD)
        mean = sum(top) / len(top)
        latest = max(top)

        # Judge each partition's registers against the top's mean
        if len(partitions) != expected or any("core_clk" not in pins for pins in partitions.values()):
            log(f"  FAIL: {len(partitions)} partitions with a core clock arrival, expected {expected}")
            return False
        view = insertion[corner]
        middle = (view["core_clk"]["min"] + view["core_clk"]["max"]) / 2
        for name in sorted(partitions):
            pins = partitions[name]
            offset = pins["core_clk"] + middle - mean
            verdict = "PASS" if abs(offset) <= PARTITION_OFFSET else "FAIL"
            passed &= verdict == "PASS"
            latest = max(latest, pins["core_clk"] + view["core_clk"]["max"])
            log(f"  {name} registers: pin {pins['core_clk']:.1f} ps + insertion {view['core_clk']['min']:.1f} to "
                f"{view['core_clk']['max']:.1f} ps, middle {offset:+.1f} ps from the top's mean {mean:.1f} ps, "
                f"target {PARTITION_OFFSET:.0f} ps: {verdict}")

        # Judge each MAC clock against its ingress slice
        mac_middle = (view["mac_clk"]["min"] + view["mac_clk"]["max"]) / 2
        for port in sorted(ingress):
            name = f"u_port{port}"
            if "mac_clk" not in partitions.get(name, {}):
                log(f"  FAIL: no mac{port}_clk arrival at {name}/mac_clk")
                return False
            slice_mean = sum(ingress[port]) / len(ingress[port])
            offset = partitions[name]["mac_clk"] + mac_middle - slice_mean
            verdict = "PASS" if abs(offset) <= INGRESS_OFFSET else "FAIL"
            passed &= verdict == "PASS"
            log(f"  mac{port}_clk: {name} registers {offset:+.1f} ps from u_ingress{port} "
                f"({len(ingress[port])} registers, mean {slice_mean:.1f} ps), target {INGRESS_OFFSET:.0f} ps: {verdict}")

        # Judge the latest insertion
        verdict = "PASS" if latest < INSERTION else "FAIL"
        passed &= verdict == "PASS"
        log(f"  insertion, latest register of the top or a partition: {latest:.1f} ps, "
            f"target under {INSERTION:.0f} ps: {verdict}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Clock arrival spread of the top's and the partitions' registers")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="top database, tree stage or routed")
    source.add_argument("--def", dest="def_file", type=Path, help="top DEF, read with --lef")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="technology and cell LEF files for --def")
    parser.add_argument("--spef", type=Path, help="extracted wires; placement's estimate without it")
    parser.add_argument("--global-route", action="store_true", help="route globally and time on those wires")
    parser.add_argument("--signal-layers", default="M2-M7", help="signal layers for --global-route")
    parser.add_argument("--clock-layers", default="M4-M7", help="clock layers for --global-route")
    parser.add_argument("--views", type=Path, required=True,
                        help="folder of the partition's Liberty views, PARTITION_slow.lib and PARTITION_fast.lib")
    parser.add_argument("--partition", default="fhr_port", help="partition cell")
    parser.add_argument("--partitions", type=int, default=8, help="partition instances expected")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/fhr_top.func.sdc")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7")
    parser.add_argument("--work", type=Path, default=ROOT / "build/clock_spread")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timing session")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # Read the partition views, then time the top
    try:
        for path in [args.odb or args.def_file, args.sdc, args.platform / "setRC.tcl", *args.lef,
                     *([args.spef] if args.spef else [])]:
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")
        views = {corner: args.views / f"{args.partition}_{corner}.lib" for corner in CORNERS}
        insertion = {}
        for corner, path in views.items():
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")
            insertion[corner] = view_insertion(path)
            log(f"partition view at {CORNERS[corner]}: core_clk {insertion[corner]['core_clk']['min']:.1f} to "
                f"{insertion[corner]['core_clk']['max']:.1f} ps, mac_clk {insertion[corner]['mac_clk']['min']:.1f} "
                f"to {insertion[corner]['mac_clk']['max']:.1f} ps")
        arrivals = run_session(args, views, args.work)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        log(f"FAIL: can't measure: {error}")
        return 2

    # Judge the arrivals
    log(f"{len(arrivals)} clock arrivals read")
    if judge(arrivals, insertion, args.partitions):
        log("PASS: every spread within its target")
        return 0
    log("FAIL: a spread is over its target")
    return 1


if __name__ == "__main__":
    sys.exit(main())
