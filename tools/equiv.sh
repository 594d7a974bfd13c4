#!/bin/sh
# Iasi-RIBS equivalence of the placed netlist to the RTL
set -e

# Work in the real folder, with the inputs one folder below, as eqcheck asks
work=$(realpath -m "$FLOW/equiv")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
libs="$SLOW_LIB $(for lib in $SRAM_LIBS; do realpath "$OLDPWD/$lib"; done)"

echo "equiv: writing the reference of the RTL"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
sources=$(for file in $RTL_FILES; do printf '%s ' "$OLDPWD/$file"; done)
gatesyn ref --top "$DESIGN_TOP" $lib_flags --ignore-assertions --findings in/ref.found -o in/ref.v $sources \
    > ref.log 2>&1

echo "equiv: writing the placed netlist"
printf 'read_db %s\nwrite_verilog %s\n' "$OLDPWD/$PLACED.odb" "$work/in/placed.v" > write_netlist.tcl
laypnr -exit -no_splash write_netlist.tcl > write_netlist.log 2>&1
cp -r "$OLDPWD/$FLOW/synth/stages" in/stages

# Scan flops compare with scan_en low; x in the reference may take any value
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_rx', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $FLOW_THREADS
log_file: 'equiv.log'
JOB

echo "equiv: proving the placed netlist against the RTL"
eqcheck --config job.yaml > equiv.out 2>&1 || { tail -5 equiv.out; exit 1; }
grep -o 'Verdict: [A-Z]* (exit [0-9]*)' equiv.out
