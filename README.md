# Garfish-FHR

Garfish-FHR is the eCPRI fronthaul stream router of an O-RAN distributed-unit
SoC. It joins eight 25GbE MAC ports to eight baseband lanes. Each of the eight
port partitions (`fhr_port`, six SRAMs each) parses Ethernet, VLAN and the
eCPRI common header, looks up the stream in a tagged table, checks its
sequence numbers and queues it for its lane. The top (`fhr_top`) holds the
8x8 72-bit crossbar, its allocator with per-carrier credits and packet locks,
and the configuration decoder with its status port. The design is built in
ASAP7 without the SLVT libraries, at 900 MHz.

![Routed partition, run pass2](runs/pass2/fhr_port_routed.png)

## Status

The RTL is frozen at commit `12d0811`. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
four cases of the second review of the plan are closed in that RTL: lock
awards go to the lane's least recently awarded waiting port, short and cut
messages end at once with an end bit per queue slot, cut configuration
messages are discarded, and the first frame after every reset is kept.

The partition is routed to GDS from a clean clone (run `pass2`, commits
`12d0811` to `dbd5b15`) with no router marker, and DRC, LVS and IR drop
pass. Its sign-off finds one miss: 43 lane outputs are up to 12.3 ps short
in setup at SS. The top has been through
placement and its clock tree, but it misses setup by up to 110 ps after the
tree, its hold repair does not converge on the MAC-clock inputs, and it has
not been routed from a clean build. Nothing is signed off.

Figures name their run. Timing is at SS (setup) and FF (hold) with 5%
derates, and rests in part on the typical-only SRAM views, so it is an
estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Port rate, line-rate phase | at least 0.43 beats per cycle | 0.4337 (bench, `12d0811`) | met |
| Lost beats and MAC stall cycles | 0 and 0 | 0 and 0 | met |
| Hot-spot lane rate | 1.0 beats per cycle | 1.0 | met |
| Crossbar latency, uncontended | at most 8 cycles | 5 | met |
| Partition cells | 23,000 estimated, limit 46,000 | 20,779 synthesized (`pass2`) | met |
| Top cells | 16,000 estimated, limit 32,000 | 39,191 synthesized (working build, `dbd5b15`) | over both, within the size check's 48,000 |
| Partition shape | about 1:1.5 | 1:1.48 (93.3 x 138.2 um, `pass2`) | met |
| Top shape | near square | 1.03:1 (415.2 x 401.8 um, `pass2`) | met |
| Partition utilization | 54% | 54.0% (`pass2`) | met |
| Partition setup and hold, routed and extracted | met at SS and FF | setup +1.8 ps, hold +7.3 ps in the flow (`pass2`) | open: sign-off reads output setup -12.3 ps at SS on 43 lane outputs |
| Partition routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS checks pass (`pass2`) | met |
| Partition static IR drop | within 1% per rail | 0.31% VDD (`pass2`, estimate) | met |
| SLVT instances | none | 0 in the routed partition, 0 in the placed top | met |
| RVT share | at least 30% | 87.9% routed partition, 79.7% placed top | met |
| Top core clock after the tree | 1.111 ns at SS | setup -109.9 ps, hold -270.8 ps before hold repair (`pass2`) | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | not run from a clean build | open |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 4 chains of 990 to 1,148; top 8 of 1,028 to 1,029 | met |

Known gaps:

- The top's own logic is 2.4 times its estimate. The allocator's credit
  counters, locks, read-back and award order take 19,229 cells.
- After the top's clock tree, the worst paths run from the input buffers'
  gated entry flops, clocked late, through the allocator to registers that
  are clocked early. The top's registers spread over 134 ps at SS, and
  setup repair moved the worst path by only 25 ps in 40 minutes. The skew
  between gated and free branches is the open cause.
- The top's MAC-clock inputs miss hold by up to 271 ps: the top has no
  register on a MAC clock, so their delays count from the clock at the pin,
  while the partitions' registers are clocked 250 to 520 ps later. Hold
  repair stalled at -105 ps after 3,094 buffers in the working build. The
  plan needs a change here, not more buffers.
- A lane fed from a single carrier idles one cycle after the first beat of
  a message. One beat per cycle is met with three or more carriers waiting.
- Two mutants survive at the top: a reset synchronizer's test mode stuck at
  1, and the queue manager's read round robin made a fixed priority. The
  interface specification states no fairness between the carriers of a
  lane, so the second is not a test gap alone.
- The staging FIFO's reset handshake rests on timing margins between its
  synchronizers, not on a proof.
- The partition's lane outputs miss by 12.3 ps at SS in sign-off: QN, an
  inverter and the port buffer fill the 178 ps that their budget leaves.
- The partition's hold margin is 7.3 ps at FF after extraction; flat timing
  at the top is expected to take a few picoseconds of it.
- The bench's 12 runs take about 50 s in all, over the 40 s that the design
  file gives them, which slows gate-level simulation and mutants.

The project's own checks: `make four-state` passes on the RTL; the scan
shift simulation passes on the partition's chains and on the top's own
chains and partition links of the placed top; `make vt-share` and
`make flat-timing` need the routed top and fail until it exists.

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
| `make route` | both levels to GDS; `ROUTE_DIRTY=1` routes the top on past a timing miss at global route |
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
