024 Where release 1.1's power goes
===================================

Sign-off's power check alone was run again on release 1.1's routed layouts
(commit 9bd097b, the ECO's databases of run 023), each level with its own
output folder, and ``checks/power_units.py`` summed its per-instance table by
unit and by kind of cell. The commands were ``signoff run
signoff/rmx_lane_b_eco.toml --only power`` and the same for ``oeta_rmx_eco``
in a checkout of that commit, and ``make power-units`` on their output. The
tables came out equal to those of run 023, byte
for byte: 75.68 mW for the top with the partition and 35.91 mW for the
partition, at the typical corner on the workload run.

.. code-block:: text

   PASS  power        3 of 3 items passed, 354 s
   figures: power_mw=35.911
   figures: power_mw=75.68
   power_mw 75.680 mW is the table's sum with the limits' SRAM figures and the partition's own run

.. list-table:: Power by kind, mW
   :header-rows: 1

   * - kind
     - ``oeta_rmx`` without the partition
     - ``rmx_lane_b``
   * - SRAMs, fixed power of the limits
     - 12.40
     - 12.40
   * - SRAMs, their views (clock pin almost all)
     - 16.94
     - 16.96
   * - registers (sign-off's sequential group)
     - 6.15
     - 4.13
   * - clock tree and gates (clock group)
     - 3.04
     - 1.74
   * - placement buffers
     - 0.68
     - 0.17
   * - hold buffers
     - 0.06
     - 0.04
   * - port buffers
     - 0.07
     - 0.07
   * - other logic
     - 0.43
     - 0.40
   * - total
     - 39.77
     - 35.91

Internal power is 23.61 and 20.76 mW of the two tables, switching 2.82 and
1.83, leakage 0.94 and 0.92. Each SRAM view charges 1.345 pJ on each edge of
its clock pin, whatever its chip enable, which is 2.29 mW a macro and 32.0
mW for the fourteen. The fixed figures of the limits come on top of that.
The SRAMs therefore take 58.7 of the slice's 75.68 mW, and the logic outside
them 17.0 mW, 10.4 at the top and 6.6 in the partition.

.. list-table:: Power by unit, mW (buffers counted with the unit that they serve)
   :header-rows: 1

   * - unit
     - lane A (top)
     - lane B (partition)
   * - ingest
     - 0.96
     - 0.90
   * - CAM, its SRAM 2.42
     - 2.79
     - 2.77
   * - clock model, its SRAM 2.42
     - 3.12
     - 3.06
   * - queue, its five SRAMs 12.1
     - 13.65
     - 13.67
   * - lane select
     - 0.85
     - 0.84
   * - memory test
     - 0.04
     - 0.04
   * - lane's own registers
     - 0.43
     - 0.51
   * - clock tree
     - 3.02 (whole top)
     - 1.72
   * - scan-enable tree
     - under 0.001 (714 buffers)
     - under 0.001 (287)

The top's own units draw: registers 0.66, output stage 0.38, time count
0.19, APB 0.11, scheduler 0.02, and the link pin registers, clamps and
reset synchronizers 1.17 mW. Sixteen placement buffers carrying scan inputs
into the partition could not be given a unit (4 nW). Of the top's 10,660
buffers of run 016, 713 are the scan-enable tree's, which draws nothing on
the workload.

The plan had taken the SRAMs' 24.8 mW of the limits as all that they draw,
so that 50.9 mW would be logic and a 15% cut of it would do. The breakdown
shows 17.0 mW of logic, so a 7.7 mW cut out of logic would be 45%. The means
and their expected savings are in the specification's section "Release 1.2:
power recovery": gating each SRAM's clock by its chip enable (expected 15.1
and 14.8 mW), register clock gates (2.5 and 1.9 mW), placement of lane A by
data flow and scan order (under 0.3 mW).

The bad-input demonstration of the summing script: a table cut short fails
(``line 59696 does not parse``, exit 2), as do a table cut at a line end, a
missing file, another level's table, another run's report, a limits file
without SRAM figures and one row's total raised by 1 uW.
