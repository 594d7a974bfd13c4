include = "signoff/iasi_ribs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/iasi_ribs.v"
def = "build/route/final/iasi_ribs.def"
gds = "build/route/final/iasi_ribs.gds"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with behavioural models of their own, and run-time copies of their LEFs that give
# every input pin a gate area, so that the antenna check sees the nets into them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/route/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/route/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan is stitched into the placed netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan output gates are added by the layout flow after synthesis"

# SRAM pins held to the constraints' slew limit (layout flow)
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM views set 0.04 ns on address and mask pins, which no cell meets; the flow reads a copy without it, and constraints/common.sdc holds these pins to 1.5 ns"

# Lockup latches of the scan chains (layout flow)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits where a scan chain passes from one clock tree to the next; it is clocked by the tree that it leaves and holds that tree's last bit through the high phase, so the next tree may take it late in shift"

# Coverage items that no input reaches
[[coverage.exclude]]
module = "ribs_corr"
text = ["default: begin"]
reason = "the round state has three values in two bits, and reset and every transition keep it among them"

[[coverage.exclude]]
module = "ribs_select"
text = ["streak_next = streak_count == 4'hf ? 4'hf : streak_count + 4'd1;"]
reason = "HYST is at most 15, so the challenger is taken at a streak of 15 at the latest and the streak never saturates"
