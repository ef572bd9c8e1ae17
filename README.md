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

The RTL was frozen at commit `12d0811`. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
changes since: the queue manager's read end-bit multiplexer written with
generate loops (`b7505aa`, for the four-state simulation), the input
buffer's registered carrier code (`5568199`, for the top's worst path),
and after the first full pass the top's boundary slices (`d93b7fe`), the
cut of the allocator's loop (`9de8d82`) and ten core scan chains at the top
(the slices and the cut, from the paths of run `pass3` and the plan's
revision after it). The partition's logic has not changed since `b7505aa`;
only the shared package's top-level scan count has.

The partition is signed off. Run `pass3` (commits `a346c85` to `1eaf046`)
rebuilt it from synthesis to GDS, with an ECO stage on the routed database
that swapped 112 cells for their LVT twins, and its sign-off passed with
setup +8.7 ps at SS and hold +4.6 ps at FF. The bench has changed since
(the top's slices stand between it and the partition, and a
partition-alone bench checks the partition's own ready), so the partition
of run `pass4` (built from `353b7b1`, the same RTL and flow) was signed off
again at commit `57db816`: SIGNOFF PASS, setup +12.4 ps at SS, hold +0.4 ps
at FF, mutants 30 of 30 and 20 of 20 (run record "Partition sign-off on the
new bench"). Its figures are in `runs/signoff.csv`.

The top is not signed off. In run `pass3` (`ee800a6`) it was routed to GDS
and its sign-off failed on slack, electrical, crossings, DRC, IR drop and
record (run record "Third pass", and `signoff/pending`). Each miss has a
change since, judged before detailed routing:

* Boundary slices: a two-entry skid buffer per port on its MAC clock and
  per lane on the core clock, standing at the spine's ends within 140.3 um
  of their pins (run `trial7`, "Top placement regions, trial").
* The allocator's logic in one region east of the keep-out, and its loop
  cut in the RTL: +18.2 ps placed at SS with ideal clocks (run `trial8`),
  against a target of 55 ps.
* A new tree: trunk and balanced branches, clock gates beside their
  registers. After the tree (`trial8b`) the partitions' registers stand
  +12.4 to +19.8 ps from the top's mean, and the top's registers spread
  45.5 ps at SS and 40.9 ps at FF, within 50 ps, but the central region's
  spread of 45.3 ps misses its 15 ps (run record "Top clock tree and
  global route, trial").
* A new grid over the partitions: 9.3 mV (VDD) and 10.4 mV (VSS) against
  14 mV, estimated with OpenROAD on a placed top of commit `d93b7fe`, which
  is not a recorded run (specification, "Top power grid"). Not yet through
  sign-off.
* Slew repair at global route 40% inside the limit after setup and hold
  repair, tried on `pass3`'s database (run record "Top electrical limits,
  trial"). At the end of `trial8`'s global route two cell pins stay over
  320 ps (510.5 ps worst), and 491 partition inputs, which its placement
  did not yet hold to the limit (up to 1,592 ps). Placement now holds them,
  which no run has tried yet.

Nothing at the top level is signed off, and no top with these changes has
been routed in detail.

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
| Top cells | 16,000 estimated, 45,000 planned, limit 90,000 | 53,474 synthesized (`trial8`); 48,898 routed in `pass3` before the slices | over the estimate and the plan, within the limit |
| Partition shape | about 1:1.5 | 1:1.48 (93.3 x 138.2 um, `pass3`) | met |
| Top shape | near square | 1.03:1 (415.2 x 401.8 um, `pass3`) | met |
| Partition utilization | 54% | 54.0% placed, 57% routed before fill (`pass3`) | met |
| Partition setup and hold, routed and extracted | met at SS and FF | setup +12.4 ps, hold +0.4 ps in sign-off (`pass4`, at `57db816`); +8.7 and +4.6 ps in `pass3` | met |
| Partition routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS checks pass (`pass3`) | met |
| Partition static IR drop | within 1% per rail | 0.31% VDD (`pass3`, estimate) | met |
| SLVT instances | none | 0 in both routed netlists (`pass3`, `make vt-share`) | met |
| RVT share | at least 30% | 87.4% routed partition, 80.7% routed top (`pass3`, `make vt-share`) | met |
| Top setup, core clock | 1.111 ns at SS | -128.0 ps routed and extracted (`pass3`); +18.2 ps placed, -67.8 ps after the tree, -90.2 ps at the end of global route (`trial8`) | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | `pass3`: hold -16.8 ps at FF; 0 router violations; LVS and the power grid pass; DRC fails on 1,239 markers at the grid's via stacks; static IR drop 8.05% VDD and 8.58% VSS (estimate). The new grid (`a05c6b4`) reads 1.33% and 1.48% on a placed top in the project's own reading, and its via stacks are clean of those two rules in windows run through the deck; neither is through sign-off. `trial8`: hold +11.4 ps at FF after the tree | open |
| Allocator loop, placed, ideal clocks | at least 55 ps at SS | +18.2 ps (`trial8`) | open |
| Top clock tree, placement's wires | central region within 15 ps, the top within 50 ps, partitions within 30 ps of the top's mean, insertion under 500 ps, at SS and FF | central 45.3 and 40.4 ps, the top 45.5 and 40.9 ps, partitions +12.4 to +19.8 ps, insertion 729.1 and 421.9 ps at SS and FF (`trial8b`, `make clock-spread`) | open (central region, insertion at SS) |
| MAC clocks | partition within 50 ps of its ingress slice | -41.0 to +30.2 ps at SS, -3.8 to +38.1 ps at FF (`trial8b`) | met on placement's wires |
| Boundary slices | within about 150 um of their pins | at most 140.3 um (`trial7`) | met |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 4 chains of 990 to 1,148 (`pass3`); top 10 core chains of about 1,000 (10,014 flops in `trial8`, not yet stitched ten ways) and 8 slice chains of 149 (`trial8`) | met on the partition, open on the top |

Known gaps:

- The top's own logic is 53,474 cells at synthesis (`trial8`), 3.3 times
  the requirements' estimate of 16,000 and above the plan's 45,000, within
  the limit of 90,000. The allocator's credit counters, locks, read-back
  and award order take 21,450, the slices 12,000 (the plan gave them
  3,800, counting clock-gated registers).
- The allocator's loop has +18.2 ps at SS after placement with ideal
  clocks (`trial8`), against the 55 ps that the plan asks. The loop's front
  end (credit select, hold-back and round robin into the buffer heads)
  shrank by only 6.7 ps without wires.
- The top's tree misses two of its targets after the tree stage
  (`trial8b`, placement's wires): the central region spreads 45.3 ps at SS
  and 40.4 ps at FF against 15 ps, and insertion is 729.1 ps at SS against
  500 ps. The trunk reaches the partitions' pins at about 366 ps and their
  own tree adds up to 304.4 ps, so this trunk can't meet 500 ps. At global
  route (`trial8`, before the tree's last changes) the allocator's loop
  misses by 89.5 ps after repair.
- The new grid, the slew repair and the tree have not been routed in
  detail or through sign-off. The grid's drop figures come from the
  project's own reading with OpenROAD, which matched `pass3`'s sign-off
  within 0.8 mV at the partitions but read far higher drops than sign-off
  at the spine's cells.
- A lane fed from a single carrier idles one cycle after the first beat of
  a message. One beat per cycle is met with three or more carriers waiting.
- Read from the RTL, a test mode stuck at 1 in an ingress slice's own
  reset synchronizer changes no output, so it would survive if drawn. The
  partition-alone bench counts for mutants and coverage but not at a
  release, where the partition's MAC reset synchronizer mutant that only it
  catches would survive (19 of 20 in control logic, above the bar).
- The staging FIFO's reset hand-over is proven on its RTL at a depth of 4
  and for 60 steps at its depth of 12, for 2 or 3 core edges between MAC
  edges and any order of synchronizer delays (`make model`). With free
  clocks a double read exists that the specified clock ratio excludes.
- The partition's hold margin is 0.4 ps at FF in its latest sign-off
  (`pass4`) and was 4.6 ps in `pass3`. Flat timing of
  `pass3` misses hold by 16.1 ps at FF from the crossbar's lane 7 output
  register into `u_port7`, which the partition's timing view shows met. The
  top now repairs hold into the partitions 8 ps further than elsewhere.
- The partition's global-route stage still chooses the port budgets'
  reference registers before its wires are known; the ECO stage and the
  final report choose them again on the extracted wires.
- A stage's stamp leaves out the thread count, which the recipes read from
  the environment as they run. A later make at another `NUM_CORES` keeps
  the stages that are up to date, although a stage run at that count
  would not give the same result. `ROUTE_DIRTY` is kept out of the stamps
  as well.
- The bench's runs take 40 to 46 s in all on a loaded machine, against the
  40 s that sign-off asks, which slows gate-level simulation and mutants.

The project's own checks: on the routed levels of `pass3` the scan shift
simulations pass (the partition's four chains of 990 to 1,148 flops, the
top's eight of 1,034 and 1,035 and its 64 links), as do `make vt-share`
and the floorplan check of the top. `make flat-timing` fails in the
functional mode: setup -178.7 ps at SS on lane 0's outputs and hold
-16.1 ps at FF from the crossbar into partition 7, a hold miss that the
partition's timing view hides. `make four-state` passes at
`b7505aa` and on the RTL of `trial8` with the slices and the allocator's
cut.

## Using the repository

You need the tools that this machine provides: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog and Python 3. `make test` runs what CI runs.

| Command | What it does |
|---|---|
| `make test` | bench, mutants and coverage at both levels, the reference model's tests, the partition through global placement (with its checks) and on to scan stitching, the top's synthesis, early sign-off of both levels, the floorplan check of the partition, and every own check on its bad case |
| `make model` | the two Murphi models of the credit and lock protocol and the staging FIFO's reset proof (outside CI, about 7 minutes) |
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement and scan stitching |
| `make route` | both levels to GDS, with the partition's ECO stage on its routed database; `ROUTE_DIRTY=1` routes the top on past a timing or electrical miss at global route; give the same `NUM_CORES` every time, so that results repeat |
| `make views` | the hand-off views of both levels in `build/views` |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command at each level, and the project's own checks |
| `make four-state`, `make flat-timing`, `make vt-share` | the four-state simulation of the top, flat timing of the routed hierarchy, and the threshold-voltage count of the routed netlists |
| `make port-scan-shift`, `make top-scan-shift` | the scan shift simulations |
| `make check-floorplan-top` | the floorplan check of the placed top |
| `make clock-spread` | the spread of the top's and the partitions' registers on the tree stage's database (`CLOCK_SPREAD_DB`, `CLOCK_SPREAD_SPEF` for another) |
| `make check-selftests` | each of the project's own checks on its bad case (part of `make test`) |

Build results go to `build/`, which you can make a link to a cache folder.
Each flow stage saves a database and reruns only when the content of its
inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and its tests |
| `proto/` | the Murphi models and the staging FIFO's reset proof |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up and the flow stages of each level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |
