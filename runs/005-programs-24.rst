005 Both levels at 24 programs a link
=====================================

The first synthesis at 32 programs a link (runs 001 to 004) gave 25,803 cells
in ``rmx_lane_b`` and about 59,000 in all, against a plan of about 52,000.
``PROGRAMS_PER_LINK`` was set to 24, the lowest setting the architecture
accepts, and the memory test's compare was split into one register per SRAM,
which removes the path to ``u_lane_a.u_mbist.fail`` that run 003 found. Both
levels were synthesized and placed again with the flow of run 004
(``make -f flow/flow.mk place-lane_b views-lane_b place-top``), at SS with 5%
derates, 10% on the SRAMs, 35 ps uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - registers
     - placed WNS
     - TNS
     - hold
     - utilization
   * - ``rmx_lane_b``
     - 22,230
     - 5,066
     - +0.4 ps
     - 0
     - -5.9 ps
     - 72.2% of its own core
   * - ``oeta_rmx`` (partition as one cell)
     - 29,406
     - 7,115
     - -31.9 ps
     - -1,322 ps
     - -5.6 ps
     - 57.0% flat

In all the two levels hold 51,635 cells, 29,405 in the always-on domain and
22,230 in domain B, which is 11% over the planned 20,000 at the lowest
accepted setting.

The worst paths at the top run from ``u_lane_a.slot_sample_entry`` to
``u_lane_a.u_select.pair_key``: each bit of the slot sample feeds the key
subtract of all 24 programs, and placement put five slew buffers (about
270 ps) on that fan-out before a ripple subtract of full adders. A copy of
the slot-sample register for each group of programs would shorten it; it is
within the placement target (-60 ps) and is left for the timing work after
the clock tree. Hold is not repaired at this stage.
