# Garfish-FHR

Garfish-FHR is the eCPRI fronthaul stream router of an O-RAN distributed-unit
SoC. It joins eight 25GbE MAC ports to eight baseband lanes. Each of the eight
port partitions (`fhr_port`, six SRAMs each) parses Ethernet, VLAN and the
eCPRI common header, looks up the stream in a tagged table, checks its
sequence numbers and queues it for its lane. The top (`fhr_top`) holds the
8x8 72-bit crossbar, its allocator with per-carrier credits and packet locks,
and the configuration decoder with its status port. The design is built in
ASAP7 without the SLVT libraries, at 900 MHz.

![Placed top level](runs/trial/fhr_top_place.png)

## Status

Both levels are placed and scan-stitched at full size at 900 MHz (trial
netlist). The partition has had a first routed pass to GDS with the whole
sign-off, which failed on a few items (run `first_pass`, below). The top's
clock tree and routing, the hand-off views and the release are open, and
nothing is signed off.

The figures come from run `trial2` on commit `992ce53`, a clean clone built
with `make place` (both levels placed and scan-stitched), and the bench run
of CI on commit `0658014`. The run records
in `runs/` give the reports behind them. Timing is at SS with 5% derates and
ideal clocks, and rests in part on the typical-only SRAM views, so it is an
estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock at SS, placed and scan-stitched | 1.111 ns, within about 5% | WNS +12.6 ps partition, -13.0 ps top (TNS -201 ps) | met at placement |
| MAC clock at SS, placed | 2.56 ns | WNS +691.0 ps partition, +801.6 ps top | met at placement |
| Port rate, line-rate phase | at least 0.43 beats per cycle | 0.4337 | met |
| Lost beats and MAC stall cycles | 0 and 0 | 0 and 0 | met |
| Hot-spot lane rate | 1.0 beats per cycle | 1.0 | met |
| Crossbar latency, uncontended | at most 8 cycles | 5 | met |
| Partition cells | 23,000 estimated, limit 46,000 | 15,935 synthesized | under the estimate |
| Top cells | 16,000 estimated, limit 32,000 | 37,165 synthesized | over both, within the size check's 48,000 |
| SLVT instances | none | 0 at placement | met at placement |
| RVT share | at least 30% | 82.9% partition, 81.3% top | met at placement |
| Partition utilization | 54% | 53.9% | met |
| Partition shape | about 1:1.5 | 1:1.33 (93.3 x 123.7 um) | open |
| Top shape | near square | 1.12:1 (415.2 x 372.1 um) | open |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 990, 804, 804, 804; top 8 chains of 999 to 1,000 | met |
| Partition after routing (run `first_pass`, commit `a7b876c`) | setup and hold met, DRC, LVS, IR within 1% | setup -79 ps, hold -1.6 ps, 1 router marker, DRC and LVS clean, IR 0.53% (estimate) | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | not run | open |

These `signoff` checks pass so far: lock, design, bench and mutants at both
levels (mutants 30 of 30 and 20 of 20 in the partition, 28 of 30 and 20 of
20 in the top), and the early constraint checks of both levels. Every other
check is open, because no level has been routed.

Known gaps:

- The top's own logic is 2.3 times its estimate. The allocator's 128 credit
  counters and locks take about 17,500 cells.
- The partition came out smaller than planned, so it is 1:1.33 and the die
  is 1.12:1. The queue banks' row fixes the partition's width at 91 um.
- A lane fed from a single carrier idles one cycle after the first beat of a
  message. One beat per cycle is met with three or more carriers waiting,
  as specified.
- Two mutants survive at the top. One of them shows that the interface
  specification states no fairness between the carriers of a lane.
- The staging FIFO's reset handshake rests on timing margins between its
  synchronizers, not on a proof. The crossings check fails until the 892
  crossings of the partition are listed.
- The routed partition misses setup by 79 ps on `lane_tready`, which drives
  the enable of the lane output's clock gate. The fix is an RTL change to a
  plain enable, not made yet.

## Using the repository

You need the tools that this machine provides: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog and Python 3. `make test` runs what CI runs.

| Command | What it does |
|---|---|
| `make test` | bench and mutants at both levels, the reference model's tests, the partition through global placement (with its checks) and on to scan stitching, the top's synthesis, early sign-off of both levels, and the floorplan check of the partition |
| `make model` | the two Murphi models of the credit and lock protocol (outside CI) |
| `make place` | both levels through placement and scan stitching |
| `make check-floorplan-top` | the floorplan check of the placed top (fails until its chains are stitched) |
| `make synth` | synthesis of both levels |

Build results go to `build/`, which you can make a link to a cache folder.
Each flow stage saves a database and reruns only when the content of its
inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and its tests |
| `proto/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up and the flow stages of each level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |
