# ---------------------------------------------------------------------------
# 1_synth.tcl  --  flat synthesis to sky130hd cells
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir $report_dir

set rtl_files $::env(FLOW_RTL)
if {![llength $rtl_files]} { error "synth: no RTL files given in FLOW_RTL" }
set slow_lib [corner_lib $corner_slow]
set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }

# ---------------------------------------------------------------------------
# Black boxes
# ---------------------------------------------------------------------------
# Cells that the RTL instantiates (clock gate) and the SRAMs come in as
# black boxes from their Liberty views.
yosys read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
foreach master $sram_masters {
    yosys read_liberty -lib -ignore_miss_dir -setattr blackbox [glob $sram_dir/lib/${master}_TT_*.lib]
}

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
foreach file $rtl_files { yosys read_verilog -defer $file }
yosys hierarchy -check -top $design_top -chparam CAL_STAGES $cal_stages

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# Each channel is mapped as one module and flattened into the top only after
# mapping, so that every cell keeps its channel in its name. Few paths cross
# a channel's boundary unregistered.
yosys setattr -mod -set keep_hierarchy 1 $design_top/u_chan_i $design_top/u_chan_q %u %M
yosys synth -top $design_top -flatten -noabc

# ---------------------------------------------------------------------------
# Flop names
# ---------------------------------------------------------------------------
# Each flop takes the name of the bit that it drives, so that exceptions,
# reports and the equivalence check find the RTL's register names.
yosys splitnets
yosys rename -wire -move-to-cell t:*DFF*

# ---------------------------------------------------------------------------
# Technology mapping
# ---------------------------------------------------------------------------
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt
set constraints $build_dir/1_synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 0.01"
close $file
# ABC's default script maps for area under the delay target and turns the
# prefix adders into ripple chains of majority gates (13.4 ns for the 48-bit
# update adder). A script built on delay-driven mapping keeps their depth
# (4.5 ns) at about a quarter more cells.
set abc_script "+strash;ifraig;dch,-f;map,-D,$abc_target_ps;buffer;upsize,-D,$abc_target_ps;dnsize,-D,$abc_target_ps;stime,-p"
yosys abc -D $abc_target_ps -liberty $slow_lib -constr $constraints -script $abc_script {*}$dont_use
yosys opt_clean -purge

# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------
yosys rename -enumerate t:*
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys opt_clean -purge

# ---------------------------------------------------------------------------
# Ties and buffers
# ---------------------------------------------------------------------------
yosys setundef -zero
yosys hilomap -hicell $tie_cell HI -locell $tie_cell LO
yosys insbuf -buf $buffer_cell A X
yosys opt_clean -purge

# ---------------------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------------------
yosys check -assert
yosys select -assert-none t:\$_*
yosys select -assert-none t:\$*
yosys tee -o $report_dir/1_synth.stat.txt stat -liberty $slow_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
