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
Release 1.3 makes the block ready for fixes after its base layers are made:
spare cell groups on both levels, four spare crossings out of and four into
domain B, and a revision byte of ID that a metal change can set, at release
1.2's clock, outline, ports, pin order, function and test structure, as a
new build of both levels.

![oeta_rmx routed, release 1.3, 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

The table gives release 1.3's figures, from the sign-off runs of both levels
and the project's checks on the layouts of commit 096341a (run 028), with
release 1.2's (run 026) beside them.

| target | required | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.176 ns, every mode; goal +0.020 ns | +53.6 ps top, +61.9 ps partition | +85.7, +56.3 | 028 |
| hold at SS, TT and FF | met, every mode; goal +0.005 ns at FF | +12.5 ps top, +8.1 ps partition, both at FF | +10.9, +8.7 | 028 |
| flat timing across both levels | the same margins | +42.0 ps setup at SS, +11.7 ps hold at FF, every mode (`make check-flat-timing`) | +44.7, +9.6 | 028 |
| power, peak workload | goals 40.0 mW slice, 18.9 mW partition | 39.73 mW, of which 18.76 mW in the partition (estimate, see below) | 39.64, 18.64 | 028 |
| cell area (sign-off) | goals: release 1.2's plus the spares as built, at most 6,238 and 4,117 um2: 6,233.32 top, 4,093.61 partition | 6,212.0 and 4,069.3 um2 | 6,085.9, 4,016.2 | 028 |
| spare groups | every standard cell within 30 um of a group of its domain; four groups within 30 um of each changeable unit | 53 at the top (one on `pclk`), 28 in the partition; 1,701 cells, 223.2 um2; largest distance 28.0 um top, 29.4 um partition (`make check-spares`) | none | 028 |
| spare crossings of domain B | four each way, clamped | `spare_out[3:0]` tied low and clamped, `spare_in[3:0]` tied low at the top | none | 028 |
| revision byte | metal-programmable, reads 0x01 | 8 tie-cell pairs, ID 0x524D5801; a metal-only trial set 0x02 and passed sign-off's frozen, routing and DRC checks (`make metal-trial`) | none | 028 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | the same | 028 |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,102 packets, on the RTL (`make check-latency`) | the same | 028 |
| cells | about 52,000, about 20,000 in domain B | 48,993 by sign-off's count (27,855 top, 21,138 partition), buffers and ties aside | 49,011 | 028 |
| utilization | 54% | 54.1% flat at the frozen outline | 53.7% | 028 |
| die area | 44,000 to 45,000 um2 | 44,748 um2, 298.62 x 149.85 um, frozen | the same | 028 |
| SLVT share | at most 32% of cells | 3.8% of 66,621 routed cells over both levels | 6.3% | 028 |
| hold buffers | | 1,449 top, 567 partition (`make hold-causes`) | 2,094, 1,365 | 028 |
| unclamped nets out of domain B | 0 | 0 of 233 on the routed top, the 4 spare outputs included (`make check-unclamped`) | 0 of 229 | 028 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the routed netlists with the spare flops in, in 41,113 cycles (`make check-acceptance`) | the same | 028 |
| static IR drop | 0.4% partition, 2.0% top | 0.15% VDD_B, 0.15% VSS in the partition; 0.87% VDD, 0.49% VDD_B, 0.63% VSS at the top, fed at the bumps | 0.21, 0.21; 0.84, 0.48, 0.63 | 028 |
| coverage | 90% of lines and branches | 99.8% and 99.8% top, 99.8% and 99.7% partition, with no exclusion | the same | 028 |
| mutants | 85% | 96.7% top (control draw 85%), 93.3% partition (control 100%) | 93.3%, 93.3% | 028 |
| clock skew, both levels' registers together (`make check-skew-top`) | | 69.4 ps, 371.6 to 441.0 ps at SS; 51.8 ps at FF | 47.7 ps at SS, 33.1 at FF | 028 |
| memory test result | the failing SRAM named | each of 14 planted faults sets its own bit of MEMORY FAILS alone, on the RTL and the routed netlists (`make check-mbist`) | the same | 028 |

## Status

**Release 1.3 is commit b4ce4f0.** `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of it, with an empty build folder, built both levels and
every hand-off view and ended **SIGNOFF PASS** under the release bars at
both levels: `rmx_lane_b` (29 checks passed) and `oeta_rmx` (31), the lock,
record, goals, the frozen ports, pins, pin order and outline against release
1.0's routed top, and the partition's run at the top included. Every
project check passed on its layouts (run 029). Its layouts are byte for byte those
of commit 096341a (run 028), whose figures the table and `runs/signoff.csv`
give; later commits add records and documents only. `signoff/pending` is
empty.

Release 1.3 against 1.2 (run 028 gives every figure):

* Spare groups of 21 cells (inverters, buffers, NAND2, NOR2, AOI21, OAI21,
  NAND3, NOR3, XOR2, AO22, a delay cell, two scan flops behind their own
  clock gate, one tie cell) on a diamond lattice 52 by 26 um, with fill where
  macros and edges break it and four groups within 30 um of the register
  block, each lane's configuration window and memory test, the scheduler
  and the output stage; a `pclk` group beside the APB unit. Every spare
  input is tied low and every output open; each group's gate opens only in
  reset and shift, so the spare flops clear at reset, shift in their
  domain's chains and draw no clock power in function. `make
  spare-tables` lists them for a fix; `doc/integration.rst` says how a
  metal-only fix uses them.
* Four spare outputs of `rmx_lane_b`, tied low inside and clamped at the
  top, and four spare inputs, tied low at the top, reserved for a fix that
  must cross domain B's edge.
* The revision byte of ID drawn from kept tie-cell pairs beside the
  register block, so that a metal change sets it. A trial on a copy of the
  routed top set it to 0x02 and wired a spare crossing into a spare NAND2,
  six nets rerouted in 4 s, and passed sign-off's frozen check with the base
  layers kept, its routing and its DRC (`make metal-trial`).
* The scan chains are stitched by clock gate, which took the hold buffers
  from 2,094 to 1,449 at the top and from 1,365 to 567 in the partition:
  most of 1.2's sat on scan hops between gates' branches, not on late gated
  leaves or early SRAM clocks (`make hold-causes`).
* Cost: 223.2 um2 of spares and 2.6 um2 of crossings, revision cells and
  enables; power rose by 0.09 mW at the slice and 0.12 mW in the partition;
  setup at the top fell from +85.7 to +53.6 ps, above its 20 ps goal, as the
  top's cells on paths with more than 35 ps of slack were sized down to
  recover area.

**Release 1.2 is commit 5132733** (run 027): clock gates on every SRAM and
on the register groups that load at most once a slot, a packet or an
access, for 39.64 mW against 1.1's 75.68 mW. **Release 1.1 is commit 9bd097b** (run 023): release 1.0's layouts with an
ECO that adds MEMORY FAILS. **Release 1.0 is commit 1565f4a** (run 019).
All three were signed off under the release bars. None is built from this
checkout; each is rebuilt from its own commit, in a folder of its own:

    git worktree add ../oeta-rmx-1.0 1565f4a
    cd ../oeta-rmx-1.0 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.1 9bd097b
    cd ../oeta-rmx-1.1 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.2 5132733
    cd ../oeta-rmx-1.2 && make && make signoff SIGNOFF_FLAGS=--release

At 1565f4a and 5132733, `make` builds release 1.0's or 1.2's layouts and
views under `build/flow/`. At 9bd097b, `make` builds 1.0's layouts and then the ECO of
both levels with release 1.1's views under `build/eco/` (`make eco` builds
the ECO alone), and its `make signoff` signs off all four configurations.
`make last-release` here exports 1565f4a with `git archive` into
`build/release/1565f4a` and builds its routed top, which the top's frozen
check reads.

Open items and known weaknesses:

* Mutant survivors of run 028: in the partition the error gate's reset
  term (7), which changes no output, and one address bit of the memory test
  (9); in the top a read that clears counter 7 (10), lane A's refusal term
  when an access is issued (93), bit 23 of counter 5 (94) and the reset
  value of lane A's write flag (100). Each is one of release 1.2's, whose
  reasons run 026 gives; none is in the spare crossings or revision cells.
* No fix with a spare flop has been made or simulated: the metal-only trial
  used a spare gate, a spare crossing and the revision byte. The recipe for
  a flop (its load enable ORed into the gate's enable, D gated low by the
  reset) rests on reasoning, and no replay of release 1.1's change on the
  spares was made; its fit rests on the count of groups along each lane.
* The spare check reads connections from the netlist alone, not from the
  DEF's nets, and does not see dont_touch or each cell's supply.
* The top's 697 hold buffers on input ports (449 in release 1.2) come from
  pin registers that the tree clocks about 39 ps after the registers' mean,
  from which the ports' hold budgets count; the tree was left as built.
* The power saving rests on the SRAM views' clock energy, as above. The
  workload's average duty includes configuration; in the measurement
  window, with both links at line rate, the SRAM gates save about 13 mW a
  lane (specification, section "Release 1.2: power recovery").
* The lockstep check runs on the RTL alone; the gated netlists are covered
  by the equivalence proofs and gate-level benches.
* The sign-off bench reads MEMORY FAILS only with healthy SRAMs, so it
  cannot tell the register from one that always reads 0; the memory test's
  planted faults show it. A map cleared when a test ends rather than when it
  starts would pass both.
* Flat timing scales the nominal extraction by 10% up and down for SS and
  FF, an assumption, since the kit's rules hold one nominal model. Flat
  timing, the hand-off models and the flow's stages keep the layout tool's
  delay term for inputs that switch together, which sign-off's timer lacks,
  so they read some adder paths slower than sign-off (run 022).
* The top's equivalence job turns the checker's control rule off, because
  with two clocks it refuses synthesis's register hints; it demands plain
  clocks and clears instead, and leaves the crossings between `clk` and
  `pclk` to sign-off's crossing check.
* The scan and memory-test simulations run without delays; scan capture is
  not simulated.
* Sign-off's DRC runs the deck on a sample of windows: 36 of 170 in the
  partition and 90 of 450 at the top.
* The SRAM views are typical only, so every path through an SRAM is an
  estimate; power and drop rest on the SRAM views and the SRAM powers that
  the limits state, and the bump pads are taken as 16 um across.
* The timing models leave out the false path to `scan_out` and must be
  timed with a 5% cell derate.
* The three supply bumps of the switched rail over the north-east corner
  have no metal of this block below them, and the package must leave them
  unconnected to VDD.

## Use

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at the top and the
lock, design and bench checks of the partition; both levels' flows through
global placement with their equivalence proofs; the floorplan check of each
level and the check of the bump map against the placed top; and the early
sign-off of both levels.

* `make` builds both levels to GDS and every hand-off view under
  `build/flow/` (`doc/integration.rst` lists them with their paths and
  targets).
* `make signoff` rebuilds what changed, builds the last release's routed top
  (`make last-release`), runs the sign-off command on the partition and then
  on the top (`signoff/rmx_lane_b.toml`, `signoff/oeta_rmx.toml`), and then
  `make checks` and the memory test's bad inputs. `SIGNOFF_FLAGS=--record`
  or `--release` passes to both runs.
* `make checks` runs the project's own checks (`checks/`): unclamped nets, Vt
  mix, utilization, latency, throughput, the four-state reset check, the
  power-cycle simulation on the RTL, synthesized and routed netlists, flat
  timing from extracted parasitics, scan shift through every chain, the
  memory test of each lane with a fault planted in each of the 14 SRAMs,
  the configuration read back after each lane's memory test, the lockstep
  comparison of every gated register with the ungated RTL, clock skew, the
  spare cells, spare crossings and revision cells of both levels (`make
  check-spares`, which also runs after every layout stage), and sign-off's
  power table summed by unit (`make power-units`, after a whole sign-off
  run of both levels). `make check-cases` shows each of them
  failing on its bad input in `tests/cases/`.
* `make gate-duty`, then `make power-estimate-lane_b STAGE_DB=...` and
  `make power-estimate-top STAGE_DB=... PARTITION_ESTIMATE=...`, estimate a
  layout stage's power with the clock gates' duty from the RTL's workload
  run.
* `make worst-paths` lists the twenty worst setup paths at SS and hold paths
  at FF of each level, timed as sign-off times them, with the parasitics of
  the sign-off run in `WORST_SIGNOFF` (default `build/signoff`), which must
  have signed off the same layouts.
* `make handoff-sdc-readback` reads every hand-off SDC file back on the
  routed top; `make handoff` runs it.
* `make frozen-pins` writes the top's pin table (`flow/oeta_rmx_pins.tcl`)
  from the last release's routed top again.
* `make spare-tables` writes the hand-off tables of the spare and revision
  cells; `make hold-causes` counts each routed level's hold buffers by
  cause; `make metal-trial` makes a metal-only change on a copy of the
  routed top (the revision byte set to 0x02 and a spare crossing wired into
  a spare NAND2) and runs sign-off's frozen, routing and DRC checks on it.

Stages redo their work only when the content of their inputs changes, and a
rebuild at the pinned thread count gives the same files. Sign-off is the
installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review, integration notes, pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `designs/` | the partition's design description for sign-off |
| `tests/` | benches of the project's own checks; `tests/cases/` holds their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, extraction, GDS and hand-off stages, and the last release's export |
| `tools/` | the tools' command lines, hooks and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
