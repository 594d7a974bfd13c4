# Holdover fit of two entries against release 3.0

[tasks]
bmc
pdr

# Give up after 20 minutes
[options]
timeout 1200
bmc: mode bmc
bmc: depth 302
pdr: mode prove

[engines]
bmc: smtbmc z3
pdr: abc pdr

# Turn the clock gates into enables
[script]
read_slang --ignore-assertions --top ribs_select --top ribs_select_3_0 kit_cells.sv fit_cells.sv clock_gate.sv ribs_divider.sv ribs_select.sv ribs_divider_3_0.sv ribs_select_3_0.sv
read_slang --extern-modules --top fit_formal fit_formal.sv
hierarchy -top fit_formal
prep -flatten -top fit_formal
formalff -declockgate
opt_clean

[files]
tb/proofs/kit_cells.sv
tests/equiv/fit/fit_cells.sv
rtl/clock_gate.sv
rtl/ribs_divider.sv
rtl/ribs_select.sv
build/fit/miter/golden/ribs_divider_3_0.sv
build/fit/miter/golden/ribs_select_3_0.sv
tests/equiv/fit/fit_formal.sv
