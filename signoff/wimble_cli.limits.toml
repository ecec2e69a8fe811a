kind = "block"
kit = "sky130hd"
# ceiling for the size check: twice the planned 86,000 cells, since synthesis settings alone move the count by half
cells = 172000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# functional clocks
[[timing.clock]]
name = ["hclk"]
modes = ["func_w", "func_n"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_w"]
modes = ["func_w", "func_n"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_n"]
modes = ["func_w", "func_n"]
period_ns = 21.701
uncertainty_ns = [0.05, 0.65]

# shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ingress, from the front end's clock edge at the pin
[[timing.port]]
name = ["ing_*"]
modes = ["func_w"]
input_ns = [1.0, 7.3]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ing_*"]
modes = ["func_n"]
input_ns = [1.0, 9.8]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ahb-lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func_w", "func_n"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ssb link
[[timing.port]]
name = ["ssb_*"]
modes = ["func_w", "func_n"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# report stream
[[timing.port]]
name = ["rpt_*"]
modes = ["func_w", "func_n"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan shift, from the scan clock edge at the pin
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, resets and static pins
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_symbol_cycles"
min = 1638
max = 3571

# outline at rtl freeze: 56% starting utilization at 1.4 to 1, core 3,079.70 by 2,197.76 um, die 3,100 by 2,220 um
[[goal]]
figure = "die_area_um2"
max = 6882000
