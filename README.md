# Oeta-RMX

Oeta-RMX is one slice of a statistical transport-stream remultiplexer for a
video edge chip. Two 128-bit AXI4-Stream input links carry 188-byte packets of
up to 24 programs each; the slice maps every PID through a 64-entry CAM,
tracks each program's clock from its PCRs, queues packets per program in
SRAM, and sends one packet every 12-cycle slot on one 128-bit output link,
earliest deadline first, with each PCR restamped for its exact departure
cycle. Link B's half of the slice (the partition `rmx_lane_b`) sits on a rail
that the line card can switch off. The block is built in ASAP7 for 850 MHz at
SS, 0.63 V, 100 C, with 14 SRAMs, in two levels: `oeta_rmx` and `rmx_lane_b`.

![oeta_rmx routed: the partition rmx_lane_b in the north-west, link A's lane in the south strip and its buffers in the east column](doc/pictures/oeta_rmx_routed.png)

The pictures in `doc/pictures/` are written by `flow/picture.tcl` from the
routed DEFs of commit d3a5864's flow.

## Status

Both levels are routed and streamed to GDS, and each has had one whole run of
the sign-off command. **Nothing is signed off.** The figures come from the
sign-off runs 009 (`rmx_lane_b`, commit 848aefe's layout) and 010
(`oeta_rmx`, commit 9e441e9's layout) and from the project's own checks on
the same layouts; `runs/runs.csv` lists every run.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, all modes | +51.8 ps top, +50.8 ps partition | 010, 009 |
| hold at FF | met, all modes | +12.7 ps top, +6.5 ps partition | 010, 009 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | 010 |
| decision to first beat | fixed, at most 9 cycles | 8 for every one of 3,102 packets, on the RTL (`make check-latency`) | |
| cells | about 52,000, about 20,000 in domain B | 51,641 at synthesis: 29,430 in the top, 22,211 in the partition | 010, 009 |
| utilization | 54% | 58.1% flat (cells and SRAMs of both levels over the core) | 010 |
| outline | about twice as wide as tall | core 286.7 x 143.4 um | 010 |
| SLVT share | at most 32% of cells | 5.3% over both levels (`make check-vt`) | 010 |
| unclamped nets out of domain B | 0 | 0 of 229 on the routed top (`make check-unclamped`) | 010 |
| power-cycle simulation | link A bit for bit, no always-on flop unknown | passes on the RTL and the synthesized netlists (`make check-acceptance`) | |
| static IR drop | 0.4% partition, 2.0% top | 1.50% partition; top not measured (no bump sources yet) | 009 |
| power, peak workload | | 39.7 mW top, 35.9 mW partition, SRAMs as stated in the limits | 010, 009 |

Open items, each also in `signoff/pending` where sign-off judges it:

* The power grid is laid for connectivity, not for drop: the partition's
  drop is 1.50% against 0.4%, and the top has no bump map or
  `power.sources` yet, so its grid and drop checks cannot run. The plan's
  bump rules (no VDD bump over the northern part) are not yet built.
* The partition's own mutant draw caught 25 of 30 in run 009 (83.3%
  against 85%). The top's draw, after the bench's later runs, catches 29 of
  30 and 18 of 20; its three survivors (a clamp on lane B's read data and two
  register-window controls) change nothing that the ports show, which only
  the power-cycle netlist simulation can probe.
* The top's `levels` check waits for a passing whole run of the partition,
  and neither level has a recorded run in `runs/signoff.csv`.
* The scan ports' five-cycle paths in the functional modes are proved by the
  partition's equivalence job; the top's equivalence job ends with no answer,
  so at the top they rest on their written reason alone.
* Utilization is four points over the target; the outline is fixed at RTL
  freeze, which has not been declared.
* The scan shift simulation through every chain, flat timing across both
  levels and the power-cycle simulation on the routed netlists have not been
  run.

## Use

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at the top and the
lock, design and bench checks of the partition, the partition's flow
through global placement with its equivalence proof and floorplan check, and
the early sign-off of both levels. `make` builds both levels to GDS, and
`make signoff` runs every check of both levels; `make checks` runs the
project's own checks (`checks/checks.mk`). The flow's stages are in
`flow/flow.mk`, and each redoes its work only when the content of its inputs
changes.

Sign-off is the installed `signoff` command, configured in `signoff/`; only
its SIGNOFF PASS signs the block off. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `tests/` | benches of the project's own checks; `tests/cases/` holds their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the tools' command lines, hooks and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
