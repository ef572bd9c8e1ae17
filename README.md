# Garfish-FHR

Garfish-FHR is the eCPRI fronthaul stream router of an O-RAN distributed-unit
SoC. It joins eight 25GbE MAC ports to eight baseband lanes. Each of the eight
port partitions (`fhr_port`, six SRAMs each) parses Ethernet, VLAN and the
eCPRI common header, looks up the stream in a tagged table, checks its
sequence numbers and queues it for its lane. The top (`fhr_top`) holds the
8x8 72-bit crossbar, its allocator with per-carrier credits and packet locks,
and the configuration decoder with its status port. The design is built in
ASAP7 without the SLVT libraries, at 900 MHz.

![Routed top, run trial8r, with the eight partitions, the spine and the keep-out](runs/trial8/fhr_top_routed.png)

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
new bench"). Run `pass5` rebuilt it from a clean clone of `1ef2441` on a new
machine and signed it off again with the same figures, which are in
`runs/signoff.csv`.

The top is not signed off. Run `trial8r` routed the first top with the
boundary slices, the allocator's region and loop cut, the new clock tree
and the new grid (built from `c77dfba`, with the tree and global-route
stages of `0d8a0cc`), and ran sign-off on it without the function checks
(run record "Top routed with slices, tree and grid, trial"). Against the
routed top of `pass3`:

* Passed now: crossings, and the static drop on the new grid, 1.37% on VDD
  and 1.50% on VSS against 2% (8.05% and 8.58% in `pass3`; an estimate,
  with each partition drawing its own sign-off power). LVS, the grid,
  routing, parasitics, power and the timing set-up pass as before.
* Slack: setup -115.0 ps at SS on the allocator's loop (-128.0 ps in
  `pass3`), hold -8.1 ps at FF on 3 paths into `u_port5` (-16.8 ps).
* Electrical: 2 crossbar pins over the 320 ps slew limit, worst 338.0 ps
  (32 pins and 507 ps).
* DRC: none of `pass3`'s 1,239 via-stack markers; 12 markers each of
  M6.W.3 and M7.W.3 on the trunk's double-width wires.
* Clocks, new: 89 register clock pins over the 60 ps slew limit at TT
  (144.9 ps worst) on leaves of 17 to 25 registers.

Changes since `trial8r`: the trunk at three times the minimum width, clock
leaves of 16 registers within 40 um with a slew pass on their drivers, the
tree's buffers named apart from their nets, slew repair at global route on
placement's estimate and once more on the global route's own wires, 36 ps of
hold margin into the partitions at global route, the partitions' power in
the top's sign-off, the loop's critical registers on a clock branch of
their own, a buffer at each MAC clock port, a balance aimed at the 98th
percentile of the arrivals, 8 um strips at the west and east edges (die
419.248 x 401.220 um) and the boundary slice's ready as its last select
(run record "Top tree, gaps and lane slices after trial10, trials"). With
the flow of `1ef2441`, run `trial15` ends global route at -58.2 ps of setup
at SS, hold +12.0 ps at FF and no pin over the electrical limits (`trial10`:
-70.0 ps and 78 pins). The allocator's loop still sets the core clock's
slack at every stage. A registered look-ahead of each head's queue flags,
which takes the queue check out of the loop, was tried and is not in the
main line.

Run `pass6` rebuilt both levels from a clean clone of `65ced6d` on a new
machine and repeated `pass5` figure for figure (run record "Rebuild at
65ced6d, tree spread read, top ECO tried"). On it the routed spread was
traced to two clock sub-trees whose buffers stood at the keep-out's west
edge with loads beyond it, and to the configuration decoder's registers
west of the keep-out: placement's estimate, on which the tree is balanced,
sees no detour round the keep-out. With those registers on a branch of
their own, fed south of the keep-out (commit `7e97f94`, run `trial17`),
the registers spread over 61.3 ps on the global route's wires (127.4 ps
in `pass6`) and global route ends at -51.4 ps (-58.2 ps); that tree is not
yet routed. The top's new ECO stage met hold on `pass6`'s extracted wires
with 84 buffers, but its detailed route rerouted the whole top and was
stopped, so it stands outside the chain. A second cut of the allocator's
loop, a registered credit check ahead of the round robin (run `trial16`),
left the loop at -16.7 ps with ideal clocks and was not kept: the first
beats' hold-back is as deep as the check it removed (review item R26).

