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
