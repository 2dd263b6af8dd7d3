source flow/lib/kit.tcl

# A miss ends the session at once with status 1. A Tcl error does the same under -exit.
proc fail {message} {
  puts "reset_cones: FAIL $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set level [setting RESET_CONES_LEVEL ""]
if {$level eq "" || ![file isfile flow/$level/setup.tcl]} {
  fail "RESET_CONES_LEVEL must name a level with settings in flow/, not \"$level\""
}
source flow/$level/setup.tcl
set netlist [setting RESET_CONES_NETLIST build/$level/1_synth.v]
set top [setting RESET_CONES_TOP $::flow(top)]
set steps {}

# VIEWS
# Every Vt of synthesis, the level's SRAMs and its hardened blocks, at the slow corner
set libraries [kit_liberty SS $::flow(synth_vts)]
foreach macro $::flow(macros) {
  lappend libraries [kit_macro_lib $macro]
}
foreach block [level_blocks] {
  lappend libraries [block_lib $block SS]
}
foreach path [concat $libraries [list $netlist]] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
suppress_msg 1212
foreach path $libraries {
  read_liberty $path
}
read_verilog $netlist
if {![link_design $top]} {
  fail "$top does not link from $netlist"
}

set instances {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    fail "unknown cell [get_name [$instance cell]] at [get_full_name $instance]"
  }
  lappend instances $instance
}
$iterator finish
if {![llength $instances]} {
  fail "no cells in $top"
}
lappend steps views

# CELL CLASSES
# A cell whose outputs all have a function is combinational. Any other cell is classed from
# its Liberty groups: a register has an ff or latch group, a clock gate the integrated
# clock-gating attribute, and a macro (SRAM or hardened block) neither.
proc liberty_text {file} {
  if {![info exists ::liberty_text($file)]} {
    set handle [open $file rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_text($file) $data
  }
  return $::liberty_text($file)
}

proc cell_block {cell} {
  set name [$cell name]
  set file [get_property $cell filename]
  set text [liberty_text $file]
  set pattern "\\mcell\\s*\\(\\s*\"?[regsub -all {\W} $name {\\&}]\"?\\s*\\)"
  if {![regexp -indices $pattern $text found]} {
    fail "no cell $name in $file"
  }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\mcell\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  return [string range $text $start $end]
}

proc cell_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    dict set ports [$port name] [list [sta::liberty_port_direction $port] [$port function] \
      [get_property $port is_clock]]
  }
  $iterator finish
  return $ports
}

proc identifiers {expression} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]]
}

