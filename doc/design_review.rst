Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added cases
R1 to R4. Release 1.2's power plan was reviewed once more, before its RTL,
against the requirements and the plan alone: findings 14 to 17 and cases R5
to R16. Release 1.3's spare-cell plan had findings 18 to 22 before it was
written out, and the written plan was reviewed once, before its RTL,
against the requirements and the plan alone: cases R17 to R33. Release 1.4's
metal-only change had findings 23 to 28 before the plan's section was
written. The plan of release 1.5's speed grade had findings 29 to 32 before
its RTL. Of their tests, the locked testbench's 12 runs pass at 1.000 ns at
both levels on the frozen RTL of commit 2452543 (sign-off's bench, run 033),
and the rows that rest on the grade's layouts cite the sign-off run of run
034. Each row gives the failing case,
its severity, the fix, and the test or run that covers it. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Link B's pins lay along the partition, 24 to 93 um from any always-on
       site, so ``rxb_tready`` could be neither clamped nor registered next to
       its pin.
     - serious
     - An always-on strip at least 10 um wide between the partition and the
       west edge holds link B's pin registers and the ``rxb_tready`` clamp,
       with taps placed by script.
     - floorplan check in CI; unclamped-net count on the final netlist
   * - 2
     - Each lane tested lateness against its own copy of the time count, and
       the count could step between the test and the decision, so a head on
       time at the test left late and the lanes judged at different instants.
     - serious
     - One slot sample *S*\ :sub:`k` per slot, delivered to both lanes in the
       same cycle; the reference is delayed so that it equals the sample at
       departure (specification, Time reference).
     - bench run ``test=overload``: deadlines that expire on tick boundaries,
       compared with the model bit for bit
   * - 3
     - Beat 0 was written before the CAM result, and the descriptor carried
       only the program, so two PIDs of one program could not get different
       output PIDs.
     - serious
     - Ingest holds beat 0 during the lookup and writes it with the output
       PID; the descriptor keeps a link word and a packet word.
     - bench run ``test=remap``
   * - 4
     - A registered ``scan_en`` or isolate shifted with the chains, so the
       partition captured functional data on alternate shift cycles and its
       scan outputs were clamped half the time.
     - serious
     - Clocks, ``scan_en``, ``test_mode``, the scan ports and the clamps'
       ``b_isolate`` are never registered; shift mode holds ``b_isolate`` at
       0.
     - scan shift simulation through every chain on the routed netlists
       (``make check-scan-shift``): all 17 chains shift at every cycle, the
       partition's through their clamps, and every flop of each chain is
       told apart by its own 32-shift window
   * - 5
     - The first PCR after reset read unwritten clock state and wrote an
       unknown drift, which reached the always-on restamp register.
     - serious
     - A count per program, cleared by reset, isolation, a discontinuity and
       an out-of-range step; drift 0 until two PCRs; every SRAM word is
       guarded by a reset-cleared flop.
     - bench run ``test=pcr``; four-state check after reset and the
       power-cycle simulation (``make check-four-state check-acceptance``),
       on the RTL, the synthesized and the routed netlists, with restamps at
       a drift of each sign across the power cycle
   * - 6
     - A lane-B read that met isolation lost its completion strobe, so
       ``pready`` never rose, or returned 0 with OKAY; a write just after
       isolation was lost with OKAY.
     - serious
     - Lane reads return at a fixed latency with no strobe; PSLVERR when the
       registered isolation was 1 in any cycle from 16 cycles before the
       lane access until its data returns.
     - bench run ``test=isolate_apb``: accesses at every cycle offset around
       both isolation edges
   * - 7
     - A program's only packet granted in the slot in which a new packet
       joined: the grant read the old link word and the new packet was lost
       with its slot.
     - serious
     - Joins (cycle 2) and removals (cycles 4 and 6) take fixed cycles of the
       slot, and each removal reads the link word after the join wrote it.
     - bench run ``test=join``: the join swept over every cycle of a slot,
       with grants and with late drops; free-slot count at the end of every
       run
   * - 8
     - The restamp multiply and modulo-300 add came after the decision, which
       left *L* = 9 with nothing for the 100 um from the seam to the east
       edge.
     - minor
     - The lane forms the offset as quotient and remainder by 300 before the
       reads begin; only the add is in the beat-0 path; *L* = 8.
     - bench departure-cycle comparison in every run; latency check
       (``make check-latency``): 8 cycles for every packet
   * - 9
     - The IR-drop split gave the partition 0.7%, most of it unused, and the
       thin M8 and M9 mesh at the top too little.
     - minor
     - 0.4% in the partition and 2.0% at the top.
     - sign-off ir at both levels, the top fed at the bumps: 0.30% in the
       partition, 1.43%, 0.93% and 1.21% on VDD, VDD_B and VSS at the top
       (runs 011 and 012)
   * - 10
     - Bump columns at x = 20 + 40 *k* put a bump on the seam, touching VDD
       and VDD_B straps.
     - minor
     - The bump grid's offset puts every seam midway between bump rows or
       columns.
     - the bump map of ``flow/bumps.py``, held against the placed layout in
       CI; routing and LVS shorts at the top
   * - 11
     - Link A's buffers at R0 or MY put their read pins 88 um from the output
       stage; the default 10 um halo did not fit 84 um macros in the
       partition.
     - minor
     - Orientations chosen by data flow with the pin edge vertical; halos
       of about 2 um at core and partition edges.
     - floorplan check in CI; placed timing of the read paths
   * - 12
     - CAM entries behind a write-enabled clock gate never saw reset, and an
       isolate copy that reset to 0 reported an unpowered lane as on.
     - minor
     - Clock gates are open during reset; the isolate copy resets to 1.
     - four-state check after reset (``make check-four-state``), on the RTL
       and the synthesized netlists
   * - 13
     - The locked cell ceilings are twice each level's estimate.
     - minor
     - None: deliberate, because synthesis settings alone move the count by
       half; the project counts cells at every synthesis.
     - cell counts in the runs table
   * - R1
     - Supply bumps over the always-on north-east corner lie in the block's
       northern part, which the package gives the switched rail; declaring
       them VDD shorts the two supplies on the real package.
     - serious
     - No supply bump over the northern part carries VDD. The always-on
       north-east corner is fed from the southern VDD bumps through M8 and
       M9, and static drop is checked with those sources alone.
     - sign-off ir at the top with the package's bump map: VDD 1.43%, worst
       in the north-east corner (run 012)
   * - R2
     - A packet that joined while its program's only packet was dropped as
       late was written into the dropped packet's link word and lost, with
       its slot.
     - serious
     - The same fixed order as finding 7 covers drops: the drop reads the
       link word in cycle 4, after the join in cycle 2.
     - bench run ``test=join`` (drop half)
   * - R3
     - ``b_isolate`` had no input delay, so its edge could clamp some bits of
       link B's offer and not others in the capturing cycle.
     - serious
     - ``b_isolate`` has a 0.300 ns input delay in mode ``func``, without case
       analysis, and is timed through every clamp; the interface document
       states it for the power controller.
     - sign-off timing in mode ``func``; bench run ``test=isolate``
   * - R4
     - A ``clk`` reset alone during an APB access with a toggle handshake
       completed a write that never happened, or repeated the last one.
     - serious
     - Four-phase handshake; each side sees the other's reset; PSLVERR while
       ``clk`` is in reset; the ``clk`` side serves a request only after
       seeing it low.
     - bench runs ``test=reset_core`` and ``test=reset_apb``
   * - 14
     - A register gate with ``test_mode`` as its test enable loads in the six
       cycles in which the register run holds ``test_mode`` at 1, so every
       lane A key reads lane B's word.
     - serious
     - New gates take ``scan_en`` as their test enable; the CAM key gates
       keep ``test_mode``; the interface describes what each opens.
     - bench run ``test=registers`` on the RTL and the netlists (sign-off's
       bench and gatesim)
   * - 15
     - A configuration flop gated open by the domain reset alone keeps its
       value through a memory test, so a program reads 0x8000_0000 after the
       test where 0 is specified.
     - serious
     - A gate is open whenever any synchronous reset of its registers is
       asserted: in a lane the lane reset, which includes the memory test.
     - ``make check-config-reset`` on the RTL and the routed netlists; two
       bad inputs fail it (``make check-config-reset-cases``)
   * - 16
     - With the partition held at 35.91 mW the top's own logic would have to
       lose 28%, though both lanes are one module.
     - moderate
     - Goals at both levels: at most 32.3 mW for the partition and 68.0 mW
       for the top.
     - sign-off goals ``power_mw`` at both levels
   * - 17
     - 7.7 mW is more than the register clock gates can save, and the
       placement buffers cannot be removed at this floorplan.
     - serious
     - The breakdown by group and unit first (run 024); it showed 32.0 mW of
       SRAM clock-pin energy charged in idle cycles, which the SRAM clock
       gates remove; register gates, data-flow placement of lane A and scan
       order come on top.
     - run 024 and the before-and-after tables of run 026
   * - R5
     - A gate over registers that load under different conditions (the 64
       result written flags, the 24 configured flags, a program's head and
       tail) opens for one of them, and the others, without a hold branch,
       take their data input instead of holding.
     - serious
     - A register drops its hold branch only where its own load condition
       with its resets equals the gate's enable; otherwise it keeps it or the
       gate is split.
     - lockstep simulation of every gated register against the ungated RTL
       over the testbench's runs; the locked testbench
   * - R6
     - 80% of the expected saving rests on the SRAM views' clock energy,
       which a real macro may not draw while deselected; without it the means
       save about 6%.
     - serious
     - The savings are marked as estimates and the plan and README say that
       the goal is met as sign-off measures it, with the SRAM views as they
       stand.
     - run 026: power by unit, and each SRAM's clock power against its
       chip-enable duty; README
   * - R7
     - The workload run's SRAM duty is below the peak's, because sign-off
       averages over the whole run, configuration included.
     - moderate
     - The plan states that sign-off's figure is the whole run's average and
       gives the saving in the measurement window too (about 13 mW a lane).
     - plan, section Release 1.2
   * - R8
     - Gate enables in lane B could come from partition inputs (the lane
       reset, configuration accesses, counted events) and so lose the port
       budget to the gate's earlier clock.
     - moderate
     - None needed: every functional port of the partition is registered on
       both sides, so every enable comes from the lane's entry registers, and
       the top counts link B's events from its own registers after the
       clamps.
     - sign-off timing and the unclamped-net count at the top
   * - R9
     - An SRAM gate in place of the SRAM clock buffer is slower, so the SRAM
       clock pins arrive later, hold buffers at SRAM inputs return and the
       chip enable loses time to the gate.
     - moderate
     - SRAM gates stay out of the tree build; their clock-pin arrivals and
       the hold buffers at SRAM inputs are reported against 1.1's, and a gate
       is moved one tree level up where a pin falls outside.
     - ``make check-skew-top``, ``check-skew-lane_b``; SRAM arrivals and hold
       buffers at SRAM inputs in run 026
   * - R10
     - Gating the APB bridge's command register on the ``clk`` side removes
       the hold multiplexer that qualifies the crossing from ``pclk``.
     - moderate
     - The bridge's ``clk``-side command and acknowledge registers stay
       ungated.
     - sign-off's crossings check
   * - R11
     - Rebuilding releases 1.0 and 1.1 from their commits rather than from
       the current checkout drops their sign-off configurations from ``make
       signoff``.
     - minor
     - None: release 1.2 is a new base, and the README says how 1.0 and 1.1
       are rebuilt from their commits; ``make last-release`` rebuilds 1.0's
       top for the frozen check.
     - ``make last-release`` in ``make signoff``
   * - R12
     - A gate whose reset term is the core reset alone stays shut for a
       register cleared by the ``clk`` copy of ``presetn``.
     - minor
     - Each gate's reset term is the resets of its own registers.
     - bench run ``test=reset_apb``; lockstep simulation
   * - R13
     - The register-gate savings used the top's 0.86 uW a flop for the
       partition too, and include data switching.
     - minor
     - 0.80 uW in the partition; both marked as upper bounds.
     - plan, section Release 1.2
   * - R14
     - The specification's Resets and Clocking sections still said that every
       gate opens in reset and that the test enable is ``test_mode``.
     - minor
     - Both sections describe the 1.2 gates.
     - specification
   * - R15
     - An SRAM gate that never closes changes only power, so no functional
       test or mutant run sees it.
     - minor
     - The SRAM models report a clock edge with the chip enable low as an
       error, except in scan shift simulations.
     - the locked testbench on the RTL and the netlists
   * - R16
     - With unknown gate latches at power-up, domain B would need a second
       cycle before isolation ends.
     - minor
     - None needed: the power sequence already holds ``b_isolate`` for 16
       cycles after VDD_B is back.
     - ``make check-acceptance`` (power-cycle netlist simulation)
   * - 18
     - A revision bit wired to its tie-low cell, with the pair's tie-high
       driving nothing: synthesis removes the unloaded half and folds the bit
       into the read path, so a metal change finds no cell to move to, while
       equivalence, the testbench and sign-off all pass.
     - serious
     - Keep attributes on the sixteen tie cells and their nets, the pairs
       placed side by side and fixed by the floorplan, dont_touch through the
       layout.
     - ``make check-spares`` on the final netlists and DEF; it fails on a
       netlist with bit 3 folded to a constant (``make check-spares-cases``)
   * - 19
     - A spare flop with D tied low behind a gate whose enable is tied low
       never sees a clock edge, so it stays unknown and the power-cycle
       netlist simulation fails.
     - serious
     - Each spare gate's enable is its domain's reset (active high), so the
       spare flops clear at every reset and stay quiet in function.
     - four-state reset check and power-cycle netlist simulation on the
       routed netlists (``make check-acceptance``)
   * - 20
     - A dont_touch spare clock gate or flop stops the tree builder, which
       reconnects every sink, and blocks the repair of the ``scan_en`` tree.
     - moderate
     - Only the combinational spares, the tie cells and the enable buffers
       are dont_touch; the spare check confirms every spare after each stage.
     - spare check after each layout stage; sign-off's electrical check
   * - 21
     - A later fix that needs a flag out of domain B has no port, and gates
       from a seam group would clamp logically but fail the unclamped-net
       count.
     - serious
     - Four spare outputs of ``rmx_lane_b``, each through its own bit of
       ``u_clamp_spare``, and four spare inputs, all tied low now.
     - unclamped-net check; the partition's interface table; the spare
       check's crossing lines
   * - 22
     - A 30 um reach over a sparse grid holds about two groups, and every
       spare flop on ``clk`` leaves a fix in the APB unit without a flop.
     - moderate
     - Larger groups with AOI21, OAI21, three-input gates and a delay cell, a
       denser grid where changes are likeliest (four groups within 30 um),
       and one ``pclk`` group by the APB unit in the ``pclk`` chain.
     - the spare check's groups per unit
   * - R17
     - A reused spare flop whose D takes data with no reset (an SRAM read,
       the time reference) loads unknown data during reset and can carry it
       into always-on logic after domain B returns.
     - serious
     - The recipe for a flop gates its D low by the reset (an ``INV`` and a
       ``NOR2`` of the group), so it still clears at every reset.
     - plan, Using the spares; the metal-only trial keeps the base's reset
       behaviour (no spare flop is used there)
   * - R18
     - The partition's spare gates on the lane's internal reset would hold a
       reused flop at 0 through the whole memory test.
     - moderate
     - The partition's enable is domain B's reset (the port ``rst``), which
       the memory test does not assert.
     - spare check: each gate's enable traced to ``rst``
   * - R19
     - Release 1.1's change sits by the compare registers along the whole
       lane, not in one place, so four groups by the memory test do not
       hold it.
     - moderate
     - The plan counts the groups along each lane (about 16 and 12) against
       what the change needs; the lattice covers every compare register.
     - not covered by a test: no replay of the change on the spares was made
   * - R20
     - The spare ports could land between the partition's buffers, far from
       any logic, with no budget for a fix across them.
     - moderate
     - The ports stand on the south edge 5 to 35 um from the west corner and
       take the 588 ps port budget of the other functional ports.
     - partition floorplan; sign-off's timing of the ports
   * - R21
     - One tie cell drives 39 pins of its group; a fanout limit would fail
       every tie net.
     - minor
     - None needed: the limits set no fanout limit and the tie has no load
       limit in the library; the tie nets are dont_touch.
     - sign-off's electrical check
   * - R22
     - Sign-off's view of open outputs, unloaded inputs and constant ports
       was not established.
     - moderate
     - Sign-off runs on the placed layouts (``--early``) and on the final
       ones; any construct it refuses is changed, not waived.
     - CI's early sign-off runs; run record of release 1.3
   * - R23
     - The routed netlists carry spare flops and gates that the RTL lacks.
     - moderate
     - Spares are inserted in the placement stage, which CI's equivalence
       jobs read, with ``scan_en`` held at 0; the spare flops reach only the
       chains.
     - ``make equiv-lane_b equiv-top`` in CI; sign-off's equivalence check
   * - R24
     - The RTL-only spare logic (enable buffers, spare crossings, the unused
       revision halves) cannot be observed by the locked testbench, so
       mutants there survive.
     - minor
     - None in the design: survivors are listed with their reason in the
       run record; the testbench stays as locked.
     - mutant run of release 1.3
   * - R25
     - The revision cells, kept in synthesis and fixed in placement, could
       still be replaced or buffered by repair.
     - minor
     - The sixteen cells and their output nets are dont_touch from the
       floorplan on.
     - spare check after each stage
   * - R26
     - The polarity of the top's enable was not stated, and an inverted
       enable would leave the spare flops unknown through reset.
     - minor
     - Every enable is the active-high reset; the check traces polarity.
     - spare check; four-state reset check
   * - R27
     - The spares' power was put at 30 uW, below the clock pins' own figure.
     - minor
     - About 0.1 mW over both levels, against the 0.36 and 0.26 mW between
       release 1.2 and the goals.
     - sign-off's power at both levels against run 026
   * - R28
     - The cell-area target had two definitions.
     - minor
     - The goal is release 1.2's area plus the spares as built; 6,238 and
       4,117 um2 bound it.
     - sign-off's goals
   * - R29
     - The distance to a group had no end point.
     - minor
     - The group's mean position; groups are inserted as one cluster each.
     - spare check
   * - R30
     - Three failing inputs are too few for the check.
     - minor
     - More bad inputs as time allows; those not made are listed.
     - ``make check-spares-cases``
   * - R31
     - The chain lengths grow and were not stated.
     - minor
     - The specification's Test section gives them.
     - scan shift simulation through every chain
   * - R32
     - The 15 ps for a 30 um ECO wire leaves out its x1 driver.
     - minor
     - The figure is restated with the driver, as an estimate.
     - metal-only trial
   * - R33
     - Names whose index follows a kind ending in a digit read ambiguously
       (``aoi211``).
     - minor
     - ``<group>_<kind>_<i>``; domain and clock come from connections.
     - spare check
   * - 23
     - The testbench builds header byte 1 with three random upper bits, so
       half its packets carry the error indicator; with the drop the
       workload sends about one packet a slot against one a slot received,
       shows null slots and about 103 Gb/s, and directed runs lose packets
       at random.
     - serious
     - The testbench patch clears bit 7 in every built packet with the same
       random draw, and adds indicator packets on both links to the framing
       run, the first packet after a reset and a PCR packet among them.
     - the patched testbench's workload (no null slot, 12.000 cycles a
       packet) and ``+test=framing`` on the patched RTL (sign-off's bench of
       the ECO configurations) and on both routed ECO netlists together
       (``make check-bench-routed``), run 030
   * - 24
     - The STATUS select alone is true for every address ending in 0x0C, so
       an OR there returns lane words 0x100C and 0x200C with bit 1 set and
       OKAY, and loads bit 1 during reset; a clear without the top space
       lets a write to 0x2008 clear the bit.
     - serious
     - The bit joins the read path inside the top-space, read and reset
       terms; the clear is issue, write, top space, word 2 and data bit 2.
     - sign-off's equivalence and rtl checks of both ECO configurations;
       ``+test=registers`` reads 0x000C, 0x100C, 0x200C and other words
       ending in 0x0C with the bit set and clear, and writes with bit 2 to
       0x1008, 0x2008 and other words that must not clear it; the unit
       testbench of STATUS[1] (``make check-power-lost``)
   * - 25
     - The rerun checks compile the locked testbench and model and expect
       ID 0x524D5801, so every check fails on the ECO's layouts for the
       wrong reason.
     - serious
     - Testbench, model and expected revision are parameters of the checks:
       the locked ones and 0x01 for release 1.3, the patched ones and 0x02
       for the ECO.
     - the project's checks on both builds in ``make signoff``
       (``CHECK_SOURCE``, ``CHECK_REVISION``); with 0x02 on release 1.3's
       source the memory-test, configuration and acceptance benches fail
       on the ID
   * - 26
     - The pclk group beside the APB unit can lie within 30 um of the
       register block, and a sticky flop taken from it would capture clk
       terms with no synchronizer.
     - serious
     - The flop comes from a clk group.
     - sign-off's crossing check on the ECO top; the spare check holds the
       used flop to a ``clk`` group's gate (``spare_top_44``, 5.0 um from
       ``u_regs.read_data[1]``)
   * - 27
     - No slack condition was set for the indicator's insertion point; the
       spare gates and 30 um of wire cost about 60 ps at SS.
     - moderate
     - About 80 ps of base slack at the top and 95 ps in the partition,
       else a registered indicator one stage later; the framing registers
       have 414 ps or more.
     - base and ECO slack at the points in run 030; sign-off timing and
       flat timing of both ECO levels
   * - 28
     - A STATUS[1] defined by the lane's reset, which lags the registered
       isolation by two cycles, lets a clear just after isolation succeed
       while the lane is still in reset.
     - moderate
     - The bit is set and its clear refused by the registered isolation.
     - ``+test=isolate_apb`` sweeps the clear across the end of isolation
       in 85 steps: 22 must leave the bit set, 23 must clear it, and 40 near
       the edge may do either; the unit testbench of STATUS[1] issues the
       clear in each cycle from 3 before to 3 after the registered
       isolation falls and checks each exactly
   * - 29
     - A latency of 9 fails the locked testbench. Its model places the slot
       grid 13 cycles before the first ``tx_tvalid``, so with the first beat
       in *s*\ :sub:`k` + 14 it takes the slot sample a cycle after the
       RTL. With the count stepping once in 31.5 cycles in the testbench,
       about 6% of restamps and the lateness calls on tick edges differ, and
       counter reads and isolation edges land a cycle off. The reference
       delay of 20 would also give the time path a hold start of 16, which
       its 4-bit counter truncates to 0.
     - serious
     - *L* stays 8 and every slot cycle of the interface stays; the cuts are
       made inside them.
     - the locked testbench's 12 runs at 1.000 ns, passing at both levels
       on the frozen RTL (sign-off's bench, run 033); the latency check
       (``make check-latency``), 8 cycles for each of 3,102 packets, and
       the testbench on the routed netlists of both levels (run 034).
   * - 30
     - The cuts are bounded by the fixed slot cycles, not by the loop. The
       loop is idle in cycles 8 to 11, but the slot sample reaches the lane
       only at *s*\ :sub:`k`, the offer must be at the port in
       *s*\ :sub:`k` + 3 and the offset from *s*\ :sub:`k` + 11, and the
       restamp already has a register in every cycle from 3 to 10. A stage
       added to its products puts the offset on the port in
       *s*\ :sub:`k` + 12, after beat 0 has taken it, so the packet leaves
       with the previous slot's offset.
     - serious
     - The plan states the fixed cycles as the limits of the cuts. The head
       order within each group, which needs no sample, is formed in cycles
       10 and 11 of the slot before. The restamp keeps its stages and
       release 1.4's products, whose worst endpoint is above the 20 ps
       margin at placement after the other cuts (run 033). Placement and
       threshold voltage carry the rest.
     - ``+test=pcr`` and ``+test=workload`` of the locked testbench at
       1.000 ns, passing at both levels on the frozen RTL (sign-off's
       bench, run 033); run 032's failing-endpoint table and the same table
       after the cuts (``make failing-endpoints`` at commit 2452543, run
       033); sign-off's timing of the routed levels, +50.6 ps at the top
       and +98.8 ps in the partition at SS (run 034).
   * - 31
     - The functional constraints of both levels hold ``scan_in`` (and the
       partition's ``scan_out``) to the 5 ns shift budget over a setup
       multicycle of 5 core cycles. That left 880 ps before the uncertainty
       at 1.176 ns and leaves nothing at 1.000 ns, so every ``clk`` chain
       port fails by its uncertainty, wire and setup in the functional modes
       of both levels.
     - serious
     - The multicycle counts follow the period, int(5 ns / period) + 1 for
       setup and one less for hold (6 and 5 at 1.000 ns), with the written
       reason kept; shift mode is unchanged.
     - sign-off's timing of the functional modes at both levels at
       1.000 ns (``func`` and ``func_b_off`` at the top, ``func`` in the
       partition), passing with the chain ports timed (run 034)
   * - 32
     - The plan's power targets of 44.0 and 20.5 mW were looser than their
       own rule: release 1.4's 39.73 and 18.76 mW, less the fixed SRAM power
       of 24.8 and 12.4 mW, scaled by 1.176 with 5% more, give 43.2 and
       20.3 mW, and 44.0 mW would leave the top's own logic about 10% over
       frequency scaling.
     - moderate
     - The targets are 43.2 and 20.3 mW, with their basis stated in the
       specification (section Release 1.5).
     - sign-off's ``power_mw`` goals at both levels on the workload run at
       1.000 ns: 41.47 and 19.36 mW, passing (run 034)