Run `pass5` rebuilds both levels from a clean clone of `1ef2441` at ten
threads (run record "Full rebuild at 1ef2441"). Its global route repeats
`trial15`'s figures exactly. Routed on despite the failed judgement, with
0 router violations, the top reads setup -89.5 ps at SS on the allocator's
loop and hold -19.4 ps on scan inputs in sign-off's timing checks, one pin
over the slew limit (324.6 ps), and register clock slew within its limit.
Its registers spread over 138.2 ps on the routed wires. The rest of the
top's sign-off was not run on it.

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
| Top cells | 16,000 estimated, 45,000 planned, limit 90,000 | 53,474 synthesized (`trial8`), 53,466 in `trial8r`'s sign-off | over the estimate and the plan, within the limit |
| Partition shape | about 1:1.5 | 1:1.48 (93.3 x 138.2 um, `pass3`) | met |
| Top shape | near square | 1.04:1 (419.2 x 401.2 um, `trial13` to `pass5`) | met |
| Partition utilization | 54% | 54.0% placed, 57% routed before fill (`pass3`) | met |
| Partition setup and hold, routed and extracted | met at SS and FF | setup +12.4 ps, hold +0.4 ps in sign-off (`pass5`, at `1ef2441`, and `pass4`); +8.7 and +4.6 ps in `pass3` | met |
| Partition routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS checks pass (`pass3`) | met |
| Partition static IR drop | within 1% per rail | 0.31% VDD (`pass3`, estimate) | met |
| SLVT instances | none | 0 in both routed netlists (`pass3`, `make vt-share`) | met |
| RVT share | at least 30% | 87.4% routed partition, 80.7% routed top (`pass3`, `make vt-share`) | met |
| Top setup, core clock | 1.111 ns at SS | -89.5 ps routed and extracted in sign-off, -58.2 ps at the end of global route (`pass5`, at `1ef2441`; `pass6` repeats both); -51.4 ps at the end of global route with the tree of `7e97f94` (`trial17c`, not routed); -115.0 ps routed in `trial8r` | open |
| Top hold, routing, DRC, LVS, IR drop | clean, IR within 2% | `pass6`: hold -19.4 ps at SS and -13.0 ps at FF on scan inputs, -12.1 ps at FF across the boundary in flat timing; 0 router violations; DRC, LVS, the grid and the power checks pass; static IR drop 1.35% VDD and 1.52% VSS (estimate) | DRC, LVS and IR met; hold open |
| Top electrical and clock slew | no pin over 320 ps, register clocks within 60 ps at TT | routed: 1 pin over 320 ps (324.6 ps), register clock slew passes (`pass5` sign-off); 32 pins over 60 ps at SS on placement's wires at the tree stage (`pass5`) | electrical open, clock slew met |
| Allocator loop, placed, ideal clocks | at least 55 ps at SS | +22.4 ps (`trial9`); -16.7 ps with a registered credit check, not kept (`trial16`) | open |
| Top clock tree, placement's wires | central region within 15 ps, the top within 50 ps, partitions within 30 ps of the top's mean, insertion under 500 ps, at SS and FF | central 48.0 and 41.1 ps, the top 48.0 and 54.5 ps, partitions within 14.7 ps of the mean, insertion 734.0 and 423.9 ps at SS and FF (`trial13`, `make clock-spread`); `trial9`: central 27.8 and 27.4 ps, insertion 764.4 ps at SS. On later wires, the top's registers: 138.2 ps routed (`pass5`, `pass6`), 127.4 ps at global route (`pass6`), 61.3 ps at SS and 65.2 ps at FF at global route (`trial17c`) | open (central region, the top at FF, insertion at SS) |
| MAC clocks | partition within 50 ps of its ingress slice | -35.4 to +30.3 ps at SS, -4.7 to +38.4 ps at FF (`trial9`) | met on placement's wires |
| Boundary slices | within about 150 um of their pins | at most 140.3 um (`trial7`) | met |
| Channels between partitions | at most 12 um | 10 um | met |
| Keep-out, 40 x 60 um | a third of the width, half the height | placed there, M1 to M7 | met |
| Scan chains | at most about 1,200 flops | partition 4 chains of 990 to 1,148 (`pass3`); top 10 core chains of 1,001 and 1,002 and 8 slice chains of 149, all shifting in `make top-scan-shift` (`trial9`) | met |

Known gaps:

- The top's own logic is 53,474 cells at synthesis (`trial8`), 3.3 times
  the requirements' estimate of 16,000 and above the plan's 45,000, within
  the limit of 90,000. The allocator's credit counters, locks, read-back
  and award order take 21,450, the slices 12,000 (the plan gave them
  3,800, counting clock-gated registers).