# A single pin, possibly inverted, as in "!RESETN" or "IQN"
proc literal {expression} {
  set bare [regsub -all {[()\s]} $expression {}]
  if {[regexp {^!([A-Za-z_]\w*)$} $bare -> name] || [regexp {^([A-Za-z_]\w*)'$} $bare -> name]} {
    return [list $name 1]
  }
  if {[regexp {^([A-Za-z_]\w*)$} $bare -> name]} {
    return [list $name 0]
  }
  return ""
}

proc cell_class {cell} {
  set name [$cell name]
  if {[info exists ::classes($name)]} {
    return $::classes($name)
  }
  set ports [cell_ports $cell]
  set plain 1
  dict for {port entry} $ports {
    lassign $entry direction function
    if {$direction eq "internal" || $direction eq "output" && $function eq ""} {
      set plain 0
    }
  }
  if {$plain} {
    set ::classes($name) {class comb}
    return $::classes($name)
  }
  set block [cell_block $cell]

  # Registers
  set groups [regexp -all -inline {\m(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}} $block]
  if {[llength $groups] > 5} {
    fail "$name has more than one ff or latch group"
  }
  if {[llength $groups]} {
    lassign $groups -> kind state inverse body
    set attributes {}
    foreach {-> key value} [regexp -all -inline {(\w+)\s*:\s*"([^"]*)"} $body] {
      dict set attributes $key $value
    }
    set next [expr {$kind eq "ff" ? "next_state" : "data_in"}]
    set clocked [expr {$kind eq "ff" ? "clocked_on" : "enable"}]
    foreach key [list $next $clocked] {
      if {![dict exists $attributes $key]} {
        fail "the $kind group of $name has no $key"
      }
    }
    # A scan flop reads its scan pins in the next state too. Synthesis maps none.
    set data [identifiers [dict get $attributes $next]]
    if {[llength $data] != 1} {
      fail "$name loads from the pins $data, and only a register of one data pin can be read"
    }
    # The QN flops of ASAP7 keep the inverse of D as their state (next_state "!D").
    set loaded [literal [dict get $attributes $next]]
    if {$loaded eq ""} {
      fail "cannot read the $next \"[dict get $attributes $next]\" of $name"
    }
    set async {}
    foreach {key state_value} {clear 0 preset 1} {
      if {![dict exists $attributes $key]} {
        continue
      }
      set pin [literal [dict get $attributes $key]]
      if {$pin eq ""} {
        fail "cannot read the $key \"[dict get $attributes $key]\" of $name"
      }
      lassign $pin pin inverted
      dict set async $pin [list [expr {!$inverted}] $state_value]
    }
    set outputs {}
    dict for {port entry} $ports {
      lassign $entry direction function
      if {$direction ne "output"} {
        continue
      }
      set variable [literal $function]
      if {[lindex $variable 0] ni [list $state $inverse]} {
        fail "the output $name/$port is not read from the state of its $kind group"
      }
      lassign $variable variable inverted
      dict set outputs $port [expr {$inverted ^ ($variable eq $inverse)}]
    }
    set ::classes($name) [list class register data $data loads_inverse [lindex $loaded 1] \
      clock [identifiers [dict get $attributes $clocked]] async $async outputs $outputs]
    return $::classes($name)
  }

  # Clock gates
  if {[regexp {\mclock_gating_integrated_cell\s*:} $block]} {
    set roles {}
    set headers [regexp -all -indices -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $block]
    foreach role {enable test clock out} {
      foreach found [regexp -all -indices -inline "\\mclock_gate_${role}_pin\\s*:\\s*true" $block] {
        foreach {header name_range} $headers {
          if {[lindex $header 0] < [lindex $found 0]} {
            dict set roles $role [string range $block {*}$name_range]
          }
        }
      }
      if {![dict exists $roles $role]} {
        fail "the clock gate $name has no clock_gate_${role}_pin"
      }
    }
    set ::classes($name) [concat {class gate} $roles]
    return $::classes($name)
  }

  # Macros
  if {[regexp {\mstatetable\s*\(} $block]} {
    fail "$name has a state table and is no clock gate"
  }
  set clocks {}
  dict for {port entry} $ports {
    if {[lindex $entry 2]} {
      lappend clocks $port
    }
  }
  set ::classes($name) [list class macro clocks $clocks]
  return $::classes($name)
}

proc class_of {instance} {
  return [cell_class [$instance liberty_cell]]
}

# NETWORK
proc port_of {pin} {
  return [get_name [$pin port]]
}

# Port name of a pin as Liberty gives it, a bus without its bit
proc port_base {pin} {
  return [regsub {\[\d+\]$} [port_of $pin] {}]
}

proc instance_pins {instance direction} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq $direction} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc instance_pin {instance port} {
  set pin [$instance find_pin $port]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

# Driver of a pin's net back through buffers and inverters, and whether it is inverted
proc trace_back {pin} {
  set parity 0
  while 1 {
    set net [$pin net]
    if {$net eq "NULL"} {
      return [list "" $parity]
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return [list "" $parity]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      return [list $driver $parity]
    }
    set cell [[$driver instance] liberty_cell]
    if {[$cell is_inverter]} {
      set parity [expr {!$parity}]
    } elseif {![$cell is_buffer]} {
      return [list $driver $parity]
    }
    set pin [lindex [instance_pins [$driver instance] input] 0]
  }
}

proc sim {pin} {
  return [sta::pin_sim_logic_value $pin]
}

# EXACT VALUES
# The simulation is three-valued, so logic that reconverges can read X although its value
# is fixed. Such a pin is evaluated again over its fan-in cone with every free input of the
# cone (a register, macro or port) enumerated, one bit of a wide integer for each pattern.
# A cone of more than 14 free inputs takes 1,024 random patterns first, then enumerates
# the 14 inputs that fan out most and leaves the others unknown. A value that stays unknown
# there is reported as unsettled and counts as a finding.
proc parse_function {text} {
  set joined [regsub -all {([A-Za-z0-9_\])'])\s+(?=[A-Za-z_01(!])} $text {\1 \& }]
  set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]} $joined]
  if {[join $::tokens ""] ne [regsub -all {\s} $joined ""]} {
    fail "cannot read the function \"$text\""
  }
  set node [parse_or]
  if {[llength $::tokens]} {
    fail "cannot read the function \"$text\""
  }
  return $node
}

proc parse_or {} {
  set node [parse_and]
  while {[lindex $::tokens 0] in {+ |}} {
    set ::tokens [lrange $::tokens 1 end]
    set node [list or $node [parse_and]]
  }
  return $node
}

proc parse_and {} {
  set node [parse_xor]
  while {[lindex $::tokens 0] in {* &}} {
    set ::tokens [lrange $::tokens 1 end]
    set node [list and $node [parse_xor]]
  }
  return $node
}

proc parse_xor {} {
  set node [parse_not]
  while {[lindex $::tokens 0] eq "^"} {
    set ::tokens [lrange $::tokens 1 end]
    set node [list xor $node [parse_not]]
  }
  return $node
}

proc parse_not {} {
  set ::tokens [lassign $::tokens token]
  switch -regexp -- $token {
    {^!$} {
      set node [list not [parse_not]]
    }
    {^\($} {
      set node [parse_or]
      if {[lindex $::tokens 0] ne ")"} {
        fail "unbalanced parentheses in a function"
      }
      set ::tokens [lrange $::tokens 1 end]
    }
    {^[01]$} {
      set node [list const $token]
    }
    {^[A-Za-z_]} {
      set node [list var $token]
    }
    default {
      fail "unexpected \"$token\" in a function"
    }
  }
  while {[lindex $::tokens 0] eq "'"} {
    set ::tokens [lrange $::tokens 1 end]
    set node [list not $node]
  }
  return $node
}

proc port_function {pin} {
  set key "[[[$pin instance] liberty_cell] name]/[port_of $pin]"
  if {![info exists ::functions($key)]} {
    set ::functions($key) [parse_function [[[$pin port] liberty_port] function]]
  }
  return $::functions($key)
}

# A value is a pair of words: the patterns that may be 0 and those that may be 1.
proc evaluate {node inputs} {
  switch [lindex $node 0] {
    var {
      return [dict get $inputs [lindex $node 1]]
    }
    const {
      return [expr {[lindex $node 1] ? [list 0 $::all] : [list $::all 0]}]
    }
    not {
      lassign [evaluate [lindex $node 1] $inputs] zero one
      return [list $one $zero]
    }
  }
  lassign [evaluate [lindex $node 1] $inputs] a0 a1
  lassign [evaluate [lindex $node 2] $inputs] b0 b1
  switch [lindex $node 0] {
    and {
      return [list [expr {$a0 | $b0}] [expr {$a1 & $b1}]]
    }
    or {
      return [list [expr {$a0 & $b0}] [expr {$a1 | $b1}]]
    }
    xor {
      return [list [expr {($a0 & $b0) | ($a1 & $b1)}] [expr {($a0 & $b1) | ($a1 & $b0)}]]
    }
  }
}

# Fan-in cone of a net, through combinational drivers that read X, to free inputs and constants
proc collect_cone {net} {
  set name [get_full_name $net]
  if {[dict exists $::cone_nodes $name]} {
    return
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    dict set ::cone_nodes $name free
    return
  }
  set driver [lindex $drivers 0]
  set value [sim $driver]
  if {$value in {0 1}} {
    dict set ::cone_nodes $name [list const $value]
    return
  }
  if {[$driver is_top_level_port] || [dict get [class_of [$driver instance]] class] ne "comb"} {
    dict set ::cone_nodes $name free
    return
  }
  set inputs {}
  set pins [instance_pins [$driver instance] input]
  foreach pin $pins {
    dict set inputs [port_of $pin] [get_full_name [$pin net]]
  }
  dict set ::cone_nodes $name [list gate [port_function $driver] $inputs]
  foreach pin $pins {
    collect_cone [$pin net]
    dict incr ::cone_uses [get_full_name [$pin net]]
  }
}

proc cone_value {name} {
  if {[dict exists $::cone_values $name]} {
    return [dict get $::cone_values $name]
  }
  set node [dict get $::cone_nodes $name]
  switch [lindex $node 0] {
    free {
      set value [list $::all $::all]
    }
    const {
      set value [expr {[lindex $node 1] ? [list 0 $::all] : [list $::all 0]}]
    }
    gate {
      set inputs {}
      dict for {port net} [lindex $node 2] {
        dict set inputs $port [cone_value $net]
      }
      set value [evaluate [lindex $node 1] $inputs]
    }
  }
  dict set ::cone_values $name $value
  return $value
}

# Patterns of one enumerated input: pattern p holds bit 'index' of p
proc enumerated {index count} {
  set block [expr {1 << $index}]
  set unit "[string repeat 1 $block][string repeat 0 $block]"
  return [expr "0b[string repeat $unit [expr {(1 << $count) / (2 * $block)}]]"]
}

expr {srand(1)}
proc random_word {bits} {
  set word 0
  for {set i 0} {$i < $bits} {incr i 30} {
    set word [expr {($word << 30) | int(rand() * 1073741824)}]
  }
  return [expr {$word & ((1 << $bits) - 1)}]
}

# 0 or 1 when every pattern gives it, X when both are seen, ? otherwise
proc try_patterns {start assigned bits} {
  set ::all [expr {(1 << $bits) - 1}]
  set ::cone_values {}
  dict for {name word} $assigned {
    dict set ::cone_values $name [list [expr {$::all & ~$word}] $word]
  }
  lassign [cone_value $start] zero one
  if {($zero & ~$one) && ($one & ~$zero)} {
    return X
  }
  if {!$one} {
    return 0
  }
  if {!$zero} {
    return 1
  }
  return ?
}

proc exact_value {pin} {
  set ::cone_nodes {}
  set ::cone_uses {}
  set start [get_full_name [$pin net]]
  collect_cone [$pin net]
  set free [dict keys [dict filter $::cone_nodes value free]]
  if {[llength $free] <= 14} {
    set assigned {}
    foreach name $free {
      dict set assigned $name [enumerated [dict size $assigned] [llength $free]]
    }
    return [try_patterns $start $assigned [expr {1 << [llength $free]}]]
  }

  set assigned {}
  foreach name $free {
    dict set assigned $name [random_word 1024]
  }
  if {[try_patterns $start $assigned 1024] eq "X"} {
    return X
  }
  set ranked [lsort -integer -decreasing -index 1 \
    [lmap name $free {list $name [expr {[dict exists $::cone_uses $name] ? [dict get $::cone_uses $name] : 0}]}]]
  set assigned {}
  foreach entry [lrange $ranked 0 13] {
    dict set assigned [lindex $entry 0] [enumerated [dict size $assigned] 14]
  }
  return [try_patterns $start $assigned 16384]
}

proc value {pin} {
  set value [sim $pin]
  if {$value in {0 1}} {
    return $value
  }
  set name [get_full_name $pin]
  if {![dict exists $::values $name]} {
    dict set ::values $name [exact_value $pin]
  }
  return [dict get $::values $name]
}

# SOURCES
# Every register whose async clear or set is not tied off, with the value that its output
# takes while that pin acts. Its reset is the driver of that pin, back through buffers and
# inverters, with the value that asserts it there.
set sources {}
set async_flops {}
foreach instance $instances {
  set class [class_of $instance]
  if {[dict get $class class] ne "register"} {
    continue
  }
  dict for {port entry} [dict get $class async] {
    lassign $entry active state_value
    set pin [instance_pin $instance $port]
    if {$pin eq "" || [$pin net] eq "NULL"} {
      fail "[get_full_name $instance]/$port is not connected"
    }
    set tie [sim $pin]
    if {$tie eq !$active} {
      continue
    }
    if {$tie eq $active} {
      fail "[get_full_name $instance] is held cleared by a tie on $port"
    }
    lassign [trace_back $pin] root parity
    if {$root eq ""} {
      fail "[get_full_name $pin] has no single driver"
    }
    set reset [list [get_full_name $root] [expr {$active ^ $parity}]]
    dict lappend async_flops [get_full_name $instance] $reset
    dict for {output inverted} [dict get $class outputs] {
      set out [instance_pin $instance $output]
      if {$out ne "" && [$out net] ne "NULL"} {
        lappend sources [list $out $port [expr {$state_value ^ $inverted}] $reset]
      }
    }
  }
}
if {![llength $sources]} {
  fail "no register with a live async clear or set in $netlist"
}

proc same_reset {instance reset} {
  set name [get_full_name $instance]
  return [expr {[dict exists $::async_flops $name] && $reset in [dict get $::async_flops $name]}]
}

# A synchronizer stage loads a tie (the first stage) or a register on its own reset.
set others 0
set stages {}
set feeding {}
dict for {name resets} $async_flops {
  set instance [get_cells $name]
  set data [instance_pin $instance [lindex [dict get [class_of $instance] data] 0]]
  if {[sim $data] in {0 1}} {
    dict set stages $name 1
    continue
  }
  lassign [trace_back $data] driver
  if {$driver ne "" && ![$driver is_top_level_port]
      && [llength [lmap reset $resets {expr {[same_reset [$driver instance] $reset] ? 1 : [continue]}}]]} {
    dict set stages $name 1
    dict set feeding [get_full_name [$driver instance]] 1
    continue
  }
  puts "reset_cones: NOTE $name is cleared asynchronously and is no reset synchronizer stage"
  incr others
}
lappend steps sources

# CLOCK GATES
# The gates from a register's clock pin back to its clock, and what one gate clocks
proc gates_before {pin} {
  set gates {}
  while 1 {
    lassign [trace_back $pin] driver
    if {$driver eq "" || [$driver is_top_level_port]} {
      return $gates
    }
    set instance [$driver instance]
    set class [class_of $instance]
    switch [dict get $class class] {
      gate {
        lappend gates $instance
        set pin [instance_pin $instance [dict get $class clock]]
      }
      comb {
        fail "the clock at [get_full_name $pin] passes [get_full_name $instance], and its gates cannot be traced"
      }
      default {
        return $gates
      }
    }
  }
}

proc clocked_by {gate} {
  set class [class_of $gate]
  set queue [list [[instance_pin $gate [dict get $class out]] net]]
  set seen {}
  set registers {}
  set macros {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [sta::net_load_pins $net] {
      if {[$load is_top_level_port]} {
        continue
      }
      set instance [$load instance]
      set load_class [class_of $instance]
      switch [dict get $load_class class] {
        comb {
          foreach out [instance_pins $instance output] {
            lappend queue [$out net]
          }
        }
        gate {
          if {[port_of $load] eq [dict get $load_class clock]} {
            lappend queue [[instance_pin $instance [dict get $load_class out]] net]
          }
        }
        register {
          if {[port_of $load] in [dict get $load_class clock]} {
            lappend registers $instance
          }
        }
        macro {
          lappend macros $instance
        }
      }
    }
  }
  return [list $registers $macros]
}

# A reset clears a register that loads a constant at the next edge through open gates, or
# that it clears asynchronously.
proc cleared {instance reset} {
  if {[same_reset $instance $reset]} {
    return 1
  }
  set class [class_of $instance]
  if {[value [instance_pin $instance [lindex [dict get $class data] 0]]] ni {0 1}} {
    return 0
  }
  foreach gate [gates_before [instance_pin $instance [lindex [dict get $class clock] 0]]] {
    if {[value [instance_pin $gate [dict get [class_of $gate] enable]]] ne "1"} {
      return 0
    }
  }
  return 1
}

# CONES
# Breadth first from a source through combinational cells. The search ends at the sinks: a
# register's data pin, a gate's enable, a macro's input and an output port. Clock, async,
# scan and test pins end it without a sink.
proc cone {out} {
  set start [get_full_name [$out net]]
  set parents [dict create $start {}]
  set queue [list [$out net]]
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    foreach load [sta::net_load_pins $net] {
      set name [get_full_name $load]
      if {[dict exists $sinks $name]} {
        continue
      }
      if {[$load is_top_level_port]} {
        dict set sinks $name [list port $load $net_name $net]
        continue
      }
      set instance [$load instance]
      set class [class_of $instance]
      set port [port_base $load]
      switch [dict get $class class] {
        comb {
          foreach driver [instance_pins $instance output] {
            set next [$driver net]
            if {$next ne "NULL" && ![dict exists $parents [get_full_name $next]]} {
              dict set parents [get_full_name $next] [list $net_name [get_full_name $instance]]
              lappend queue $next
            }
          }
        }
        register {
          if {$port in [dict get $class data]} {
            dict set sinks $name [list register $load $net_name]
          }
        }
        gate {
          if {$port eq [dict get $class enable]} {
            dict set sinks $name [list gate $load $net_name]
          }
        }
        macro {
          if {$port ni [dict get $class clocks]} {
            dict set sinks $name [list macro $load $net_name]
          }
        }
      }
    }
  }
  return [list $sinks $parents]
}

# Cells from the source to a sink, the middle of a long path left out, and the named nets
proc path_text {parents net_name} {
  set cells {}
  set named {}
  while 1 {
    if {![regexp {^_\d+_$} $net_name]} {
      set named [linsert $named 0 $net_name]
    }
    set entry [dict get $parents $net_name]
    if {![llength $entry]} {
      break
    }
    lassign $entry net_name cell
    set cells [linsert $cells 0 $cell]
  }
  set text "[llength $cells] cells"
  if {[llength $cells] > 4} {
    append text " [join [concat [lrange $cells 0 1] ... [lrange $cells end-1 end]] { > }]"
  } elseif {[llength $cells]} {
    append text " [join $cells { > }]"
  }
  if {[llength $named]} {
    append text " (nets [join $named {, }])"
  }
  return $text
}

proc reset_text {value} {
  return [dict get {0 "0 in reset" 1 "1 in reset" X "varies in reset" ? "unsettled in reset"} $value]
}

# FINDINGS
# The source is held at its asserted value while its sinks are read.
set total 0
set failing 0
set counts {}
foreach source $sources {
  lassign $source out port asserted reset
  set source_name [get_full_name $out]
  lassign [cone $out] sinks parents

  set_case_analysis $asserted $out
  if {[sim $out] ne $asserted} {
    fail "$source_name does not take $asserted in the simulation"
  }
  set ::values {}
  set findings {}
  set passed 0
  foreach name [lsort [dict keys $sinks]] {
    lassign [dict get $sinks $name] kind pin net_name
    switch $kind {
      register {
        if {[cleared [$pin instance] $reset]} {
          incr passed
          continue
        }
        set what "register, [reset_text [value $pin]]"
      }
      gate {
        lassign [clocked_by [$pin instance]] registers macros
        set held [lmap register $registers {expr {[cleared $register $reset] ? [continue] : $register}}]
        if {[value $pin] eq "1" && ![llength $held] && ![llength $macros]} {
          incr passed
          continue
        }
        set what "clock gate, [reset_text [value $pin]], [llength $held] of [llength $registers] registers\
          and [llength $macros] macros behind it not cleared"
        if {[llength $held]} {
          append what ", first [get_full_name [lindex $held 0]]"
        }
      }
      macro {
        set what "[get_name [[$pin instance] liberty_cell]] input"
      }
      port {
        set what "output port"
      }
    }
    lappend findings "  $source_name -> $name ($what) through [path_text $parents $net_name]"
  }
  unset_case_analysis $out

  foreach line $findings {
    puts $line
  }
  lappend counts [format "%-56s %-7s %5d %7d %7d %8d" $source_name $port $asserted [dict size $sinks] \
    $passed [llength $findings]]
  incr total [llength $findings]
  if {[llength $findings]} {
    incr failing
  }
}
lappend steps findings

# SUMMARY
puts ""
puts [format "%-56s %-7s %5s %7s %7s %8s" source async value sinks cleared findings]
foreach line $counts {
  puts $line
}
if {$others} {
  puts "$others asynchronously cleared registers are no reset synchronizer stage"
}

# ONE REGISTER LATER
# A synchronizer output is asserted at any phase of its clock, so at the first edge some of the
# registers that it clears can take it and others not. A register that the reset leaves alone
# and that reads a cleared one then loads a partly cleared state. Every such pair is listed by
# reset and bus, and each needs a line with a written reason in constraints/<top>.reset_paths.txt.

# Bus names drop the Yosys cell suffix ($_DFF_P_, $_SDFFE_PN0P_) and write every bit index as [*].
proc bus_name {name} {
  return [regsub -all {\[\d+\]} [regsub {\$_\w+_$} $name {}] {[*]}]
}

# Sinks of an output, each with the pin whose value is read. A port has no net of its own, so
# its value is read at the driver of the net that loads it.
proc loads_of {out} {
  set name [get_full_name [$out net]]
  if {![dict exists $::loads $name]} {
    dict set ::loads $name [lmap entry [dict values [lindex [cone $out] 0]] {
      lassign $entry kind pin net_name net
      list $kind $pin [expr {$kind eq "port" ? [lindex [sta::net_driver_pins $net] 0] : $pin}]
    }]
  }
  return [dict get $::loads $name]
}

proc gated {gate} {
  set name [get_full_name $gate]
  if {![dict exists $::gated $name]} {
    dict set ::gated $name [clocked_by $gate]
  }
  return [dict get $::gated $name]
}

# Connected outputs of a register, each with whether it reads the inverse of the state
proc register_outputs {instance} {
  set outputs {}
  dict for {port inverted} [dict get [class_of $instance] outputs] {
    set pin [instance_pin $instance $port]
    if {$pin ne "" && [$pin net] ne "NULL"} {
      lappend outputs $pin $inverted
    }
  }
  return $outputs
}

set loads {}
set gated {}

# Reset groups
# Sources on one reset are cleared together, so they share one fixpoint. A group is named by
# the last stages of its synchronizers, or by all of its registers if it has none.
set groups {}
foreach source $sources {
  dict lappend groups [lindex $source 3] $source
}
set group_names {}
dict for {reset members} $groups {
  set registers [lsort -unique [lmap source $members {get_full_name [[lindex $source 0] instance]}]]
  set outputs [lmap name $registers {expr {[dict exists $stages $name] && ![dict exists $feeding $name] ? $name : [continue]}}]
  if {![llength $outputs]} {
    set outputs $registers
  }
  set group_name [join [lsort -unique [lmap name $outputs {bus_name $name}]] +]
  if {$group_name in [dict values $group_names]} {
    fail "two resets have the synchronizer name $group_name"
  }
  dict set group_names $reset $group_name
}

# Fixpoint and paths
# The fixpoint holds the group's sources and every register found cleared at its cleared
# value, one round per register stage. The paths are then read with only the sources held.
set rows {}
set fixpoints {}
dict for {reset members} $groups {
  set group_name [dict get $group_names $reset]
  set cleared_set {}
  set held {}
  foreach source $members {
    lassign $source out port asserted
    set_case_analysis $asserted $out
    lappend held $out
    dict set cleared_set [get_full_name [$out instance]] [$out instance]
  }
  set frontier $held
  set rounds 0
  while {[llength $frontier]} {
    set candidates {}
    foreach out $frontier {
      foreach sink [loads_of $out] {
        lassign $sink kind pin
        switch $kind {
          register {
            dict set candidates [get_full_name [$pin instance]] [$pin instance]
          }
          gate {
            foreach register [lindex [gated [$pin instance]] 0] {
              dict set candidates [get_full_name $register] $register
            }
          }
        }
      }
    }

    set ::values {}
    set found {}
    dict for {name instance} $candidates {
      if {![dict exists $cleared_set $name] && [cleared $instance $reset]} {
        set class [class_of $instance]
        set loaded [value [instance_pin $instance [lindex [dict get $class data] 0]]]
        lappend found $instance [expr {$loaded ^ [dict get $class loads_inverse]}]
      }
    }
    set frontier {}
    foreach {instance state} $found {
      dict set cleared_set [get_full_name $instance] $instance
      foreach {pin inverted} [register_outputs $instance] {
        set_case_analysis [expr {$state ^ $inverted}] $pin
        lappend held $pin
        lappend frontier $pin
      }
    }
    if {[llength $found]} {
      incr rounds
    }
  }
  foreach pin $held {
    unset_case_analysis $pin
  }

  foreach source $members {
    lassign $source out port asserted
    set_case_analysis $asserted $out
  }
  set ::values {}
  set paths {}
  dict for {name instance} $cleared_set {
    # The loads of an asynchronously cleared register are the findings above.
    if {[dict exists $async_flops $name]} {
      continue
    }
    foreach {out inverted} [register_outputs $instance] {
      foreach sink [loads_of $out] {
        lassign $sink kind pin probe
        switch $kind {
          register {
            if {[dict exists $cleared_set [get_full_name [$pin instance]]]} {
              continue
            }
            set target [bus_name [get_full_name [$pin instance]]]
          }
          gate {
            lassign [gated [$pin instance]] registers macros
            if {![llength $macros]
                && ![llength [lmap register $registers {expr {[dict exists $cleared_set [get_full_name $register]] ? [continue] : 1}}]]} {
              continue
            }
            set target [bus_name [get_full_name [$pin instance]]]
          }
          macro {
            set target [bus_name [get_full_name [$pin instance]]]
          }
          port {
            set target port:[bus_name [get_full_name $pin]]
          }
        }
        if {[value $probe] in {0 1}} {
          continue
        }
        dict set paths $target bits [get_full_name $pin] 1
        dict set paths $target read [bus_name $name] 1
      }
    }
  }
  foreach source $members {
    unset_case_analysis [lindex $source 0]
  }

  dict for {target entry} $paths {
    lappend rows [list $group_name $target [dict size [dict get $entry bits]] [lsort [dict keys [dict get $entry read]]]]
  }
  lappend fixpoints [list $group_name [dict size $cleared_set] $rounds [dict size $paths]]
}
set rows [lsort -index 0 [lsort -index 1 $rows]]

# Reasons
# Each line reads "<reset> <register bus> <reason>". RESET_PATHS_LIST=none compares with no
# list, and such a run cannot pass.
set list_file [setting RESET_PATHS_LIST constraints/$top.reset_paths.txt]
set lines {}
set list_problems {}
set statuses {}
if {$list_file ne "none"} {
  if {[file isfile $list_file]} {
    set handle [open $list_file r]
    set number 0
    foreach text [split [read $handle] \n] {
      incr number
      set text [string trim $text]
      if {$text eq "" || [string index $text 0] eq "#"} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s*(.*)$} $text -> group_name target reason]} {
        lappend list_problems "$list_file:$number cannot be parsed: $text"
        dict incr statuses unreadable
      } elseif {[dict exists $lines "$group_name $target"]} {
        lappend list_problems "$list_file:$number repeats $group_name $target"
        dict incr statuses unreadable
      } else {
        dict set lines "$group_name $target" [list $number $reason]
      }
    }
    close $handle
  } else {
    lappend list_problems "missing $list_file"
  }
}

