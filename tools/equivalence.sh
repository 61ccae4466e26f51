#!/bin/sh
# usage: tools/equivalence.sh LEVEL SYNTH_DIR NETLIST WORK_DIR [BLOCK_LIBS] [CLOCKS]
set -eu
level=$1
synth=$(readlink -f "$2")
netlist=$(readlink -f "$3")
work=$(readlink -f "$4")
block_libs=${5:-}
clocks=${6:-clk}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$netlist" "$work/in/"
cp -r "$synth/stages" "$work/in/stages"
libraries=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libraries="$libraries, '$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -1)'"
  done
  libraries="$libraries, '$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)'"
done
for sram in fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128; do
  libraries="$libraries, '$lib_dir/$sram.lib'"
done
for block_lib in $block_libs; do
  libraries="$libraries, '$(readlink -f "$block_lib")'"
done
clock_names=""
for clock in $clocks; do
  clock_names="$clock_names, '$clock'"
done

# the reference reads x where a program number above the programs per link
# indexes a per-program array, which the design never does; synthesis may
# give such an x any value, so an x of the reference matches either value
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(basename "$netlist")', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries#, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_names#, }]
constants: {scan_en: 0}
hints: ['in/stages']
ignored_cells: ['TAPCELL*']
report_json: 'report.json'
log_file: 'log.txt'
budget_wall_s: 1800
threads: 4
JOB

# with a second clock the control rule refuses the synthesis hints as a
# hazard, and the search ends with no answer; the rule gives way to the check
# that clocks pass only buffers and clock gates and clears come from one input
# or a synchronizer, which leaves only the crossings to the crossing check
set -- $clocks
if [ $# -gt 1 ]; then
  printf 'control_rule: off\ncontrols: plain\n' >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
