# ----------------------------------------------------------------------------
# synth.tcl    Flat delay-oriented synthesis at ss
# ----------------------------------------------------------------------------
yosys -import
source flow/settings.tcl
package require json

set netlist        $build_dir/1_synth.v
file mkdir $report_dir

# ============================================================================
# Design
# ============================================================================
set json_file [open $design_json]
set design [json::json2dict [read $json_file]]
close $json_file
set top [dict get $design top]

read_liberty -lib $slow_lib
foreach lib $sram_libs_ss {
    read_liberty -lib $lib
}

# Immediate asserts are for simulation only
foreach file [dict get $design files] {
    read_verilog -sv -noassert -noassume -defer $file
}
hierarchy -check -top $top -chparam LANES $lanes

# ============================================================================
# Generic logic
# ============================================================================
# Booth multipliers and a parallel-prefix carry chain. At ss a full adder
# cell takes about 1.2 ns, so adders stay in simple gates for ABC.
synth -top $top -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# The clock gates are library cells in the RTL, so a latch here is inferred
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$_DLATCHSR*}

# ============================================================================
# Mapping
# ============================================================================
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -fast
# The stock script's fraig and scorr passes stall on the Booth multipliers,
# so the script maps for delay without them.
set abc_script $build_dir/abc.script
set script_file [open $abc_script w]
puts $script_file "strash; dc2; &get -n; &st; &dch; &nf -D $synth_period; &put"
puts $script_file "buffer -p; upsize -D $synth_period; dnsize -D $synth_period; stime -p"
close $script_file
abc -liberty $slow_lib -D $synth_period -script $abc_script {*}$dont_use_args
opt_clean -purge

# Modules that the RTL keeps whole for mapping are flattened only now, and
# without opt_merge, so that replicated registers stay apart.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

setundef -zero
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
splitnets
opt_clean -purge

# Flops are named after the register bit they hold
yosys rename -wire -suffix _reg t:*dfxtp* t:*dfrtp* t:*dfstp* t:*dfrtn* t:*dfxbp* t:*dfrbp* t:*dfsbp* t:*dfbbp* t:*dfbbn*
autoname
check -assert

# ============================================================================
# Reports
# ============================================================================
set liberty_args [concat {*}[lmap lib [concat [list $slow_lib] $sram_libs_ss] {list -liberty $lib}]]
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
