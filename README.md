# Oeta-RMX

Oeta-RMX is one slice of a statistical transport-stream remultiplexer for a
video edge chip. Two 128-bit AXI4-Stream input links carry 188-byte packets of
up to 24 programs each; the slice maps every PID through a 64-entry CAM,
tracks each program's clock from its PCRs, queues packets per program in
SRAM, and sends one packet every 12-cycle slot on one 128-bit output link,
earliest deadline first, with each PCR restamped for its exact departure
cycle. Link B's half of the slice (the partition `rmx_lane_b`) sits on a rail
that the line card can switch off. It is built in ASAP7 at SS, 0.63 V,
100 C, with 14 SRAMs, in two levels: `oeta_rmx` and `rmx_lane_b`.

The head builds release 1.5, the 1.0 GHz grade: release 1.4's function,
register map, ports, die, pins and pin order with the core clock at
1.000 ns, on RTL re-timed inside the same port cycles and a new layout of
both levels. Releases 1.0 to 1.4 are the 850 MHz grade (1.176 ns). Release
1.3 made the block ready for fixes after its base layers are made, with
spare cell groups on both levels, spare crossings of domain B and a
revision byte of ID that a metal change can set; release 1.4 was the first
such fix: ingest drops a packet that carries the transport error indicator
as a framing error on both links, STATUS[1] tells software that link B's
power was lost, and ID reads 0x524D5802.

![oeta_rmx routed, the head (run 036), 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

The table gives the head's figures from the whole sign-off run with
`--record` and the project's checks on the layouts of run 036, in the
working folder at commit cc9d21d (run 037), beside release 1.5's from a
clean checkout of commit e5611c9 (run 034, repeated by the release run of
5fcd4ca, run 035) and release 1.4's (run 030, at 1.176 ns). Power and
static drop of the head are taken on the workload's measurement window,
those of the releases over the whole run unless the row says otherwise.

| target | required | head (run 037) | release 1.5 (run 034) | release 1.4 (run 030) |
|---|---|---|---|---|
| core clock, setup at SS | 1.000 ns (1.176 ns for 1.4), every mode; goal +0.020 ns | +80.4 ps top, +68.9 ps partition | +50.6, +98.8 ps | +53.6, +61.9 ps |
| hold at SS, TT and FF | met, every mode; goal +0.005 ns at FF | +6.6 ps top, +13.2 ps partition, both at FF | +8.7, +6.8 ps | +12.5, +8.1 ps |
| flat timing across both levels | the same margins | +48.1 ps setup at SS, +7.3 ps hold at FF, every mode (`make check-flat-timing`) | +33.8, +8.6 ps | +42.0, +11.7 ps |
| power, workload | goals 53.9 mW slice, 25.0 mW partition on the measurement window | 52.38 mW, of which 24.03 mW in the partition | 52.05, 24.12 mW on the window (run 036); 41.47, 19.36 mW over the whole run | 48.37, 22.59 mW on the window (run 036); 39.73, 18.76 mW over the whole run |
| leakage | | 0.928 mW top's own cells, 0.912 mW partition | 0.916, 0.920 mW | 0.925, 0.927 mW |
| cell area (sign-off) | goals 6,398 and 4,191 um2 | 6,119.2 and 4,017.3 um2 | 6,120.4, 4,070.8 um2 | 6,212.0, 4,069.3 um2 |
| cells | about 52,000, about 20,000 in domain B | 49,504 by sign-off's count | 49,836 | 48,993 |
| utilization, die area | 54%, 44,000 to 45,000 um2 | 53.8%, 44,748 um2 (die and pins of 1.4, frozen check passed) | 53.9%, 44,748 um2 | 54.1%, 44,748 um2 |
| threshold voltage | LVT first, SLVT at most 32% of cells | LVT 9.0%, RVT 89.3%, SLVT 1.7% (top 2.8%, partition 0.0%) | SLVT 0.8% | SLVT 3.8% |
| clock skew, both levels' registers together (`make check-skew-top`) | at most 50 ps at SS; partition's mean within 10 ps of the top's | 46.1 ps at SS (51.5 ps at FF); partition's registers' mean latency 383.7 ps against the top's 392.7 ps at SS | 46.1 ps; 1.9 ps early | 69.7 ps |
| hold buffers on the top's input ports (`make hold-causes`) | at most 70 | **260, not met** (875 hold buffers at the top, 646 in the partition) | 204 (460 and 488) | 697 (1,449 and 567) |
| throughput | 125.3 Gb/s at 1.000 ns, 12 cycles a packet | 125.3 Gb/s, 12.000 cycles a packet | the same | 106.6 Gb/s |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,101 packets (`make check-latency`) | 8 | 8 |
| spare groups, crossings, revision | every standard cell within 30 um of a group of its domain; revision 0x02 | passed on the routed levels; ID 0x524D5802; metal-only trial to 0x03 passes frozen, routing and DRC (`make metal-trial`, on the same layouts before run 037) | passed | passed |
| unclamped nets out of domain B | 0 | 0 of 233 (`make check-unclamped`) | 0 of 233 | 0 of 233 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the RTL, the synthesized and the routed netlists, in 41,113 cycles (`make check-acceptance`) | passes | passes |
| testbench on the routed netlists of both levels | every run at 1.000 ns | all 12 runs pass (`make check-bench-routed`) | all 12 | all 12 |
| static IR drop | 0.4% partition, 2.0% top | 0.30% partition, 1.07% top, on the measurement window | 0.24%, 0.90% | 0.15%, 0.87% |
| coverage | 90% of lines and branches | 99.86% and 99.79% top, 99.80% and 99.71% partition | the same | 99.85, 99.78; 99.8, 99.7 |
| mutants | 85% | 93.3% top (control 85%), 86.7% partition (control 100%) | 100%, 86.7% | 100%, 93.3% |
| memory test result | the failing SRAM named | each of 14 planted faults sets its own bit of MEMORY FAILS alone, on the RTL and the routed netlists (`make check-mbist`) | the same | the same |

Release 1.5's grade cost 1.75 mW of power on the workload at 1.000 ns (41.47 against
39.73 mW, +4.4%, with 17.6% more packets a second), of which 0.59 mW in the
partition. Cell area fell by 91.6 um2 at the top and rose by 1.5 um2 in
the partition. Leakage did not rise (0.916 and 0.920 mW against 0.925 and
0.927 mW), because the layout takes LVT before SLVT.

