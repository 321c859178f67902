# ---------------------------------------------------------------------------
# clip_synth.tcl  --  version 1.4 difference mapped to sky130hd cells
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow config.tcl]
file mkdir $build_dir $report_dir

set slow_lib [corner_lib $corner_slow]
set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }

yosys read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
yosys read_verilog [file join [file dirname [info script]] clip_gates.v]
yosys synth -top clip_gates -flatten -noabc
yosys splitnets
yosys rename -wire -move-to-cell t:*DFF*
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt

# ABC's default area mapping: no path of the difference comes near the
# period, and the release's delay-driven script doubles its inverters.
yosys abc -liberty $slow_lib {*}$dont_use
yosys opt_clean -purge

yosys check -assert
yosys select -assert-none t:\$_*
yosys select -assert-none t:\$*
yosys tee -o $report_dir/clip_gates.stat.txt stat -liberty $slow_lib
yosys write_json $build_dir/clip_gates.json
yosys write_verilog -noattr $build_dir/clip_gates.v
