# ---------------------------------------------------------------------------
# katowice_cal.toml  --  sign-off configuration of the flat block
# ---------------------------------------------------------------------------
include = "signoff/katowice_cal.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/katowice_cal/1_synth.v"
odb   = "build/katowice_cal/final.odb"
gds   = "build/katowice_cal/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/katowice_cal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/katowice_cal_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan ports in the functional mode
# ---------------------------------------------------------------------------
# The specification budgets the south pins at 10.0 ns in scan shift only.
# Once the chains are stitched, scan_in and scan_out touch registers in the
# functional mode too, and the same 10.0 ns holds there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The LEFs are the flow's run-time copies, which give every input pin a
# gate area so that antennas on nets into the SRAMs are repaired and checked.
# The cells' LEF is the flow's run-time copy too, in which the diode cell's
# pin has no gate area (the cell holds no gate), so that check_antennas
# counts no diode as a gate. The technology LEF is the kit's.
[platform]
lef = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
       "build/katowice_cal/views/sky130_fd_sc_hd.lef"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/katowice_cal/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/katowice_cal/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAMs' Liberty tables end at 0.04 ns of input slew on the address and
# mask pins, and no cell drives that. The grade holds these pins to 0.25 ns
# instead, so timing into the macros is an estimate.
[[timing.macro_pin]]
name   = ["u_chan_*.u_capture.u_sram/addr0*", "u_chan_*.u_capture.u_sram/addr1*", "u_chan_*.u_capture.u_sram/wmask0*",
          "u_chan_*.u_acc_*.u_sram/addr0*", "u_chan_*.u_acc_*.u_sram/addr1*", "u_chan_*.u_acc_*.u_sram/wmask0*"]
reason = "the kit's 0.04 ns slew limit is below what any sky130hd driver gives; the grade's 0.25 ns limit binds instead"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_reset_clk.reset_second"]
modes  = ["func"]
reason = "the clk synchronizer's output asserts the pclk side's view of the sample-domain reset and is released through a two-flop pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req_level", "u_bridge.ack_level"]
reason = "APB request and acknowledge levels of the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write", "u_bridge.held_rdata", "u_bridge.held_error"]
reason = "held stable from before the request or acknowledge level rises until after the other side has taken them"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
[[fault]]
name    = "rotated_macro"
build   = "FLOORPLAN_DB=build/katowice_cal/8_stitch.odb openroad -no_init -exit scripts/rotate_macro.tcl"
command = "make check-floorplan FLOORPLAN_DB=build/katowice_cal/8_stitch.odb"
says    = "FLOORPLAN FAIL"
needs   = ["build/katowice_cal/8_stitch.odb"]

[[fault]]
name    = "cut_scan_chain"
build   = "FAULT_DB=build/katowice_cal/8_stitch.odb openroad -no_init -exit tests/faults/cut_chain.tcl"
command = "make scan-shift SCAN_DB=build/katowice_cal/8_stitch.odb"
says    = "1 failed"
needs   = ["build/katowice_cal/8_stitch.odb"]

[[fault]]
name    = "output_no_clear"
patch   = "tests/faults/output_no_clear.patch"
command = "make reset-xcheck XCHECK_DESIGN="
says    = "X or Z, first at"

[[fault]]
name    = "short_reset_pulse"
patch   = "tests/faults/short_reset_pulse.patch"
command = "make reset-pulse PULSE_DB=build/katowice_cal/final.odb"
says    = "RESET PULSE FAIL"
needs   = ["build/katowice_cal/final.odb"]

[[fault]]
name    = "trunk_on_met2"
build   = "FAULT_DB=build/katowice_cal/final.odb openroad -no_init -exit tests/faults/trunk_on_met2.tcl"
command = "make trunk-report TRUNK_DB=build/katowice_cal/final.odb"
says    = "TRUNK FAIL"
needs   = ["build/katowice_cal/final.odb"]

[[fault]]
name    = "pclk_trunk_on_met2"
build   = "FAULT_DB=build/katowice_cal/final.odb FAULT_PORT=pclk openroad -no_init -exit tests/faults/trunk_on_met2.tcl"
command = "make trunk-report TRUNK_DB=build/katowice_cal/final.odb"
says    = "TRUNK FAIL"
needs   = ["build/katowice_cal/final.odb"]

[[fault]]
name    = "trunk_near_signal"
build   = "FAULT_DB=build/katowice_cal/final.odb openroad -no_init -exit tests/faults/trunk_near_signal.tcl"
command = "make trunk-report TRUNK_DB=build/katowice_cal/final.odb"
says    = "TRUNK FAIL"
needs   = ["build/katowice_cal/final.odb"]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The abstract and the timing models are committed for the top level, from
# make handoff-views, and must equal those that make handoff builds.
[[rebuilt]]
committed = "views/katowice_cal.lef"
built     = "build/katowice_cal/handoff/katowice_cal.lef"

[[rebuilt]]
committed = "views/katowice_cal_*.lib"
built     = "build/katowice_cal/handoff/katowice_cal_*.lib"