## Status

### Head: repairs of the 1.0 GHz grade, signed off

The head mends three faults of release 1.5's RTL, which release 1.4 has as
well, and four checks or constraints, and lays both levels out again once.
`make signoff SIGNOFF_FLAGS=--record` on the layouts of run 036, in the
working folder at commit cc9d21d, gave `SIGNOFF PASS rmx_lane_b` (28
checks passed) and `SIGNOFF PASS oeta_rmx` (30 passed, the frozen die, pins
and pin order, the levels and every goal included), and every project check
passed (533 result lines, none failing); this is run 037. It is not a
release: no `--release` run was made. A clean checkout of commit 9c94efa
built the same layouts byte for byte, and its whole run gave the same
verdicts and recorded figures, with 601 project check lines passed and
none failing. Commits after cc9d21d add the hold-cause report's
handling of `scan_en`'s tree, unit checks with planted faults for every
mutant that survived the run, a correction to the plan and records; the
RTL, constraints and flow are those of the run.

* RTL (frozen again at commit 72d76ad, the last RTL change): a one-beat packet no longer readies
  the next packet's beat 0 hold, so that packet no longer leaves with an
  older packet's first beat, and it no longer takes a CAM lookup tag
  (`rmx_ingest`); the core reset synchronizer has three stages, so an
  `rst_n` pulse with no `clk` edge in it keeps the top's lane-output
  registers in reset until the lanes have cleared them; the APB bridge
  takes the other side's reset only through a synchronizer on its own
  clock, and the data that cross are held while the other side can take
  them. Each has a bench of its own that fails on release 1.5's module
  (`make check-short-packet`, `check-lookup-tag`, `check-short-reset`,
  `check-apb-reset`, and their cases in `make check-cases`). The lookup tag
  mend is seen only through the ingest's tag handshake: under the one
  access a slot that the specification allows, no sent packet shows it.
* Constraints and checks: shift mode times `scan_en` against its 5.0 ns
  budget at both levels and the hand-off SDC carries it; the layout repairs
  its tree for hold at global route. The flat timing check holds 20 ps of
  setup at SS and 5 ps of hold at FF. CI adds coverage at both levels, the
  partition's mutants and the top's early run on its placed DEF.
* Power and static drop are taken over the workload's measurement window
  (the peak workload); the goals are 53.9 mW and 25.0 mW from release 1.4's
  48.37 and 22.59 mW on that window (run 036). The head gives 52.38 and
  24.03 mW, and 1.07% and 0.30% of static drop (run 037).
