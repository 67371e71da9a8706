include = "signoff/cerise_sync.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/cerise_sync.v"
def = "build/flow/final.def"
gds = "build/flow/cerise_sync.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Probes bound into the design's modules check its internal signals. This
# testbench counts for coverage and mutants only, and is not run at a release.
[[extra_bench]]
top = "internal_tb"
files = ["tb/axi_lite_master.sv", "tb/sample_source.sv", "tb/internal_probes.sv", "tb/internal_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=wrap", "+test=overrun", "+test=collisions", "+test=loop"]

# LEAD writes that meet their output's event (R8-1), after a one-cycle core
# reset and a cfg reset while locked, and against count steps of 0 and 2
# (R9-4); a cfg reset during an SSB run
[[extra_bench]]
top = "lead_tb"
files = ["tb/sample_source.sv", "tests/benches/lead_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=lead_raise", "+test=lead_lower", "+test=lead_event_cycle", "+test=lead_boundary", "+test=lead_step", "+test=lead_core_reset", "+test=lead_cfg_reset", "+test=lock_first", "+test=cfg_reset_run"]

# LEAD_i written around the clamp of 2,700, where 4,095 alone misses a compare bit stuck at 0
[[extra_bench]]
top = "register_tb"
files = ["tb/axi_lite_master.sv", "tests/benches/register_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=lead_clamp"]

# Every rising edge of an SRAM macro clock on a rising edge of core_clk. An
# inverted clock at an SRAM gate changes no port in zero-delay simulation.
[[extra_bench]]
top = "clock_phase_tb"
files = ["tb/axi_lite_master.sv", "tb/sample_source.sv", "tests/xcheck/clock_phase_check.sv", "tests/benches/clock_phase_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=ssb"]

# A core reset of one cfg cycle mid-read, NCO_FREQ writes by byte strobe and
# held responses, each failing on release 1.1's RTL
[[extra_bench]]
top = "crossing_tb"
files = ["tb/sample_source.sv", "tests/benches/crossing_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=core_reset_pulse", "+test=freq_strobes", "+test=response_hold"]

# Clean donors whose side lobe in another sequence, or whose own prefix
# window, is confirmed before the true peak, an odd-timed block, the side
# lobe's restart at a ring start with bit 19 set, and cells at the edges of
# the engine's restart span and factor
[[extra_bench]]
top = "ssb_start_tb"
files = ["tb/axi_lite_master.sv", "tb/sample_source.sv", "tests/benches/ssb_start_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+case=side_lobe +cases=tests/cases/ssb_start", "+case=prefix_a +cases=tests/cases/ssb_start", "+case=prefix_b +cases=tests/cases/ssb_start", "+case=odd_start +cases=tests/cases/ssb_start", "+case=late_side_lobe +cases=tests/cases/ssb_start", "+case=early_140 +cases=tests/cases/ssb_start", "+case=early_141 +cases=tests/cases/ssb_start", "+case=behind_7db +cases=tests/cases/ssb_start", "+case=behind_10db +cases=tests/cases/ssb_start", "+case=behind_filter +cases=tests/cases/ssb_start", "+case=chain +cases=tests/cases/ssb_start"]

# SRAMs by the run-time copies of their views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib", slow = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib", slow = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

# clock ports, driven by the chip's clock generator
[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# every port: a buffer outside and 10 fF of load
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports idle in functional mode at 40% of their chain's period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.5, 5.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.2]

# the tester's budget in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]


# the sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.armed"]
reason = "Gray-coded FIFO pointers and the write side's armed flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each reset port enters its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the core domain's reset also enters the rx side's reset synchronizer, so that both FIFO pointers restart together"

# AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole words, so address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, whose low response bit is 0"

# hand-off views, copied from the build by make views-update
[[rebuilt]]
committed = "views/cerise_sync.lef"
built = "build/flow/views/cerise_sync.lef"

[[rebuilt]]
committed = "views/cerise_sync_*.lib"
built = "build/flow/views/cerise_sync_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
