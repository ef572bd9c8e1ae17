# Garfish-FHR

Garfish-FHR is the eCPRI fronthaul stream router of an O-RAN distributed-unit
SoC. It joins eight 25GbE MAC ports to eight baseband lanes. Each of the eight
port partitions (`fhr_port`, six SRAMs each) parses Ethernet, VLAN and the
eCPRI common header, looks up the stream in a tagged table, checks its
sequence numbers and queues it for its lane. The top (`fhr_top`) holds the
8x8 72-bit crossbar, its allocator with per-carrier credits and packet locks,
and the configuration decoder with its status port. The design is built in
ASAP7 without the SLVT libraries, at 900 MHz.

![Routed partition, run pass2, whose wires run pass3 kept](runs/pass2/fhr_port_routed.png)

## Status

The RTL is frozen at commit `12d0811`. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
four cases of the second review of the plan are closed in that RTL: lock
awards go to the lane's least recently awarded waiting port, short and cut
messages end at once with an end bit per queue slot, cut configuration
messages are discarded, and the first frame after every reset is kept.
Two RTL changes followed, each for a failing check: the queue manager's
read end-bit multiplexer written with generate loops (`b7505aa`, for the
four-state simulation), and the input buffer's registered carrier code with
the allocator's one-hot taken decode (`5568199`, for the top's worst path).

The partition is signed off: run `pass3` (commits `a346c85` to `1eaf046`)
rebuilt it from synthesis to GDS, an ECO stage on the routed database
swapped 112 cells for their LVT twins to close the lane outputs, and
`signoff run signoff/fhr_port.toml` gave SIGNOFF PASS, with setup +8.7 ps
at SS and hold +4.6 ps at FF. Its figures are in `runs/signoff.csv`.

The top is not signed off. In run `pass3` (`ee800a6`) it was routed to GDS
with no router violation, and on its extracted wires it misses setup by
128.0 ps at SS and hold by 16.8 ps at FF. Its sign-off gave SIGNOFF FAIL:
23 checks pass, and slack, electrical, crossings, DRC, IR drop and record
fail (run record "Third pass", and `signoff/pending`). Trial run
`trial4` (`3e23cc2`) took the changes that the paths of `pass3` call for to
global route: -85.9 ps after repair there, against -180.7 ps in `pass3`
(run record "Top timing changes, trial"). Nothing at the top level is
signed off.

Figures name their run. Timing is at SS (setup) and FF (hold) with 5%
derates, and rests in part on the typical-only SRAM views, so it is an
estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Port rate, line-rate phase | at least 0.43 beats per cycle | 0.4337 (bench, `12d0811`) | met |
| Lost beats and MAC stall cycles | 0 and 0 | 0 and 0 | met |
| Hot-spot lane rate | 1.0 beats per cycle | 1.0 | met |
| Crossbar latency, uncontended | at most 8 cycles | 5 | met |
| Partition cells | 23,000 estimated, limit 46,000 | 20,779 synthesized (`pass3`; 20,773 in sign-off's count) | met |
| Top cells | 16,000 estimated, limit 32,000 | 39,191 synthesized, 48,898 routed (`pass3`); 41,144 synthesized at `3e23cc2` (`trial4`) | over both, within the size check's 48,000 at synthesis |
| Partition shape | about 1:1.5 | 1:1.48 (93.3 x 138.2 um, `pass3`) | met |
| Top shape | near square | 1.03:1 (415.2 x 401.8 um, `pass3`) | met |
| Partition utilization | 54% | 54.0% placed, 57% routed before fill (`pass3`) | met |
| Partition setup and hold, routed and extracted | met at SS and FF | setup +8.7 ps, hold +4.6 ps in sign-off (`pass3`) | met |
| Partition routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS checks pass (`pass3`) | met |
| Partition static IR drop | within 1% per rail | 0.31% VDD (`pass3`, estimate) | met |
| SLVT instances | none | 0 in both routed netlists (`pass3`, `make vt-share`) | met |
| RVT share | at least 30% | 87.4% routed partition, 80.7% routed top (`pass3`, `make vt-share`) | met |
| Top setup, core clock | 1.111 ns at SS | -128.0 ps routed and extracted (`pass3`); -85.9 ps at global route after repair (`trial4`, against -180.7 ps in `pass3`) | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | hold -16.8 ps at FF; 0 router violations; LVS and the power grid pass; DRC fails on 1,239 markers at the grid's via stacks (`pass3`; `353b7b1` changes them, not yet run); static IR drop 8.05% on VDD and 8.58% on VSS against 2% (`pass3`, estimate) | open |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 4 chains of 990 to 1,148; top 8 of 1,034 to 1,035 (`pass3`) | met |

Known gaps:

- The top's own logic is 2.6 times its estimate: 41,144 cells at
  synthesis at `3e23cc2`, of which the allocator's credit counters, locks,
  read-back and award order take 21,081. The one-hot taken decode of
  `5568199` added 1,852 of them.
- The routed top of `pass3` misses setup by 128.0 ps at SS, on the path
  from a gated input-buffer entry into the allocator that `5568199`
  removes. At global route, `trial4` reads -85.9 ps after repair. What
  remains there has two causes in the clock tree and one in routing. The
  top's registers spread over 156.5 ps at SS after the tree, because the
  tree builder gives the 73 clock gates a tree of their own with 414 um
  wires and balances it with delay buffers; a probe that hung each gate two
  levels above its nearest register leaf read 122.2 ps. The partitions'
  branch is set on placement's estimate and at global route clocks the
  partitions' registers about 110 ps before the top's mean, which every
  input into a partition loses. And the lane ready's stages across the
  partitions take 86 to 135 ps on the global route's wires (82 to 143 ps
  with the repeaters of `0cb6979`), where about 40 ps is possible on M6.
