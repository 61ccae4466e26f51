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

![oeta_rmx routed: the partition rmx_lane_b in the north-west under its VDD_B mesh, link A's lane in the south strip and its buffers in the east column](doc/pictures/oeta_rmx_routed.png)

![rmx_lane_b routed: its four buffers in two facing pairs, the other SRAMs between, ingest at the west edge](doc/pictures/rmx_lane_b_routed.png)

The pictures in `doc/pictures/` are written by `flow/picture.tcl` from the
routed DEFs of commit cb026b6's flow, reduced to a smaller width.

## Status

Both levels are signed off: the sign-off command ends **SIGNOFF PASS** for
`rmx_lane_b` in run 014 (the layout of commit 23f441c) and for `oeta_rmx` in
run 015 (the layout of commit cb026b6, with that partition inside). Their
figures are recorded in `runs/signoff.csv`, and `signoff/pending` is empty.
The project's own checks below ran on the same two layouts. `make` builds
every hand-off view that the integration notes list, for both levels: GDS,
routed database and DEF, final netlist and SPEF, and the partition's
abstract and Liberty views at the slow, typical and fast corners.

**RTL freeze** is declared on the RTL of commit b669ece, which every layout
and sign-off run above used. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Areas at freeze,
from the routed layouts:

| level | standard cells | SRAMs | cells at synthesis, routed | outline |
|---|---|---|---|---|
| `rmx_lane_b` | 4,071 um2 (taps 69 um2 more) | 6,743 um2, 7 macros | 22,211, 25,970 | 160.0 x 94.2 um |
| `oeta_rmx` without the partition | 6,276 um2 (taps 130 um2 more) | 6,743 um2, 7 macros | 29,709, 43,855 | core 297.54 x 148.77 um, die 298.62 x 149.85 um |

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, all modes | +50.1 ps top, +36.5 ps partition | 015, 014 |
| hold | met, all modes and corners | +7.7 ps top, +11.7 ps partition, both at FF | 015, 014 |
| flat timing across both levels | met | +32.8 ps setup at SS, +5.9 ps hold at FF, every mode (`make check-flat-timing`) | layouts of 015 |
| throughput | 106 Gb/s, 12 cycles a packet | 106.6 Gb/s, 12.000 cycles a packet | 015 |
| decision to first beat | fixed, at most 9 cycles | 8 for every one of 3,102 packets, on the RTL (`make check-latency`) | |
| cells | about 52,000, about 20,000 in domain B | 51,900 at synthesis: 29,709 in the top, 22,211 in the partition | 015, 014 |
| utilization | 54% | 54.3% flat, routed cells and SRAMs of both levels over the core (`make check-utilization`) | layouts of 015 |
| outline | about twice as wide as tall | core 297.5 x 148.8 um, fixed at RTL freeze | 015 |
| SLVT share | at most 32% of cells | 5.3% over both levels (`make check-vt`) | layouts of 015 |
| unclamped nets out of domain B | 0 | 0 of 229 on the routed top (`make check-unclamped`) | layouts of 015 |
| power-cycle simulation | link A bit for bit, no always-on flop unknown | passes on the RTL, the synthesized and the routed netlists (`make check-acceptance`) | layouts of 015 |
| scan shift | every chain | all 17 chains pass on the routed netlists (`make check-scan-shift`) | layouts of 015 |
| static IR drop | 0.4% partition, 2.0% top | 0.30% VDD_B, 0.24% VSS in the partition; 1.43% VDD, 0.93% VDD_B, 1.21% VSS at the top, fed at the bumps | 014, 012 |
| power, peak workload | | 75.6 mW, of which 35.9 mW in the partition; SRAMs as stated in the limits | 015, 014 |
| coverage | 90% of lines and branches | 99.8% and 99.8% top, 99.8% and 99.7% partition, with no exclusion | 015, 014 |
| mutants | 85% | 96.7% top (control draw 90%), 90.0% partition (control 100%) | 015, 014 |
| clock skew | | 15.2 ps at 261.6 ps of latency, port skew 5.8 ps, at SS (sign-off's clocks check) | 015 |

Open items and known weaknesses:

* The partition's mutant draw leaves three survivors: the clock model's
  negative-error flag (the inversion also reaches the flop's hold path and is
  undone before the drift is written), one CAM entry's clock-gate test enable
  (only test mode shows it, and the specification does not define gated
  registers after test-mode cycles) and one address bit of the memory test on
  the CAM's result SRAM (it only reorders the March test). The top's draw
  leaves the clamp on lane B's configuration read data and two
  register-window controls. None changed what the ports show in the bench's
  runs; `runs/014` and `runs/015` give the reasons.
* Flat timing reads the flow's parasitics, one set of RC rules for both
  corners and no via resistance, about 8% more capacitance than sign-off's
  extraction: its setup reads about 5 ps lower than sign-off's. Its port
  budgets take the mean clock arrival over the registers of both levels,
  which moves input hold at the top by 2 to 4 ps against the top's own
  sign-off.
* The top's equivalence job turns the checker's control rule off, because
  with two clocks it refuses synthesis's register hints; it demands plain
  clocks and clears instead, and leaves the crossings between `clk` and
  `pclk` to sign-off's crossing check.
* The scan shift simulation runs without delays, and samples each flop's
  state at eight points, so a swapped pair of flops that keeps a chain's
  length escapes it with a chance of about 1 in 256. Capture is not
  simulated.
* The power-cycle simulations restamp no PCR with a drift correction; the
  bench's `pcr` run covers drift on the RTL.
* Sign-off's DRC runs the deck on a sample of windows: 36 of 170 in the
  partition and 90 of 450 at the top.
* The SRAM views are typical only, so every path through an SRAM is an
  estimate; power and drop rest on the SRAM powers that the limits state,
  and the bump pads are taken as 16 um across.
* The three supply bumps of the switched rail over the north-east corner
  have no metal of this block below them, and the package must leave them
  unconnected to VDD.

## Use

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at the top and the
lock, design and bench checks of the partition; both levels' flows through
global placement, with their equivalence proofs, the floorplan check of each
level and the check that `signoff/oeta_rmx_bumps.toml` is the bump map of
the placed top; and the early sign-off of both levels. `make` builds both
levels to GDS, and `make signoff` runs every check of both levels, the
partition first. `make checks` runs the project's own checks (`checks/`):
unclamped nets, Vt mix, utilization, latency, throughput, the four-state
reset check, the power-cycle acceptance simulation on the RTL, the
synthesized and the routed netlists, flat timing of both routed levels in
every mode at SS and FF (`make check-flat-timing`) and the scan shift through
every chain (`make check-scan-shift`). `make check-cases` shows each of them
failing on its bad input in `tests/cases/`, and `make -f flow/flow.mk
equiv-top-faults` does the same for the top's equivalence job. The flow's
stages are in `flow/flow.mk`, and each redoes its work only when the content
of its inputs changes.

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
