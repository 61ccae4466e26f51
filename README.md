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
Release 1.1 names the SRAM that fails each lane's memory test, as an ECO on
the routed layouts of release 1.0.

![oeta_rmx routed, release 1.1, 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

The table gives release 1.1's figures, from its ECO sign-off runs and the
project's checks on the ECO's layouts (run 021), which the release run 023
rebuilt byte for byte and passed again. Release 1.0's are in run 019.

| target | required | measured, release 1.1 | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, every mode | +57.5 ps top, +39.1 ps partition | 021 |
| hold at SS, TT and FF | met, every mode | +13.2 ps top, +11.7 ps partition, both at FF | 021 |
| flat timing across both levels | met | +33.4 ps setup at SS, +11.6 ps hold at FF, every mode, from parasitics extracted at each corner (`make check-flat-timing`) | 021 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | 021 |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,102 packets, on the RTL (`make check-latency`) | 021 |
| cells | about 52,000, about 20,000 in domain B | 52,011 in both levels by sign-off's count; synthesis gave 29,741 in the top and 22,290 in the partition | 021 |
| utilization | 54% | 54.3% flat: routed cells, taps and SRAMs of both levels over the core | 021 |
| die area | 44,000 to 45,000 um2 | 44,748 um2, 298.62 x 149.85 um | 021 |
| SLVT share | at most 32% of cells | 5.7% of 69,741 routed cells over both levels | 021 |
| unclamped nets out of domain B | 0 | 0 of 229 on the routed top (`make check-unclamped`) | 021 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the routed netlists in 41,113 cycles, with PCR restamps at a drift of each sign and link B checked after power returns (`make check-acceptance`) | 021 |
| static IR drop | 0.4% partition, 2.0% top | 0.30% VDD_B, 0.24% VSS in the partition; 1.42% VDD, 0.93% VDD_B, 1.22% VSS at the top, fed at the bumps | 021 |
| power, peak workload | | 75.7 mW, of which 35.9 mW in the partition; SRAMs as the limits state (estimate) | 021 |
| coverage | 90% of lines and branches | 99.8% and 99.8% top, 99.8% and 99.7% partition, with no exclusion | 021 |
| mutants | 85% | 96.7% top (control draw 90%), 93.3% partition (control 100%) | 021 |
| clock skew, each level's registers (sign-off) | | 18.8 ps at 261.8 ps mean latency at the top, 16.1 ps at 178.3 ps in the partition, at SS | 021 |
| clock skew, both levels' registers together (`make check-skew-top`) | | 28.6 ps, 283.0 to 311.7 ps at SS; 25.6 ps, 166.4 to 192.0 ps at FF; late arrivals with the 5% derate on estimated wires | 021 |
| memory test result | the failing SRAM named | each of 14 planted faults sets its own bit of MEMORY FAILS alone, on the RTL and the routed netlists (`make eco-checks`) | 021 |

## Status

**Release 1.1 is commit 9bd097b.** `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of it rebuilt release 1.0 and the ECO of both levels and
ended **SIGNOFF PASS** under the release bars for all four configurations:
`rmx_lane_b` (28 checks passed) and `oeta_rmx` (30) of release 1.0, and
`rmx_lane_b_eco` (30) and `oeta_rmx_eco` (31) of release 1.1, the lock,
record, frozen ports, pins, pin order, outline and placement, the goals and
the partition's run at the top included. Every project check passed on the
ECO's layouts (run 023). `signoff/pending` is empty. The ECO's layouts are
byte for byte those of run 021, whose figures `runs/signoff.csv` records.
The ECO is built by `make eco` from release 1.0's routed databases.

**Release 1.0 is commit 1565f4a** (run 019), signed off under the release
bars at both levels. `make` still rebuilds its layouts and views byte for
byte under `build/flow/`.

Release 1.1 against 1.0:

* Each lane has a read-only MEMORY FAILS register at the last word of its
  window (0x13FC for link A, 0x23FC for link B) with one sticky bit for each
  of its seven SRAMs, set by that SRAM's compare register and cleared when
  the lane's test starts or the lane resets (`doc/interface.rst`). No port
  changes.
* The RTL and testbench of 1.0 are frozen; the change is a patch in `eco/`,
  which make applies to a copy under `build/eco/source`. The testbench gains
  a `memory_fails` run.
* Each level gained the same 37 cells (8 scan flops and 29 gates) in free
  sites, and 1 and 36 repair buffers; no start cell moved, was removed or
  was resized. Eight flops joined chain 5 of the top and eight chain 6 of
  the partition (the top's chain 15). Routing was incremental. The plan's
  section Release 1.1 describes the stage, and run 021 gives the figures and
  a picture of where the new cells went.
* The partition's setup slack rose from +36.5 to +39.1 ps, because a new
  flop loads the clock leaf of its worst path's capture register; the top's
  setup and both levels' hold are those of 1.0.

Run 022 gives three checks mended against sign-off after reading 1.0: worst
paths, the read-back of every hand-off SDC file, and skew over both levels.
Run 020 finds that the top's 39 tracks of global route overflow were an
in-between count; the final global route had none.

Open items and known weaknesses:

* Mutant survivors: in the partition the clock model's negative-error flag
  (6) and one address bit of the memory test (9); in the top the clamp on
  one bit of lane B's configuration read data (12) and two register-window
  controls (91, 96). No port shows any of them; `runs/018` gives each
  reason.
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
  estimate; power and drop rest on the SRAM powers that the limits state,
  and the bump pads are taken as 16 um across.
* The timing models leave out the false path to `scan_out` and must be
  timed with a 5% cell derate.
* The three supply bumps of the switched rail over the north-east corner
  have no metal of this block below them, and the package must leave them
  unconnected to VDD.

## Use

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at the top and the
lock, design and bench checks of the partition, for release 1.0 and for
release 1.1's patched sources; both levels' flows through global placement
with their equivalence proofs; the floorplan check of each level and the
check of the bump map against the placed top; and the early sign-off of both
levels.

* `make` builds both levels of release 1.0 to GDS and every hand-off view
  under `build/flow/`, then release 1.1's under `build/eco/`
  (`doc/integration.rst` lists them with their paths and targets).
* `make eco` builds release 1.1 alone: the patched sources, their synthesis,
  the ECO stage of each level and its views; `make eco-equiv-lane_b` and
  `make eco-equiv-top` prove the ECO's netlists equal to the patched RTL.
* `make signoff` rebuilds what changed and runs the sign-off command on
  release 1.0's partition and top, then on release 1.1's
  (`signoff/rmx_lane_b_eco.toml`, `signoff/oeta_rmx_eco.toml`), and then
  `make eco-checks` on release 1.1's layouts. `SIGNOFF_FLAGS=--record` or
  `--release` passes to every run.
* `make checks` runs the project's own checks (`checks/`): unclamped nets, Vt
  mix, utilization, latency, throughput, the four-state reset check, the
  power-cycle simulation on the RTL, synthesized and routed netlists, flat
  timing from extracted parasitics, scan shift through every chain, the
  memory test of each lane with planted faults, and clock skew.
  `make check-cases` shows each of them failing on its bad input in
  `tests/cases/`. `make eco-checks` runs the same checks on release 1.1,
  with the memory test planting a fault in each of the 14 SRAMs and its bad
  inputs.
* `make worst-paths` lists the twenty worst setup paths at SS and hold paths
  at FF of each level, timed as sign-off times them, with the parasitics of
  the sign-off run in `WORST_SIGNOFF` (default `build/signoff`), which must
  have signed off the same layouts.
* `make handoff-sdc-readback` reads every hand-off SDC file back on the
  routed top; `make handoff` runs it.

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
| `eco/` | release 1.1's patches to the RTL, the testbench and the check benches |
| `designs/` | design descriptions of the partition and of release 1.1's levels for sign-off |
| `tests/` | benches of the project's own checks; `tests/cases/` holds their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, extraction, GDS, hand-off and ECO stages |
| `tools/` | the tools' command lines, hooks and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