set rows_shown {}
foreach row $rows {
  lassign $row group_name target
  set key "$group_name $target"
  if {$list_file eq "none"} {
    set status "not compared"
  } elseif {![file isfile $list_file]} {
    set status "no list"
  } elseif {![dict exists $lines $key]} {
    set status "no line"
    lappend list_problems "no line for $key in $list_file"
  } else {
    lassign [dict get $lines $key] number reason
    dict unset lines $key
    if {$reason eq ""} {
      set status "no reason"
      lappend list_problems "$list_file:$number $key has no reason"
    } elseif {$reason eq "UNJUDGED"} {
      set status UNJUDGED
    } else {
      set status judged
    }
  }
  dict incr statuses $status
  lappend rows_shown [concat $row [list $status]]
}
dict for {key entry} $lines {
  lappend list_problems "$list_file:[lindex $entry 0] $key is stale, no such path was found"
  dict incr statuses stale
}

set source_width [tcl::mathfunc::max 5 {*}[lmap entry $fixpoints {string length [lindex $entry 0]}]]
puts ""
puts [format "%-*s %7s %6s %6s" $source_width reset cleared rounds groups]
foreach entry $fixpoints {
  puts [format "%-*s %7d %6d %6d" $source_width {*}$entry]
}
puts ""
set target_width [tcl::mathfunc::max 8 {*}[lmap row $rows {string length [lindex $row 1]}]]
puts [format "%-*s %-*s %6s  %-12s %s" $source_width reset $target_width register bits status "cleared registers read"]
foreach row $rows_shown {
  lassign $row group_name target bits read status
  set shown [join [lrange $read 0 2] " "]
  if {[llength $read] > 3} {
    append shown " and [expr {[llength $read] - 3}] more"
  }
  puts [format "%-*s %-*s %6d  %-12s %s" $source_width $group_name $target_width $target $bits $status $shown]
}
foreach line $list_problems {
  puts "reset_cones: $line"
}
lappend steps later

