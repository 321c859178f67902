# ---------------------------------------------------------------------------
# katowice_cal_1_4.toml  --  sign-off of version 1.4, ECO on release 1.3.1
# ---------------------------------------------------------------------------
include = "signoff/katowice_cal.limits.toml"
design  = "build/v1_4/design.json"
patience = 4

# The synthesized netlist is the patched RTL's, so that equiv proves the
# gates that the ECO wrote against it, and rtl against the patched RTL.
[files]
synth = "build/katowice_cal_1_4/1_synth.v"
odb   = "build/katowice_cal_1_4/final.odb"
gds   = "build/katowice_cal_1_4/final.gds"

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
# Frozen release
# ---------------------------------------------------------------------------
# The ECO starts from release 1.3.1's final database and may only add cells,
# fill and decap aside. The clock tree's sinks change by design, since the
# new flops hang on existing taps, so the tree is held by the trunk length
# comparison and the clock report instead.
[frozen]
start = "build/katowice_cal/final.odb"
keep  = ["pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------
# About twice the estimates of the specification's section on version 1.4.
[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
[[fault]]
name    = "trunk_length_changed"
build   = "python3 tests/faults/lengthen_trunk.py build/katowice_cal_1_4/reports/trunk_report.txt"
command = "make trunk-compare"
says    = "TRUNK LENGTHS DIFFER"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "views/v1_4/katowice_cal.lef"
built     = "build/katowice_cal_1_4/handoff/katowice_cal.lef"

[[rebuilt]]
committed = "views/v1_4/katowice_cal_*.lib"
built     = "build/katowice_cal_1_4/handoff/katowice_cal_*.lib"
