# Oeta-RMX

Oeta-RMX is one slice of a statistical transport-stream remultiplexer for a
video edge chip. Two 128-bit AXI4-Stream input links carry 188-byte packets of
up to 24 programs each; the slice maps every PID through a 64-entry CAM,
tracks each program's clock from its PCRs, queues packets per program in
SRAM, and sends one packet every 12-cycle slot on one 128-bit output link,
earliest deadline first, with each PCR restamped for its exact departure
cycle. Link B's half of the slice (the partition `rmx_lane_b`) sits on a rail
that the line card can switch off. Releases 1.0 to 1.4 are built in ASAP7 for 850 MHz at
SS, 0.63 V, 100 C, with 14 SRAMs, in two levels: `oeta_rmx` and `rmx_lane_b`.
Release 1.3 made the block ready for fixes after its base layers are made,
with spare cell groups on both levels, spare crossings of domain B and a
revision byte of ID that a metal change can set. Release 1.4 is the first
such fix, made in metal only on release 1.3's layouts: ingest drops a packet
that carries the transport error indicator as a framing error on both
links, STATUS[1] tells software that link B's power was lost, and ID reads
0x524D5802.

![oeta_rmx routed, release 1.3, 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

The table gives release 1.4's figures, from the sign-off runs of both ECO
configurations and the project's checks on the ECO layouts of commit
04b7d02 (run 030), with release 1.3's (run 028) beside them. The release
run on commit 198357b (run 031) built the same layouts byte for byte and
gave the same figures.

| target | required | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.176 ns, every mode; goal +0.020 ns | +53.6 ps top, +61.9 ps partition | +53.6, +61.9 | 030 |
| hold at SS, TT and FF | met, every mode; goal +0.005 ns at FF | +12.5 ps top, +8.1 ps partition, both at FF | +12.5, +8.1 | 030 |
| flat timing across both levels | the same margins | +42.0 ps setup at SS, +11.7 ps hold at FF, every mode (`make check-flat-timing`) | +42.0, +11.7 | 030 |
| power, peak workload | goals 40.0 mW slice, 18.9 mW partition | 39.73 mW, of which 18.76 mW in the partition (estimate, see below) | 39.73, 18.76 | 030 |
| cell area (sign-off) | goals: release 1.3's, 6,212.03 and 4,069.3 um2 | 6,212.0 and 4,069.3 um2 | the same | 030 |
| metal-only change | no cell added, removed, moved or resized; base layers kept | 0 cells added, removed, moved or resized at both levels; 8 nets rerouted in the partition and 34 at the top, every other wire as in release 1.3; masks M2 to M7 and V1 to V6 (`make check-gds-layers`) | | 030 |
| spare groups | every standard cell within 30 um of a group of its domain | 4 spares used in the partition and 14 at the top, in 1 and 3 groups; 584 and 1,099 left; largest distance 29.4 and 28.0 um (`make check-spares`) | 53 and 28 groups, none used | 030 |
| spare crossings of domain B | four each way, clamped | unused, tied low and clamped | the same | 030 |
| revision byte | metal-programmable | ID 0x524D5802, bits 0 and 1 moved within their pairs | 0x524D5801 | 030 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet, on the patched testbench | the same | 030 |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,102 packets, on the patched RTL (`make check-latency`) | 8 | 030 |
| cells | about 52,000, about 20,000 in domain B | 48,993 by sign-off's count, as release 1.3 | 48,993 | 030 |
| utilization, die area, SLVT, hold buffers | 54%, 44,000 to 45,000 um2, at most 32% | release 1.3's: 54.1%, 44,748 um2, 3.8%, 1,449 and 567 hold buffers | | 028 |
| unclamped nets out of domain B | 0 | 0 of 233 on the routed ECO top (`make check-unclamped`) | 0 of 233 | 030 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the routed ECO netlists with the patched testbench and model, in 41,113 cycles (`make check-acceptance`) | passes | 030 |
| testbench on the routed netlists of both levels | every run | all 12 runs pass on the ECO netlists with the patched testbench (`make check-bench-routed`) | all 12 with the locked one | 030 |
| static IR drop | 0.4% partition, 2.0% top | 0.15% VDD_B, 0.15% VSS in the partition; 0.87% VDD, 0.49% VDD_B, 0.63% VSS at the top | the same | 030 |
| coverage | 90% of lines and branches | 99.85% and 99.78% top, 99.8% and 99.7% partition, on the patched RTL | 99.8, 99.8; 99.8, 99.7 | 030 |
| mutants | 85%; none surviving in the changed logic | 100% top (control 85%), 93.3% partition (control 100%); 24 faults planted in the changed logic all caught, 21 by the testbench and 3 by a unit testbench of STATUS[1] (`make check-rtl-faults`) | 96.7%, 93.3% | 030 |
| clock skew, both levels' registers together (`make check-skew-top`) | | 69.7 ps, 371.6 to 441.3 ps at SS; 51.9 ps at FF | 69.4 ps at SS, 51.8 at FF | 030 |
| memory test result | the failing SRAM named | each of 14 planted faults sets its own bit of MEMORY FAILS alone, on the patched RTL and the routed ECO netlists (`make check-mbist`) | the same | 030 |

## Status

### Release 1.5, the 1.0 GHz grade: in work at the head

The head is being made into release 1.5, a second speed grade with release
1.4's function, register map, ports, die, pins and pin order and the core
clock at 1.000 ns at SS. It is not built, signed off or released yet, and
the figures in the table above are still release 1.4's.

Landed so far:

* Release 1.4's RTL change is folded into `rtl/` and its testbench and model
  are `tb/`, so that the lock check passes; release 1.4's metal-only build,
  its configurations and `eco/` have left the head (1.4 is rebuilt from its
  commit, see below).
* The constraints of both levels are at 1.000 ns from one period setting
  (`constraints/core_period.sdc`): the partition's port budgets at 500 ps
  each side, the clock crossing bound at one period and the chain ports'
  multicycles at 6 and 5 cycles. The top's port budgets keep their absolute
  figures.
* The sign-off configurations carry the grade's goals: `period_clk_ns` at
  most 1.000, power at most 43.2 mW (slice) and 20.3 mW (partition), cell
  area at most 6,398 and 4,191 um2, and the margins of every mode as before.
* Run 032 placed release 1.4's RTL at 1.000 ns at both levels and grouped
  the failing setup endpoints by unit and start register: -147.9 ps over
  470 endpoints in the partition and -422.8 ps at the top, where the reset
  synchronizer's unbuffered fanout to the spare groups is the worst
  (`make failing-endpoints`).

Open: the RTL cuts that run 032's table asks for (lane select, clock model
and queue, ingest, scheduler), the layout of both levels at 1.000 ns with
its clock trees, hold buffers and threshold voltage, the sign-off runs and
every project check on the grade's layouts, the hand-off views and the
release. The specification in `doc/` states the grade's clock, budgets and
targets, and gives the re-timed stages' cycles as the plan has them until
the RTL fixes them.
The project's lockstep check of the gated registers against the ungated RTL
differs in six of the twelve runs on the folded RTL (framing, reset_core,
reset_apb, isolate_apb, registers, memory_fails) at the first cycle that
release 1.4's change touches, so its reference is still to be given that
change; it is open and counts as failing. CI at this commit runs the
locked testbench, coverage and mutants on release 1.4's RTL at 1.000 ns, and
the flow to placement with equivalence; no timing goal of the grade is met
or judged yet.

