yosys -import
source flow/lib/kit.tcl
source flow/llr_plane/setup.tcl

# CELL VIEWS
set main_vt [lindex $::flow(synth_vts) 0]
set cell_libs [kit_liberty SS $main_vt]
foreach vt [lrange $::flow(synth_vts) 1 end] {
  lappend cell_libs [lindex [kit_liberty SS $vt] end]
}
foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
# The reset path case is synthesized here too, with CASE=reset_paths_missing.
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : "reset_cone_enable"}]
read_slang --top $case rtl/common/llr_reset_sync.sv rtl/common/llr_icg.sv tests/cases/$case/$case.sv
hierarchy -check -top $case

# MAPPING
# As in flow/synth.tcl, without the delay target
synth -flatten -top $case -noabc
opt -purge
yosys rename -wire
set dont_use_args {}
foreach pattern $::kit(dont_use) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_liberty SS $main_vt] end] {*}$dont_use_args
opt
setundef -zero
set liberty_args {}
foreach lib [lrange [kit_liberty SS $main_vt] 0 end-1] {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $main_vt] H -locell [kit_cell TIELOx1 $main_vt] L
insbuf -buf [kit_cell BUFx2 $main_vt] A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