* Layout: the resets' port buffers are kept through repair, and the
  finishing stage repairs hold on the extracted wires of the routed
  database, with a 14 ps margin at the top and 5 ps in the partition.
* Open: the input-port hold buffers, 260 against 70, stand in
  `signoff/pending` (the new layout has 56 more than release 1.5's).

### Release 1.5, the 1.0 GHz grade

Release 1.5 and release 1.4 have the three RTL faults that the head mends:
a one-beat packet that finds no free slot followed at once by a good packet
sends that packet with another packet's beat 0; an `rst_n` pulse with no
`clk` edge in it lets `rx*_tready` rise for a cycle inside the lanes' reset;
and the APB bridge's asynchronously asserted reset copies can complete an
access with mixed data or address.

Release 1.5 is a second speed grade: release 1.4's function, register map,
ports, die, pins and pin order, with the core clock at 1.000 ns at SS, so
that the chip can use it in any of its four slice sites in place of the
850 MHz grade. `doc/plan.rst` (section Release 1.5) gives the grade, its
budgets and the re-timed stages; `doc/integration.rst` says what differs
between the grades for the chip.

* **Release 1.5 is commit 5fcd4ca** (run 035). `make signoff
  SIGNOFF_FLAGS=--release` on it, in the clean checkout that had built
  e5611c9 with `--record` (run 034), gave `SIGNOFF PASS rmx_lane_b` (29
  checks passed) and `SIGNOFF PASS oeta_rmx` (31 passed, the frozen die,
  pins and pin order against release 1.0's routed top, the levels, every
  goal and the record included) under the release bars, and every project
  check passed (504 result lines, none failing). Later commits change
  records, documents and two check cases only: at the release commit the
  flat timing case's short clock and the hand-off read-back case's budget
  edit had not been moved to the new grade and passed where they must fail
  (fixed in 7e13c36).
* RTL: the cuts that the trial's table asked for (run 032) were made
  inside the port-visible cycles (run 033): ingest's linear PCR in two
  halves, the lane select's head order formed in the slot before, the
  clock model's steps and division re-timed, the enqueue deadline in two
  halves, the queue's free-slot tree and the scheduler's final compare as
  a tree. The drift products keep release 1.4's form, since they meet the
  margin after the other cuts. No multicycle or false path inside `clk`
  stands in for a cut; the chain ports' multicycles are 6 and 5 at
  1.000 ns. **The RTL is frozen at commit 2452543**, after the first full
  pass on it: the locked testbench's 12 runs at 1.000 ns, coverage,
  mutants and equivalence of both levels. No RTL has changed since.
* Layout: LVT before SLVT (0.8% SLVT over both levels against 3.8% in
  release 1.4), a clock tree built for balance with the partition's mean
  matched to the top's (1.9 ps apart; skew over both levels 46.1 ps at SS
  against 69.7), the isolation enable's clamps placed amid their gates, and
  the top's hold repaired once at global route (run 034).
