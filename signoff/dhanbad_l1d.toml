include = "signoff/dhanbad_l1d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/dhanbad_l1d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/dhanbad_l1d.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The kit's SRAM views state a 0.04 ns transition limit on the address and
# write-mask inputs, which no cell of the library can drive at the slow corner.
# These pins are held to the SDC's 1.0 ns instead.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0", "u_*.u_macro/addr1", "u_*.u_macro/wmask0"]
reason = "the SRAM views' 0.04 ns input transition limit is below what any sky130_fd_sc_hd driver gives at ss_100C_1v60; the pins are held to the SDC's max transition"

# AXI fields that the block never varies
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arsize[1]", "axi_arsize[2]", "axi_awsize[1]", "axi_awsize[2]"]
reason = "every burst is INCR, a line is 2 beats and an uncached access 1 beat, so the length is 0 or 1, and the size is 4 or 8 bytes (2 or 3)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every AXI address is word-aligned: lines are 16-byte aligned and uncached accesses are 32-bit words"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.read_state", "u_fifo_*.write_state", "u_cross_axi_main.down", "u_cross_core_main.down", "u_sync_axi_down.q", "u_sync_core_down.q", "u_axi_main.stale_writes", "u_compare_axi.fail_rail", "u_compare_axi.pass_rail"]
reason = "Gray pointers of the crossing FIFOs, the reset handshake levels, the stale-write level and the AXI comparator's two-rail result, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_*.g_entry[*].entry_word"]
reason = "FIFO words are written a cycle before the write pointer that announces them, and the reader selects a word by its own read pointer only once the synchronized write pointer shows it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"


# budgets of the ports that the specification leaves to the block, and the
# functional budgets again for the scan shift mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "sm_*"
modes = ["shift"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# coverage
[[coverage.exclude]]
module = "l1d_control"
text = ["default: begin"]
reason = "mode has five states in three bits, and no input leads to the three unused codes"

[[coverage.exclude]]
module = "l1d_core_bus"
text = ["default: begin"]
reason = "the uncached-access state has three states in two bits, and no input leads to the unused code"
