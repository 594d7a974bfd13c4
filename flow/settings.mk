# Iasi-RIBS flow settings for make

FLOW := build/flow
DESIGN_TOP := iasi_ribs
# Four threads leave room for a sign-off or bench run beside the layout, and the layout repeats
# exactly at a fixed count.
FLOW_THREADS := 4

# Kit views, the slow corner for synthesis and placement
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)

# The SRAMs have a typical view only; the flow reads a run-time copy of it.
SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW)/lib/$(sram)_TT_1p8V_25C.lib)

# Constraints, and the speed grade at which the layout stages read them
GRADE_SETTINGS := flow/settings/grade.mk
include $(GRADE_SETTINGS)
FUNC_SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
