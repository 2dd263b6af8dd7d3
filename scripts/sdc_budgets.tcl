source [file join [file dirname [info script]] views_session.tcl]
set level $::env(LEVEL)
set sdc $::env(SDC)
set output $::env(BUDGETS)

# RECORDERS
# Port delays and uncertainties are taken from the calls that reach the timer, behind the
# wrapper of the sign-off's sdc.tcl, so that the record does not rest on write_sdc. As in
# OpenSTA, a delay without -add_delay replaces every delay of the port, and one with it keeps
# the larger maximum and the smaller minimum of its clock edge.
namespace eval ::budgets {
  variable delays {}
  variable uncertainties {}
}

proc ::budgets::name {object} {
  return [expr {$object eq "NULL" ? "-" : [sta::get_full_name $object]}]
}

proc ::budgets::record {kind pin rf clock clock_rf reference min_max add delay} {
  variable delays
  set port [name $pin]
  set clock_name [expr {$clock eq "NULL" ? "-" : [sta::get_name $clock]}]
  set key [list $kind $port $clock_name $clock_rf]
  if {!$add} {
    dict for {other value} $delays {
      if {[lrange $other 0 1] eq [list $kind $port] && $other ne $key} {
        dict unset delays $other
      }
    }
  }
  dict set delays $key reference [name $reference]
  set time [sta::time_sta_ui $delay]
  foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
    foreach side [expr {$min_max eq "min_max" ? {min max} : [list $min_max]}] {
      set value $time
      if {$add && [dict exists $delays $key $edge,$side]} {
        set value [tcl::mathfunc::$side $time [dict get $delays $key $edge,$side]]
      }
      dict set delays $key $edge,$side [format %.3f $value]
    }
  }
}

foreach kind {input output} {
  rename ::sta::set_${kind}_delay_cmd ::budgets::set_${kind}_delay_cmd
  proc ::sta::set_${kind}_delay_cmd {pin rf clock clock_rf reference source network min_max add delay} [string map [list KIND $kind] {
    ::budgets::record KIND $pin $rf $clock $clock_rf $reference $min_max $add $delay
    ::budgets::set_KIND_delay_cmd $pin $rf $clock $clock_rf $reference $source $network $min_max $add $delay
  }]
}

rename ::sta::set_clock_uncertainty_clk ::budgets::set_clock_uncertainty_clk
proc ::sta::set_clock_uncertainty_clk {clock min_max uncertainty} {
  dict set ::budgets::uncertainties [list clock [sta::get_name $clock] $min_max] [format %.3f [sta::time_sta_ui $uncertainty]]
  ::budgets::set_clock_uncertainty_clk $clock $min_max $uncertainty
}

rename ::sta::set_inter_clock_uncertainty ::budgets::set_inter_clock_uncertainty
proc ::sta::set_inter_clock_uncertainty {from from_rf to to_rf min_max uncertainty} {
  dict set ::budgets::uncertainties [list between [sta::get_name $from] $from_rf [sta::get_name $to] $to_rf $min_max] \
    [format %.3f [sta::time_sta_ui $uncertainty]]
  ::budgets::set_inter_clock_uncertainty $from $from_rf $to $to_rf $min_max $uncertainty
}

rename ::sta::set_clock_uncertainty_pin ::budgets::set_clock_uncertainty_pin
proc ::sta::set_clock_uncertainty_pin {pin min_max uncertainty} {
  dict set ::budgets::uncertainties [list pin [::budgets::name $pin] $min_max] [format %.3f [sta::time_sta_ui $uncertainty]]
  ::budgets::set_clock_uncertainty_pin $pin $min_max $uncertainty
}

# SESSION
# The committed SDC is read as sign-off reads it, a hand-off SDC as an integrator would.
load_final_database $level SS
if {[string match constraints/* $sdc]} {
  set findings [read_committed_sdc $sdc]
} else {
  set findings [read_sdc_findings $sdc]
}
stop_on_findings $sdc $findings

# RECORD
set rows {}
foreach clock [all_clocks] {
  set waveform [lmap time [$clock waveform] {format %.3f [sta::time_sta_ui $time]}]
  set sources [lsort [lmap pin [$clock sources] {sta::get_full_name $pin}]]
  lappend rows [list clock [get_name $clock] period [format %.3f [sta::time_sta_ui [$clock period]]] \
    waveform $waveform sources $sources propagated [$clock is_propagated]]
}
dict for {key value} $::budgets::uncertainties {
  lappend rows [list uncertainty {*}$key $value]
}
dict for {key values} $::budgets::delays {
  set row [list {*}$key reference [dict get $values reference]]
  foreach pair {rise,min rise,max fall,min fall,max} {
    if {[dict exists $values $pair]} {
      lappend row $pair [dict get $values $pair]
    } else {
      lappend row $pair -
    }
  }
  lappend rows $row
}

# Exceptions as OpenSTA holds them, after it has merged those that it can
set written $output.written
write_sdc -no_timestamp -digits 3 $written
set handle [open $written]
set commands [regexp -all -inline -line {^(?:set_false_path|set_max_delay|set_min_delay|set_multicycle_path|group_path|set_clock_groups|set_disable_timing)\M} [read $handle]]
close $handle
file delete $written
foreach command [lsort -unique $commands] {
  lappend rows [list exceptions $command [llength [lsearch -all -exact $commands $command]]]
}
lappend rows [list exceptions all [llength $commands]]

set handle [open $output w]
puts $handle [join [lsort $rows] \n]
close $handle
puts "wrote [llength $rows] rows to $output"