* **Not met: hold buffers on the top's input ports**, 204 against the
  target of 70 (release 1.4: 697). Four attempts on the clock tree and the
  hold repair brought them from 697 to 201 at best with 58 ps of skew, and
  to 204 within the 50 ps skew target; the tree cannot lead the pin
  registers further at FF without breaking the skew at SS, since these
  paths get no reconvergence credit (run 034). It stands in
  `signoff/pending` as a project row, and release 1.5 is not signed off at
  that target. The next attempt is in placement (link B's pin registers
  placed so that their data wires match link A's).

### Release 1.4

Release 1.4 has the three RTL faults described under release 1.5. The
scripts and patches of the metal-only changes of releases 1.1 and 1.4 are
kept in `eco/` (see `eco/README.rst`), outside the build and CI; they run
at commits 9bd097b and 198357b.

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

Pictures of the change are in `doc/pictures/` at 198357b.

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

Release 1.5 is rebuilt from its commit like releases 1.0 to 1.3:

    git worktree add ../oeta-rmx-1.5 5fcd4ca
    cd ../oeta-rmx-1.5 && make && make signoff SIGNOFF_FLAGS=--release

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
  RTL of commit a244947 with release 1.4's change applied to it as a patch
  (`tests/cases/lockstep_base_release_1_4.patch`), since no commit holds
  release 1.4's function without the gates; all 12 runs agree on the
  frozen RTL of release 1.5.
* The partition's change joins two long nets that run on M5 to M7, which
  the router routes again whole, so 12 masks change; a change on fewer
  masks would need the new pins joined to those nets' existing wires,
  which the stage does not do.

* Mutant survivors of the head (run 037): in the partition the error
  registers' clock gate held open in the clock model (7), which loads the
  same values, one address bit of the CAM's memory test (9), which visits
  the same words in another order, a lost carry of the lane select's
  lateness (5) and a stuck bit of its head order (23); at the top the APB
  bridge's clear of the held access with `!active` inverted (8) and the
  `clk` side's copy of the APB reset stuck at 0 (18), and in the control
  draw lane A's refusal term when its memory test ends (94), bit 23 of
  counter 5 (95), which needs 2^23 events, and the reset value of lane A's
  write flag (101). Release 1.5's draw (run 034) left the same ones but the
  bridge's. The lane select's unit bench (`make check-lane-select`) catches
  planted copies of 5 and 23 (`make check-lane-select-cases`), and the
  bridge's reset bench catches planted copies of 8 and 18
  (`make check-apb-reset-faults`), the first only by reading the bridge's
  held access, since neither changes an outcome that the interface document
  rules on. The clock model's gate bench (`make check-clock-model-gate`)
  catches a planted copy of 7 at the gate's output, against the slot cycle
  that the plan gives the error registers, and the memory test bench's
  march order lines catch a planted copy of 9 on the CAM result SRAM's
  address pins (`make check-clock-model-gate-faults`,
  `make check-march-order-faults`). The register block's directed unit
  bench (`make check-regs-directed`) catches planted copies of 94, 95 and
  101 (`make check-regs-directed-faults`). It loads each counter by force
  two below every carry and counts two real events across it, in place of
  the 2^23 events that 95 needs at the ports. 101 changes no output of the
  top, because the lanes read the write flag only with a request, so the
  bench holds it to the block's own reset value, which the interface
  document does not state. All of these check units below the top's ports, and
  sign-off's mutant stage, which runs only the design's testbench, has not
  run since they were added, so it still lists every survivor above.
  `make check-rtl-faults` plants 24 faults in release 1.4's logic.
* No replay of release 1.1's change on the spares was made; its fit rests
  on the count of groups along each lane. Release 1.4's STATUS[1] is the
  first fix with a spare flop, simulated in the routed netlists and proved
  by sign-off's equivalence check.
* The spare check reads connections from the netlist alone, not from the
  DEF's nets, and does not see dont_touch or each cell's supply.
* The top's 260 hold buffers on input ports (204 in release 1.5, 697 in
  release 1.4) are over the target of 70 and stand in `signoff/pending`;
  run 034 gives the four attempts and the cause.
* Sign-off's equivalence check proves all but 107 of 21,879 compare points
  at the top and 44 of 15,472 in the partition, which rest on 20,000
  random cycles (run 037): at the top lane A's drift products and
  PCR value registers and the descriptor SRAM's address and enable, in the
  partition the lane select's drift products.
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

It runs sign-off's lock, design, bench, coverage and mutant checks of both
levels at 1.000 ns; both levels' flows through global placement with their
equivalence proofs; the floorplan check of each level and the check of the
bump map against the placed top; and the early sign-off of each level on
its placed layout, the top's with the placed partition's views.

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
  mix, utilization, latency, throughput, the lane select's unit bench
  (`make check-lane-select`), the four-state reset check, the
  power-cycle simulation on the RTL, synthesized and routed netlists, flat
  timing from extracted parasitics, scan shift through every chain, the
  memory test of each lane with a fault planted in each of the 14 SRAMs
  and its March C- order on every SRAM's pins, the clock model's error
  gate against the slot cycle of its registers (`make
  check-clock-model-gate`),
  the configuration read back after each lane's memory test, every run of
  the testbench on the routed netlists of both levels (`make
  check-bench-routed`), the 24 faults planted in release 1.4's changed
  logic, each of which the testbench or the unit testbench of STATUS[1]
  must catch (`make check-rtl-faults`, `make check-power-lost`), a
  packet that follows a one-beat packet into a full lane (`make
  check-short-packet`), the lookup result that the lane's ingest takes for
  each packet around a one-beat packet while a register access holds up the
  CAM (`make check-lookup-tag`), rst_n pulses with no clk edge in them (`make
  check-short-reset`), the APB bridge with a reset reaching part of its
  registers an edge late (`make check-apb-reset`), the register block
  alone on lane accesses at the edges of a memory test, counter carries and
  the lane strobes across resets (`make check-regs-directed`), the
  lockstep comparison of every gated register
  with the ungated RTL (release 1.4's change applied to it), clock skew
  over both levels, the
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
