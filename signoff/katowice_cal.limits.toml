# ---------------------------------------------------------------------------
# katowice_cal.limits.toml  --  specification limits of Katowice-CAL
# ---------------------------------------------------------------------------
kind  = "block"
kit   = "sky130hd"
cells = 74000                      # twice the planned 37,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # block grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[timing]
max_slew_ns  = 1.0                 # data nets; clock nets 0.5 ns in the SDC
max_delay_ns = 13.333              # crossings and asynchronous inputs

[[timing.clock]]
name           = ["clk"]           # sample clock, 75 MHz
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["pclk"]          # APB clock, 40 MHz, asynchronous
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]             # scan shift, 25 MHz on both clock ports
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
[[timing.port]]
name     = ["adc_*", "ref_*"]      # west edge, raw and reference codes
modes    = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name      = ["out_*"]              # east edge, corrected samples
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["apb_*"]              # north edge, APB on pclk
modes     = ["func"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name      = ["*"]                  # every port during scan shift
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["clk", "pclk"]           # clock drivers
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = ["*"]                    # every other driver and load
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_samples_per_cycle"       # corrected samples per cycle, per channel
min    = 1.0

[[goal]]
figure = "bench_update_interval_cycles"  # cycles between weight updates
max    = 4096

[[goal]]
figure = "bench_latency_cycles"          # raw code to corrected output
max    = 11

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                  # die 2,439.38 x 1,632.00 um, core 3:2 at 46%
min    = 3981000
max    = 3981100