### Release 1.4

**Release 1.4 is commit 198357b** (run 031). `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it gave `SIGNOFF PASS` for
all four configurations under the release bars: `rmx_lane_b` (29 checks
passed) and `oeta_rmx` (31), release 1.3's layouts, and `rmx_lane_b_eco`
(30) and `oeta_rmx_eco` (31), the metal-only change, with the frozen base
layers, ports, pins, pin order and outline against release 1.3's routed
DEF of each level and the goals included. Every project check passed on
both builds (474 and 497 result lines, none failing). The layouts are
those of commit 04b7d02 (run 030), byte for byte; later commits change
records and documents only. `signoff/pending` is empty.

Release 1.4 against 1.3 (run 030 gives every figure):

* Function: a packet whose first beat carries the transport error indicator
  (bit 7 of header byte 1) is dropped as a framing error on both links;
  STATUS[1] is set while the registered isolation is 1 and cleared by a
  write of CTRL[2] (interface document, section Link B power lost); ID reads
  0x524D5802. At 198357b the change is a patch in `eco/` to release 1.3's
  RTL, testbench and model, which `make eco` applies to a copy; the head
  has it folded into `rtl/` and `tb/`.
* Layout: at 198357b, `flow/eco_plan.py` finds the nets that the change
  joins in each level's routed netlist by their function, and `flow/eco.tcl` connects
  spares of the nearest `clk` groups on the routed database and routes the
  changed nets alone, with every other wire held. The partition used 4
  spare gates beside lane B's ingest, the top 14 cells: 4 gates beside lane
  A's ingest, and a spare flop with its clock gate and 8 gates beside the
  register block for STATUS[1]. No cell was added, removed, moved or
  resized; 8 and 34 nets were rerouted, 202.7 and 375.6 um of wire.
* Masks: the GDS of each level differs from release 1.3's on M2 to M7 and
  V1 to V6 only; every layer below M1, every cell master and every placed
  instance is the same (`make check-gds-layers` at 198357b).
* Cost: none that sign-off reads at its precision. Setup, cell area and
  IR drop are release 1.3's; hold moved by 0.02 ps at most and power by
  0.001 mW.

![oeta_rmx, release 1.4's change: the spares used in red and the changed nets in blue over release 1.3's top](doc/pictures/oeta_rmx_eco_changes.png)

**Release 1.3 is commit b4ce4f0** (run 029): spare cell groups, spare
crossings of domain B and a metal-programmable revision byte, a new layout
of both levels.

**Release 1.2 is commit 5132733** (run 027): clock gates on every SRAM and
on the register groups that load at most once a slot, a packet or an
access, for 39.64 mW against 1.1's 75.68 mW. **Release 1.1 is commit 9bd097b** (run 023): release 1.0's layouts with an
ECO that adds MEMORY FAILS. **Release 1.0 is commit 1565f4a** (run 019).
All four were signed off under the release bars. Each is rebuilt from its
own commit, in a folder of its own:

    git worktree add ../oeta-rmx-1.0 1565f4a
    cd ../oeta-rmx-1.0 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.1 9bd097b
    cd ../oeta-rmx-1.1 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.2 5132733
    cd ../oeta-rmx-1.2 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.3 b4ce4f0
    cd ../oeta-rmx-1.3 && make && make signoff SIGNOFF_FLAGS=--release

Release 1.4 is rebuilt from its commit, where `make eco` builds its
metal-only change on release 1.3's layouts:

    git worktree add ../oeta-rmx-1.4 198357b
    cd ../oeta-rmx-1.4 && make && make eco && make signoff SIGNOFF_FLAGS=--release

At 198357b, `make` builds release 1.3's layouts under `build/flow/` and
`make eco` release 1.4's under `build/eco/`, and its `make signoff` signs
off all four configurations. At 1565f4a, 5132733 and b4ce4f0, `make` builds
release 1.0's, 1.2's or 1.3's layouts and views under `build/flow/`. At
9bd097b, `make` builds 1.0's layouts and then the ECO of both levels with
release 1.1's views under `build/eco/` (`make eco` builds the ECO alone),
and its `make signoff` signs off all four configurations. The head has no
metal-only build.
`make last-release` here exports 1565f4a with `git archive` into
`build/release/1565f4a` and builds its routed top, which the top's frozen
check reads.

Open items and known weaknesses:

* The top-level testbench sweeps a CTRL[2] clear across the end of
  isolation, but the interface gives no APB crossing latency, so the model
  knows the write's issue cycle only within a window: 40 of the 85 reads
  near the edge accept either value. Two faults of the changed logic pass
  it, a clear that wins over isolation in its last cycle and a bit set for
  two cycles after isolation ends; the unit testbench of STATUS[1], which
  drives the issue cycle itself, catches both (`make check-power-lost`).
* A fault that lets reset clear STATUS[1] changes no output at the top,
  where the registered isolation is 1 through reset; only the unit
  testbench catches it, with the registered isolation held at 0 through a
  reset, which the chip never does.
* The project's equivalence job gives no answer on routed netlists, the
  base's included, since the tree's cloned clock gates have no partner; the
  ECO's netlists rest on sign-off's equivalence and rtl checks
  (`tools/README.rst`).
* The lockstep check judges release 1.2's clock gates against the ungated
  RTL of commit a244947, which predates release 1.4's function. With that
  function folded into `rtl/`, 6 of its 12 runs fail at the head on the
  first difference that the function makes (the indicator drop in the
  framing run, ID 0x524D5802 and STATUS[1] in the register, reset and
  memory test runs), and the other 6 pass. No commit holds release 1.4's
  function without the gates, so the check has no base to compare with.
* The partition's change joins two long nets that run on M5 to M7, which
  the router routes again whole, so 12 masks change; a change on fewer
  masks would need the new pins joined to those nets' existing wires,
  which the stage does not do.

* Mutant survivors of run 030 on the patched RTL: in the partition the
  error gate's reset term (7), which changes no output, and one address bit
  of the memory test (9); in the top lane A's refusal term when an access
  is issued (93), bit 23 of counter 5 (94) and the reset value of lane A's
  write flag (100). Each is one of release 1.2's, whose reasons run 026
  gives; the patched testbench now catches release 1.3's survivor 10 (a
  read that clears counter 7). Sign-off's draw holds no mutant in the
  changed logic, so `make check-rtl-faults` plants 24 faults there.
* No replay of release 1.1's change on the spares was made; its fit rests
  on the count of groups along each lane. Release 1.4's STATUS[1] is the
  first fix with a spare flop, simulated in the routed netlists and proved
  by sign-off's equivalence check.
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

It runs sign-off's lock, design, bench and mutant checks at the top, the
lock, design and bench checks of the partition, all at 1.000 ns; both levels' flows through
global placement with their equivalence proofs; the floorplan check of each
level and the check of the bump map against the placed top; and the early
sign-off of both levels.

* `make` builds both levels to GDS and every hand-off view under
  `build/flow/` (`doc/integration.rst` lists them with their paths and
  targets).
* `make signoff` rebuilds what changed, builds the last release's routed top
  (`make last-release`), runs the sign-off command on the partition and
  then on the top (`signoff/rmx_lane_b.toml`, `signoff/oeta_rmx.toml`), and
  then `make checks` and the memory test's bad inputs.
  `SIGNOFF_FLAGS=--record` or `--release` passes to every run.
* `make failing-endpoints` places both levels and lists every setup
  endpoint under 20 ps at SS, grouped by unit and start register.
* `make checks` runs the project's own checks (`checks/`): unclamped nets, Vt
  mix, utilization, latency, throughput, the four-state reset check, the
  power-cycle simulation on the RTL, synthesized and routed netlists, flat
  timing from extracted parasitics, scan shift through every chain, the
  memory test of each lane with a fault planted in each of the 14 SRAMs,
  the configuration read back after each lane's memory test, every run of
  the testbench on the routed netlists of both levels (`make
  check-bench-routed`), the 24 faults planted in release 1.4's changed
  logic, each of which the testbench or the unit testbench of STATUS[1]
  must catch (`make check-rtl-faults`, `make check-power-lost`), the
  lockstep comparison of every gated register
  with the ungated RTL, clock skew, the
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
  routed top (a revision byte set in metal and a spare crossing wired into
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
| `designs/` | the design description of the partition for sign-off |
| `tests/` | benches of the project's own checks; `tests/cases/` holds their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, extraction, GDS and hand-off stages, and the last release's export |
| `tools/` | the tools' command lines, hooks and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
