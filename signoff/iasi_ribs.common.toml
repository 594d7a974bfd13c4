# Iasi-RIBS sign-off settings shared by both speed grades

patience = 4

[files]
synth = "build/flow/synth/iasi_ribs.v"
def = "build/route/final/iasi_ribs.def"
gds = "build/route/final/iasi_ribs.gds"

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

# SRAM pins whose kit view writes a slew index point as their limit (layout flow)
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the kit's SRAM views write 0.04 ns on the address and mask pins, the last point of a slew index over which every table is flat, so the views model no slew dependence and no cell meets it; the macros' own limit is the views' default of 0.5 ns, which the flow's run-time views state on every SRAM input pin and repair meets, and the project's clock report holds every SRAM input pin to it at ss, tt and ff"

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

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only htrans[1] (a transfer, against IDLE or BUSY) is read"

# Asynchronous crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_div2_bridge.acknowledge", "u_ahb.u_div2_bridge.request", "u_ahb.u_div4_bridge.acknowledge", "u_ahb.u_div4_bridge.request", "u_ingest.u_fifo.read_gray", "u_ingest.u_fifo.write_gray"]
reason = "four-phase bridge request and acknowledge between hclk and the divided clocks, and the Gray-coded FIFO pointers between clk_rx and clk_div2, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.core_gray"]
reason = "Gray code of core_time, a clk_core register one cycle behind the count that changes in one bit a cycle, into a two-flop synchronizer on clk_rx for each bit; the delay to the first stages is bounded by one clk_core period, so the second stages hold one of two adjacent counts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_clkgen.u_rst_rx_sync.stage1", "u_clkgen.u_rst_rx_sync.stage2"]
reason = "rst_rx_n asserts asynchronously on clk_rx and is released through a synchronizer there"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_clkgen.u_rst_rx_div2_sync.stage1"]
reason = "rst_rx_n is the data of a two-flop synchronizer on clk_div2, which clears the FIFO's read side and the window fill on clk_div2 edges in both directions, since they feed the full flag, the buffer macros and the window time, which this reset leaves alone"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_hclk_n"]
to = ["u_clkgen.u_rst_hclk_sync.stage1", "u_clkgen.u_rst_hclk_sync.stage2"]
reason = "rst_hclk_n asserts asynchronously and is released through a synchronizer on hclk. The AHB slave's state and the bridges' requests take the synchronizer's output as data and clear on hclk edges, because they open the gates of the bridges' held registers, which the reset leaves alone"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clkgen.u_rst_core_rx_sync.stage1", "u_clkgen.u_rst_core_rx_sync.stage2", "u_clkgen.u_rst_core_sync.stage1", "u_clkgen.u_rst_core_sync.stage2", "u_clkgen.u_rst_div2_sync.stage*", "u_clkgen.u_rst_div4_sync.stage*", "u_clkgen.u_rst_rx_div2_sync.stage*"]
reason = "rst_core_n asserts asynchronously on every core-domain register but the divider and the memory ports' logic, and is released through synchronizers on clk_core, clk_div2, clk_div4 and, for the FIFO's write side, clk_rx. It also clears the clk_div2 synchronizer of rst_rx_n, whose output then holds the FIFO's read side and the window fill in reset with the rest of clk_div2. On clk_rx it clears the write pointer and the settling count between edges, which can cut the write of a FIFO word, but the FIFO's read side is in the same reset and every word is written again before it is read"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clkgen.u_rst_core_take.stage1"]
reason = "rst_core_n is the data of a two-flop synchronizer on clk_core, which is the reset's only path to the source table and the replica memory, whose words it keeps. On the edge after the synchronizer takes the reset the divider and the div_sync sample stages are cleared, so the divided clocks stop, and one edge later a register clears the logic that drives both memories' select, write enable and address while both divided clocks are stopped: the table's fetch, lookup and held host-access registers and the clk_div4 bridge's target request, busy flag and request synchronizer through a clk_div4 synchronizer, the replica's held request and the clk_div2 bridge's through a clk_div2 synchronizer, and the correlator's replica read request on clk_core. Those paths lie among the synchronous clocks and are timed, recovery and removal included. The table's and the replica's addresses and data from the bridges are held registers without a reset, loaded only on clock edges. The timing unit's lookup source and the correlator's replica read address keep their domain's reset and only address reads. make check_port_resets holds every register at the two memories' ports to these rules"

[[crossing]]
scheme = "reset"
from = ["u_ahb.u_div2_bridge.ready", "u_ahb.u_div4_bridge.ready"]
reason = "each target domain's ready flag falls at once with that domain's reset and is taken into hclk through a two-flop synchronizer, so the host side answers with ERROR while the target is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.storage"]
to = ["u_window.even_sample", "u_window.write_data", "u_window.u_window_time.first_stamp", "u_window.u_window_time.distance_sum"]
reason = "FIFO words (sample and local-time stamp) written on clk_rx are read on clk_div2 only once the synchronized Gray write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_div2_bridge.held_write", "u_ahb.u_div2_bridge.held_wdata", "u_ahb.u_div2_bridge.held_addr", "u_ahb.u_div4_bridge.held_write", "u_ahb.u_div4_bridge.held_wdata", "u_ahb.u_div4_bridge.held_addr"]
to = ["u_ahb.u_div2_bridge.target_write", "u_ahb.u_div2_bridge.target_wdata", "u_ahb.u_div2_bridge.target_addr", "u_ahb.u_div4_bridge.target_write", "u_ahb.u_div4_bridge.target_wdata", "u_ahb.u_div4_bridge.target_addr"]
reason = "the host side holds address, write flag and data before it raises the request and until the synchronized acknowledge falls, and the target takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_div2_bridge.held_rdata", "u_ahb.u_div4_bridge.held_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "the target holds read data before it raises the acknowledge and until the request falls, and the host side takes it only on the synchronized acknowledge"
