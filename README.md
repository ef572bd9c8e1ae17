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

The partition is signed off: run `pass3` (commits `a346c85` to `1eaf046`)
rebuilt it from synthesis to GDS, an ECO stage on the routed database
swapped 112 cells for their LVT twins to close the lane outputs, and
`signoff run signoff/fhr_port.toml` gave SIGNOFF PASS, with setup +8.7 ps
at SS and hold +4.6 ps at FF. Its figures are in `runs/signoff.csv`.

The top is not signed off. In run `pass3` it went through placement, scan,
its clock tree (3,927 hold buffers) and global routing without overflow,
but on the global route's wires it misses setup by 180.7 ps at SS after
repair, and hold by 20.2 ps at FF. Its detailed route, its sign-off and
the project's checks that need the routed top have not run to the end (run
record "Third pass"). The project's four-state check cannot compile the
RTL in Icarus. Nothing at the top level is signed off.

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
| Top cells | 16,000 estimated, limit 32,000 | 39,191 synthesized, 48,132 after the clock tree and hold repair (`pass3`) | over both, within the size check's 48,000 at synthesis |
| Partition shape | about 1:1.5 | 1:1.48 (93.3 x 138.2 um, `pass3`) | met |
| Top shape | near square | 1.03:1 (415.2 x 401.8 um, `pass3`) | met |
| Partition utilization | 54% | 54.0% placed, 57% routed before fill (`pass3`) | met |
| Partition setup and hold, routed and extracted | met at SS and FF | setup +8.7 ps, hold +4.6 ps in sign-off (`pass3`) | met |
| Partition routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS checks pass (`pass3`) | met |
| Partition static IR drop | within 1% per rail | 0.31% VDD (`pass3`, estimate) | met |
| SLVT instances | none | 0 in the routed partition, 0 in the top after its clock tree (`pass3`) | met |
| RVT share | at least 30% | 87.4% routed partition, 81.7% top after its clock tree (`pass3`) | met |
| Top core clock, after the tree and at global route | 1.111 ns at SS | setup -120.5 ps after the tree; -218.2 ps at global route before repair, -180.7 ps after it (`pass3`) | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | hold -20.2 ps at FF at global route after repair; global route without overflow; the rest not run yet (`pass3`) | open |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 4 chains of 990 to 1,148; top 8 of 1,034 to 1,035 (`pass3`) | met |

Known gaps:

- The top's own logic is 2.4 times its estimate. The allocator's credit
  counters, locks, read-back and award order take 19,229 cells.
- The top misses setup on three kinds of path (`pass3`, after the tree):
  from the input buffers' gated entry flops through the allocator (1,533
  endpoints, -109.8 ps), from each lane's ready pin across a row of
  partitions through three channel repeaters of about 100 ps each
  (-124.5 ps), and from the configuration decoder's address to the
  partitions through a chain of 15 slew buffers that placement's repair
  built (-99.6 ps). The registers' clock arrivals spread over 118 ps at SS,
  and the gated branches sit at the late end. At global route the worst
  path read -218.2 ps before repair and -180.7 ps after ten passes. This
  needs a plan change (the allocator's depth, the lane ready's route, a
  buffer tree for the decoder's address, the skew of the gated branches),
  not more repair.
- The top's MAC-clock inputs are timed from the clock at the pin, since the
  top has no register of its own on a MAC clock and sign-off's mean arrival
  leaves out the registers inside the partitions. Hold at those inputs is
  met only by delay. Of the clock tree stage's 3,927 hold buffers
  (`pass3`), 1,123 lead to the partitions' MAC-clock inputs and 24 to their
  scan inputs, and 2,764 to the top's own registers, whose clock arrivals
  spread over 118 ps at SS.
- The project's four-state simulation fails: Icarus 13.0 cannot elaborate
  the queue manager's read end-bit multiplexer (a loop bound that depends
  on the outer loop variable), added at `12d0811`. On a scratch copy, the
  same multiplexer written with generate loops compiled and passed
  `make four-state`; as an RTL change it rebuilds both levels, so it waits
  for the next pass.
- A lane fed from a single carrier idles one cycle after the first beat of
  a message. One beat per cycle is met with three or more carriers waiting.
- Two mutants survive at the top: a reset synchronizer's test mode stuck at
  1, and the queue manager's read round robin made a fixed priority. The
  interface specification states no fairness between the carriers of a
  lane, so the second is not a test gap alone.
- The staging FIFO's reset handshake rests on timing margins between its
  synchronizers, not on a proof.
- The partition's hold margin is 4.6 ps at FF in sign-off; flat timing at
  the top is expected to take a few picoseconds of it.
- The partition's global-route stage still chooses the port budgets'
  reference registers before its wires are known; the ECO stage and the
  final report choose them again on the extracted wires.
- A stage's stamp includes the thread count (each recipe's `NUM_CORES`), so
  a run at another count repeats every stage that takes it.
- The bench's 12 runs take about 50 s in all, over the 40 s that the design
  file gives them, which slows gate-level simulation and mutants.

The project's own checks (`pass3`): the scan shift simulation passes on
the partition's four chains (990 to 1,148 flops); `make four-state` fails
as above; `make vt-share`, `make flat-timing` and the top's scan shift need
the routed top and have not run on it.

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