- The allocator's loop has +22.4 ps at SS after placement with ideal
  clocks (`trial9`), against the 55 ps that the plan asks, and sets the
  top's setup slack after the tree, at global route and routed
  (-89.5 ps in `pass5` and `pass6`). Its depth is shared by the heads'
  credit check, the first beats' hold-back and the round robin with the
  grant's fanout; registering the first alone did not shorten it
  (`trial16`). Many other paths of the region stood within 5 to 20 ps of
  the period with ideal clocks there, so the loop is not the only limit.
- Hold at the top after routing: -19.4 ps at SS and -13.0 ps at FF on scan
  inputs (`pass5`, `pass6`). `make top-eco` repairs it on the extracted
  wires, but its detailed route reroutes the whole top (`pass6`), so it is
  not in the chain to the final stage.
- The top's tree misses two of its targets after the tree stage
  (`trial9`, placement's wires): the central region spreads 27.8 ps at SS
  and 27.4 ps at FF against 15 ps, and insertion is 764.4 ps at SS against
  500 ps. The trunk reaches the partitions' pins at about 460 ps at SS and
  their own tree adds up to 304.4 ps, so this trunk can't meet 500 ps.
- Register clock slew reached 144.9 ps at TT in `trial8r`'s sign-off
  against 60 ps. On `trial9`'s placement, leaves of 16 registers read
  100.2 ps at worst at SS on placement's wires (341 pins over 60 ps), and
  with the slew pass on the leaf drivers 68.6 ps (one pin over), but the
  central region then spread over 44.5 ps at SS (`trial9c`), against
  27.8 ps without the pass.
- The partitions' input pins carry no slew limit in their views, so
  sign-off does not judge them: `u_port7/core_rst_n` had 1,413 ps at SS in
  `trial8r`. The flow holds them to 320 ps since `trial9`, where 16 of them
  still read up to 542.7 ps at the end of global route (the ingress nets
  into `u_port0` round the crowded west end).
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
  (`pass4`), on its input `xbo_data[64]`. Flat timing of `trial8r` misses
  hold by 16.7 ps at FF from the crossbar's lane 5 output register into
  that input of `u_port5`, which sign-off through the partition's view
  reads as -8.1 ps. The top's global route now repairs hold into the
  partitions with 36 ps of margin, which no run has tried.
- The partition's global-route stage still chooses the port budgets'
  reference registers before its wires are known; the ECO stage and the
  final report choose them again on the extracted wires.
- A stage's stamp holds its command with `NUM_CORES` expanded, so a make
  at another thread count runs every stage again from the floorplan.
  `ROUTE_DIRTY` is kept out of the stamps. In `pass5` the global-route
  stamp was written by hand from the kept database, to route on without
  running global route a second time.
- The bench's runs take 40 to 46 s in all on a loaded machine, against the
  40 s that sign-off asks, which slows gate-level simulation and mutants.

On `pass6`'s routed top, sign-off's DRC, LVS, IR drop, grid, power,
crossings, placement, macros and parasitics checks pass; the trunk's
M6.W.3 and M7.W.3 markers of `trial8r` are gone. `make flat-timing` fails
there as the timing rows say; `make vt-share` (RVT 87.7% and 80.8%), both
scan shift simulations (18 chains and 64 links at the top) and `make
four-state` pass.

The project's own checks: on the routed levels of `pass3` the scan shift
simulations pass (the partition's four chains of 990 to 1,148 flops), as
do `make vt-share` and the floorplan check of the top. On `trial9`'s scan
stage `make top-scan-shift` passes on the top's 18 chains and 64 links.
Flat timing fails on the routed top of `trial8r` (setup -115.0 ps at SS,
lane outputs -31.1 ps, hold -16.7 ps at FF into `u_port5`, shift hold
-3.3 ps) and on `trial9`'s tree stage with placement's wires (`make
flat-timing-tree`: setup -73.9 ps at SS on `lane6_tready`, hold -6.2 ps at
FF inside `u_port1`). `make four-state` passes at `b7505aa` and on the RTL
of `trial8` with the slices and the allocator's cut.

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
| `make views` | the hand-off views of both levels in `build/views`, with each mode's constraints written out with their port budgets resolved |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command at each level, and the project's own checks |
| `make four-state`, `make flat-timing`, `make flat-timing-tree`, `make vt-share` | the four-state simulation of the top, flat timing of the routed hierarchy and of the top's tree stage on placement's wires, and the threshold-voltage count of the routed netlists |
| `make port-scan-shift`, `make top-scan-shift` | the scan shift simulations |
| `make top-eco` | the top's hold and slew ECO on its routed database (outside the chain to GDS; its detailed route reroutes the whole top) |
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
