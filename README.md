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

![oeta_rmx routed, 298.6 x 149.9 um: the partition in the north-west, link A's SRAMs along the south edge](doc/pictures/oeta_rmx_routed.png)

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, every mode | +57.5 ps top, +36.5 ps partition | 017 |
| hold at SS, TT and FF | met, every mode | +13.2 ps top, +11.7 ps partition, both at FF | 017 |
| flat timing across both levels | met | +30.9 ps setup at SS, +11.6 ps hold at FF, every mode, from parasitics extracted at each corner (`make check-flat-timing`) | 017 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | 017 |
| decision to first beat | fixed, at most 9 cycles | 8 for each of 3,102 packets, on the RTL (`make check-latency`) | 017 |
| cells | about 52,000, about 20,000 in domain B | 51,900 in both levels by sign-off's count; synthesis gave 29,709 in the top and 22,211 in the partition | 017 |
| utilization | 54% | 54.3% flat: routed cells, taps and SRAMs of both levels over the core | 017 |
| die area | 44,000 to 45,000 um2 | 44,748 um2, 298.62 x 149.85 um | 017 |
| SLVT share | at most 32% of cells | 5.7% of 69,630 routed cells over both levels | 017 |
| unclamped nets out of domain B | 0 | 0 of 229 on the routed top (`make check-unclamped`) | 017 |
| power-cycle simulation, 50,000 cycles at most | link A bit for bit, no always-on flop unknown | passes on the routed netlists in 41,113 cycles, with PCR restamps at a drift of each sign and link B checked after power returns (`make check-acceptance`) | 017 |
| static IR drop | 0.4% partition, 2.0% top | 0.30% VDD_B, 0.24% VSS in the partition; 1.42% VDD, 0.93% VDD_B, 1.22% VSS at the top, fed at the bumps | 017 |
| power, peak workload | | 75.7 mW, of which 35.9 mW in the partition; SRAMs as the limits state (estimate) | 017 |
| coverage | 90% of lines and branches | 99.8% and 99.8% top, 99.8% and 99.7% partition, with no exclusion | 017 |
| mutants | 85% | 96.7% top (control draw 90%), 93.3% partition (control 100%) | 017 |
| clock skew | | 18.9 ps at 261.8 ps of latency at the top, 16.0 ps at 178.1 ps in the partition, at SS | 017 |

## Status

**Release 1.0 is commit 1565f4a.** `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it ended **SIGNOFF PASS** under the release bars for
`rmx_lane_b` (28 checks passed) and for `oeta_rmx` (30 passed, the lock,
record, levels and goals included), and every project check passed (run
019). Its layouts and views are byte for byte those of run 017.

Both levels are signed off from one commit. `make signoff` on a clean
checkout of commit af50b92, with an empty build folder, rebuilt both levels
and every view and ended **SIGNOFF PASS** for `rmx_lane_b` and for
`oeta_rmx` (run 017, recorded in `runs/signoff.csv`), and every project
check passed on the same layouts. Every figure above comes from that run.
`signoff/pending` is empty. The partition's layout is byte for byte that of
run 014; the top's differs from run 015 by its SRAMs' clock taps (run 016).

RTL freeze stands on the RTL of commit b669ece; no RTL has changed since.
Run 018 gives the acceptance results, the scan, memory-test and mutant work,
and the hand-off views against the routed top.

Open items and known weaknesses:

* Mutant survivors: in the partition the clock model's negative-error flag
  (6) and one address bit of the memory test (9); in the top the clamp on
  one bit of lane B's configuration read data (12) and two register-window
  controls (91, 96). No port shows any of them; `runs/018` gives each
  reason.
* The memory test's STATUS names the failing lane, not the SRAM.
* Flat timing scales the nominal extraction by 10% up and down for SS and
  FF, an assumption, since the kit's rules hold one nominal model. Its port
  budgets count from the top register nearest the mean arrival of the top's
  registers, which may be another register than sign-off chooses.
* `make worst-paths` reads one path of the top 4.5 ps below sign-off's worst
  for the mode; the difference was not traced.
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
  timed with a 5% cell derate; the typical and fast SDC files were not read
  back on the layout.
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

* `make` builds both levels to GDS and every hand-off view
  (`doc/integration.rst` lists them with their paths and targets).
* `make signoff` rebuilds what changed, runs the sign-off command on the
  partition and then on the top, and then `make checks` on the same
  layouts. `SIGNOFF_FLAGS=--record` or `--release` passes to both runs.
* `make checks` runs the project's own checks (`checks/`): unclamped nets, Vt
  mix, utilization, latency, throughput, the four-state reset check, the
  power-cycle simulation on the RTL, synthesized and routed netlists, flat
  timing from extracted parasitics, scan shift through every chain, the
  memory test of each lane with planted faults, and clock skew.
  `make check-cases` shows each of them failing on its bad input in
  `tests/cases/`.
* `make worst-paths` lists the twenty worst setup paths at SS and hold paths
  at FF of each level after a sign-off run.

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
| `tests/` | benches of the project's own checks; `tests/cases/` holds their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, extraction, GDS and hand-off stages |
| `tools/` | the tools' command lines, hooks and the synthesis script |
| `checks/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the runs table and a record of each deciding run |
