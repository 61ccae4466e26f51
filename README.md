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

![oeta_rmx after global placement: the partition rmx_lane_b in the north-west, link A's buffers in the east column](doc/pictures/oeta_rmx_placed.png)

The picture is written by `flow/picture.tcl` from the placed DEF of run 005.

## Status

The RTL of both levels, its reference model and testbench, the constraints of
every mode, and the flow through global placement of both levels are in.
Nothing is signed off. The figures below come from commit `HEAD` unless a row
says otherwise, and from the runs named in `runs/runs.csv`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS | 1.176 ns | placed WNS +0.4 ps (`rmx_lane_b`), -31.9 ps (`oeta_rmx`), ideal clocks, estimate | 005 |
| throughput | 106 Gb/s, 12 cycles a packet | pending the bench | |
| decision to first beat | fixed, at most 9 cycles | 8 by design | |
| cells | about 52,000, about 20,000 in domain B | 51,635 at synthesis; 22,230 in `rmx_lane_b` | 005 |
| utilization | 54% | 57.0% at placement, flat | 005 |
| outline | about twice as wide as tall | core 286.7 x 143.4 um | 005 |
| SLVT share | at most 32% of cells | 8.0% in `rmx_lane_b` at synthesis | 001 |
| static IR drop | 0.4% partition, 2.0% top | not yet run | |
| unclamped nets out of domain B | 0 | not yet counted | |

Open items are listed in `signoff/pending` and below.

* The flow stops at global placement: no scan stitching, clock tree,
  routing or GDS yet, so no sign-off check beyond the early one has run on a
  layout.
* The top's early sign-off has one open item: the partition's scan outputs
  have no timing arcs until its chains are stitched.
* Utilization at placement is 57.0%, three points over the target, and the
  outline is fixed only at RTL freeze.
* The power grid departs from the plan at the seam: the always-on M9 mesh
  runs over the partition, and the bump map and IR drop are not done.

## Use

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs sign-off's lock, design and bench checks at both levels, the
partition's flow through global placement with its equivalence proof and
floorplan check, and the early sign-off of both levels. `make` builds both
levels through placement and their pictures; `make signoff` runs every check
of both levels. The flow's stages are in `flow/flow.mk`, and redo a stage only
when the content of its inputs changes.

Sign-off is the installed `signoff` command, configured in `signoff/`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement and picture stages |
| `tools/` | the tools' command lines and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
