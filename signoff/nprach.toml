include = "signoff/nprach.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/nprach/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/nprach/base/6_final.odb"
gds = "build/flow/results/sky130hd/nprach/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nprach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nprach_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib", typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib", fast = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib" }

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM's 0.04 ns transition limit on its address and mask pins is met by no driver at ss"

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The report latency bound is held by assertions in nprach_report that the bench exercises.
[[fault]]
patch = "tests/faults/late_report.patch"
fails = "bench"