- The top's MAC-clock inputs are timed from the clock at the pin, since the
  top has no register of its own on a MAC clock and sign-off's mean arrival
  leaves out the registers inside the partitions. Hold at those inputs is
  met only by delay, and the routed top of `pass3` misses it by 16.8 ps at
  FF (`rx5_tkeep[1]`). Of the clock tree stage's 3,927 hold buffers in
  `pass3`, 1,123 lead to the partitions' MAC-clock inputs.
- The top's sign-off in `pass3` also fails `electrical` (32 pins over the
  slew limit at SS, worst 507 ps against 320 ps). They are long nets on
  weak drivers, which extraction read up to 1.64 times slower than the
  global route's estimate, where repair aimed only 10% inside the limit.
  The global-route stage now repairs 40% inside it, again after hold
  repair, and holds the partitions' inputs to 320 ps as well, since their
  views set no limit and 168 of them read over it extracted. The change
  was tried on the global route's database of `pass3` and has not been
  routed yet (run record "Top electrical limits, trial"). The sign-off
  also fails `drc` (M6 landing
  pads of the grid's M5 to M8 via stacks, 1.536 um tall against 640 nm).
  Its `crossings` failed for want of entries for the 18 reset inputs,
  which are now listed; run alone on the same database it passes. Its
  static IR drop is 8.05% on VDD and 8.58% on VSS against 2%, worst at the
  partitions, which draw their current through M6 and M7 straps of
  0.544 um at a 20 um pitch. Those straps are the first suspect; no denser
  grid has been tried yet.
- A lane fed from a single carrier idles one cycle after the first beat of
  a message. One beat per cycle is met with three or more carriers waiting.
- The interface specification now states the cycle at which `rx{p}_tready`
  rises after each reset and the order in which a lane's carriers take
  turns, and the bench checks both. In the top's mutant run with the
  boundary slices, `mac_reset` caught the reset synchronizer's test mode
  stuck at 1. The fixed-priority round robin was not in that draw. Read from
  the RTL, a test mode stuck at 1 in an ingress slice's own reset
  synchronizer changes no output, because the partition's ready keeps the
  slice closed until both have left reset, so it would survive if drawn.
- The staging FIFO's reset handshake rests on timing margins between its
  synchronizers, not on a proof.
- The partition's hold margin is 4.6 ps at FF in sign-off. Flat timing of
  `pass3` misses hold by 16.1 ps at FF from the crossbar's lane 7 output
  register into `u_port7`, which the partition's timing view shows met.
- The partition's global-route stage still chooses the port budgets'
  reference registers before its wires are known; the ECO stage and the
  final report choose them again on the extracted wires.
- A stage's stamp includes the thread count (each recipe's `NUM_CORES`), so
  a run at another count repeats every stage that takes it. `ROUTE_DIRTY`
  is kept out of the stamps since `f5e2c5d`.
- The bench's 12 runs take 42 to 50 s in all on a loaded machine, over the
  40 s that the design file gives them, which slows gate-level simulation
  and mutants.

The project's own checks: on the routed levels of `pass3` the scan shift
simulations pass (the partition's four chains of 990 to 1,148 flops, the
top's eight of 1,034 and 1,035 and its 64 links), as do `make vt-share`
and the floorplan check of the top. `make flat-timing` fails in the
functional mode: setup -178.7 ps at SS on lane 0's outputs and hold
-16.1 ps at FF from the crossbar into partition 7, a hold miss that the
partition's timing view hides. `make four-state` passes at
`b7505aa` and later.

## Using the repository

You need the tools that this machine provides: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog and Python 3. `make test` runs what CI runs.

| Command | What it does |
|---|---|
| `make test` | bench, mutants and coverage at both levels, the reference model's tests, the partition through global placement (with its checks) and on to scan stitching, the top's synthesis, early sign-off of both levels, and the floorplan check of the partition |
| `make model` | the two Murphi models of the credit and lock protocol (outside CI) |
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement and scan stitching |
| `make route` | both levels to GDS, with the partition's ECO stage on its routed database; `ROUTE_DIRTY=1` routes the top on past a timing miss at global route; give the same `NUM_CORES` every time, since the stamps include it |
| `make views` | the hand-off views of both levels in `build/views` |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command at each level, and the project's own checks |
| `make four-state`, `make flat-timing`, `make vt-share` | the four-state simulation of the top, flat timing of the routed hierarchy, and the threshold-voltage count of the routed netlists |
| `make port-scan-shift`, `make top-scan-shift` | the scan shift simulations |
| `make check-floorplan-top` | the floorplan check of the placed top |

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
