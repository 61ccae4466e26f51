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
Release 1.2 halves the slice's power with clock gates on every SRAM and on
the register groups that load at most once a slot, a packet or an access,
at release 1.1's clock, outline, ports, pin order, function and test
structure, as a new build of both levels.

![oeta_rmx routed, release 1.2, 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

The table gives release 1.2's figures, from the sign-off runs of both levels
and the project's checks on the layouts of commit 74f3dc6 (run 026), which
the release run 027 rebuilt byte for byte and passed again, with release
1.1's (run 021) beside them.

| target | required | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.176 ns, every mode; goal +0.020 ns | +85.7 ps top, +56.3 ps partition | +57.5, +39.1 | 026 |
| hold at SS, TT and FF | met, every mode; goal +0.005 ns at FF | +10.9 ps top, +8.7 ps partition, both at FF | +13.2, +11.7 | 026 |
| flat timing across both levels | the same margins | +44.7 ps setup at SS, +9.6 ps hold at FF, every mode (`make check-flat-timing`) | +33.4, +11.6 | 026 |
| power, peak workload | at least 10% below 1.1: goals 68.0 mW slice, 32.3 mW partition | 39.64 mW, of which 18.64 mW in the partition (estimate, see below) | 75.68, 35.91 | 026 |
| cell area (sign-off) | goals 6,266.25 um2 top, 4,077.12 um2 partition | 6,085.9 and 4,016.2 um2 | 6,266, 4,077 | 026 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | the same | 026 |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,102 packets, on the RTL (`make check-latency`) | the same | 026 |
| cells | about 52,000, about 20,000 in domain B | 49,011 by sign-off's count (27,842 top, 21,169 partition); synthesis gave 27,853 and 21,178 | 52,011 | 026 |
| utilization | 54% | 53.7% flat at the frozen outline | 54.3% | 026 |
| die area | 44,000 to 45,000 um2 | 44,748 um2, 298.62 x 149.85 um, frozen | the same | 026 |
| SLVT share | at most 32% of cells | 6.3% of 65,942 routed cells over both levels | 5.7% | 026 |
| unclamped nets out of domain B | 0 | 0 of 229 on the routed top (`make check-unclamped`) | 0 | 026 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the routed netlists in 41,113 cycles (`make check-acceptance`) | the same | 026 |
| static IR drop | 0.4% partition, 2.0% top | 0.21% VDD_B, 0.21% VSS in the partition; 0.84% VDD, 0.48% VDD_B, 0.63% VSS at the top, fed at the bumps | 0.30, 0.24; 1.42, 0.93, 1.22 | 026 |
| coverage | 90% of lines and branches | 99.8% and 99.8% top, 99.8% and 99.7% partition, with no exclusion | the same | 026 |
| mutants | 85% | 93.3% top (control draw 85%), 93.3% partition (control 100%) | 96.7%, 93.3% | 026 |
| clock skew, each level's registers (sign-off) | | 35.6 ps at 293.3 ps latency at the top, 22.3 ps at 210.6 ps in the partition, at SS | 18.8, 16.1 | 026 |
| clock skew, both levels' registers together (`make check-skew-top`) | | 47.7 ps, 312.4 to 360.1 ps at SS; 33.1 ps at FF | 28.6, 25.6 | 026 |
| memory test result | the failing SRAM named | each of 14 planted faults sets its own bit of MEMORY FAILS alone, on the RTL and the routed netlists (`make check-mbist`) | the same | 026 |

## Status

**Release 1.2 is commit 5132733.** `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of it, with an empty build folder, built both levels and
every hand-off view and ended **SIGNOFF PASS** under the release bars at
both levels: `rmx_lane_b` (29 checks passed) and `oeta_rmx` (31), the lock,
record, goals, the frozen ports, pins, pin order and outline against release
1.0's routed top, and the partition's run at the top included. Every
project check passed on its layouts (run 027). `signoff/pending` is empty.
Its layouts are byte for byte those of run 026 (RTL, flow and constraints of
commit 74f3dc6), whose figures the table and `runs/signoff.csv` give.

Release 1.2 against 1.1 (run 026 gives every figure):

* Each SRAM wrapper clocks its macro through a clock gate enabled by the
  chip enable, so a macro sees a clock edge only when it reads or writes:
  15.05 mW saved at the top and 14.78 mW in the partition, by the SRAM
  views. The SRAM views state the same clock energy whether the macro is
  enabled or not, so this saving is an estimate; a macro that draws little
  on its clock while deselected would make it smaller on silicon. Without
  it, the other means saved 6.2 mW, 8.2% of release 1.1's figure, short of
  the 7.7 mW that the goals need.
* 94 register gates in each lane and 20 in the top's own units, each open
  whenever its registers load or any synchronous reset of them is asserted
  (the memory test included), with `scan_en` as test enable: 3.54 mW at
  the top and 2.50 mW in the partition, registers and tree together. Every
  gated register matches the ungated RTL in every cycle of the bench's
  twelve runs (`make check-lockstep`, on the RTL), and the configuration
  reads back after each lane's memory test (`make check-config-reset`).
* Scan chains stitched in narrow columns cut the hold buffers on scan paths
  (run 025); lane A's placement by data flow was tried and not taken,
  because the timing-driven placement already follows the data flow.
* The flow keeps the top's 617 signal pins exactly where release 1.0's
  routed top has them, repairs slew with `scan_en` and `test_mode` freed
  from their case analysis, and repairs the partition's setup to 30 ps at
  global route so that flat timing keeps its margin.
* Cost: the tree is 32 ps longer and skew rose (35.6 ps at the top), and
  the top has 2,094 hold buffers (1,272 in 1.0), which draw 0.02 mW.

**Release 1.1 is commit 9bd097b** (run 023): release 1.0's layouts with an
ECO that adds MEMORY FAILS. **Release 1.0 is commit 1565f4a** (run 019).
Both were signed off under the release bars. Neither is built from this
checkout; each is rebuilt from its own commit, in a folder of its own:

    git worktree add ../oeta-rmx-1.0 1565f4a
    cd ../oeta-rmx-1.0 && make && make signoff SIGNOFF_FLAGS=--release

    git worktree add ../oeta-rmx-1.1 9bd097b
    cd ../oeta-rmx-1.1 && make && make signoff SIGNOFF_FLAGS=--release

At 1565f4a, `make` builds release 1.0's layouts and views under
`build/flow/`. At 9bd097b, `make` builds 1.0's layouts and then the ECO of
both levels with release 1.1's views under `build/eco/` (`make eco` builds
the ECO alone), and its `make signoff` signs off all four configurations.
`make last-release` here exports 1565f4a with `git archive` into
`build/release/1565f4a` and builds its routed top, which the top's frozen
check reads.

Open items and known weaknesses:

* Mutant survivors: in the partition the error gate's reset term (7), which
  changes no output, and one address bit of the memory test (9); in the top
  a read that clears counter 7 (9), the clamp on bit 19 of lane B's
  configuration read data (13), lane A's refusal term when an access is issued (93),
  bit 23 of counter 5 (94) and the reset value of lane A's write flag
  (100). No port shows any of them in the bench; run 026 gives each reason.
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