# VERDICT
if {$steps ne {views sources findings later}} {
  fail "$top: only these steps ran: $steps"
}
set count [llength $sources]
set failures {}
if {$total} {
  lappend failures "$top: $total findings from $failing of $count reset synchronizer outputs in $netlist"
}
if {$list_file eq "none"} {
  lappend failures "$top: [llength $rows] one-register-later groups were not compared with a list"
} elseif {![file isfile $list_file]} {
  lappend failures "$top: missing $list_file for [llength $rows] one-register-later groups"
} else {
  set counted {}
  foreach {status text} {"no line" "group%s without a line" "no reason" "line%s without a reason"
      UNJUDGED "line%s UNJUDGED" stale "stale line%s" unreadable "line%s that cannot be read"} {
    if {[dict exists $statuses $status]} {
      set number [dict get $statuses $status]
      lappend counted "$number [format $text [expr {$number == 1 ? "" : "s"}]]"
    }
  }
  if {[llength $counted]} {
    lappend failures "$top: [join $counted {, }] in $list_file, for [llength $rows] one-register-later groups"
  }
}
foreach message [lrange $failures 0 end-1] {
  puts "reset_cones: FAIL $message"
}
if {[llength $failures]} {
  fail [lindex $failures end]
}
puts "reset_cones: PASS $top: no register that a reset leaves alone reads any of its $count reset synchronizer\
  outputs, and every one of [llength $rows] one-register-later groups has a reason in $list_file"
