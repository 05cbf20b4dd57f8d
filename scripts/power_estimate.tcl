# Usage: DATABASE=... OUT=... openroad -no_init -exit scripts/power_estimate.tcl
# With COVERAGE set, the session estimates the power from the simulation's
# toggle counts; without, it writes the database's netlist for the simulation.
foreach name {DATABASE OUT} {
  if {![info exists ::env($name)]} { error "power_estimate: $name is not set; run through make" }
}
set database $::env(DATABASE)
set out $::env(OUT)
if {![file readable $database]} { error "power_estimate: $database not found" }

# NETLIST
# Tap, fill and decap cells have no signal pins and no simulation model, so
# they are left out. A net named like an instance is renamed in this session
# only, since Verilog keeps both in one name space. The simulation counts the
# toggles of the cells' pins, not of the nets, so the new names reach no
# estimate.
if {![info exists ::env(COVERAGE)]} {
  read_db $database
  set block [ord::get_db_block]
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { dict set physical [$master getName] 1 }
  }

  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]]} continue
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} { incr suffix }
    $net rename "${name}_net$suffix"
    incr renamed
  }

  write_verilog -remove_cells [dict keys $physical] $out/netlist.v
  puts "netlist: $out/netlist.v, [llength [$block getInsts]] instances, $renamed nets renamed, left out [lsort [dict keys $physical]]"
  puts "power_estimate: netlist done"
  exit
}

# LIBRARIES AND DESIGN
# Typical corner, every Vt of the kit and the SRAMs' own views.
foreach name {LIBS_TT MACRO_LIBS SDC_FUNC PLATFORM_DIR CORE_PERIOD_PS COVERAGE DURATION_NS SCOPE} {
  if {![info exists ::env($name)]} { error "power_estimate: $name is not set; run through make" }
}
suppress_message STA 1212
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# A database after the clock tree has nets of signal type CLOCK. Before the
# tree the clock is left ideal, since its single net would carry a slew of
# nanoseconds into every register.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
set tree_built [expr {$clock_nets > 0}]

read_sdc $::env(SDC_FUNC)
if {$tree_built} { set_propagated_clock [all_clocks] }

# Before the tree a gated clock is one net to as many as 1,300 registers,
# with a slew of about 4 ns, and the power engine caps a pin's rate by its
# slew. The pins of those nets take a tree's slew of 50 ps, so that they
# keep their gate's rate.
if {!$tree_built} {
  set gated_pins {}
  foreach output [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == output"] {
    lappend gated_pins {*}[get_pins -of_objects [get_nets -of_objects $output]]
  }
  if {[llength $gated_pins]} { set_assigned_transition -rise -fall 50 $gated_pins }
}

# PARASITICS
# As in the flow: the platform's layer values, and clock wires on M5 once the
# tree stands. The estimate skips the nets of an ideal clock.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} { set_wire_rc -clock -layer M5 }
estimate_parasitics -placement
puts "power_estimate: $database, core_clk [get_property [get_clocks core_clk] period] ps,\
  [expr {$tree_built ? "$clock_nets clock nets, propagated clocks" : "no clock tree, ideal clocks"}]"

# ACTIVITY
# Verilator's toggle coverage counts both edges of every bit, one point per
# edge, in each instance of a cell model. A pin's density is its toggle
# count over the whole run, its duty is taken as 0.5.
if {![file readable $::env(COVERAGE)]} { error "power_estimate: $::env(COVERAGE) not found" }
set duration [expr {$::env(DURATION_NS) * 1e-9}]
if {$duration <= 0} { error "power_estimate: run length $::env(DURATION_NS) ns" }
set scope $::env(SCOPE)
set toggles [dict create]
set points 0
set file [open $::env(COVERAGE)]
gets $file header
if {$header ne "# SystemC::Coverage-3"} { error "power_estimate: $::env(COVERAGE) is not a coverage file" }
while {[gets $file line] >= 0} {
  if {![regexp "^C '\[^']*\001t\002toggle\001\[^']*\001o\002(\[^\001']+):(?:0->1|1->0)\001h\002(\[^\001']+)' (\[0-9\]+)\$" \
      $line -> signal hierarchy count]} {
    error "power_estimate: unparsed line in $::env(COVERAGE): [string range $line 0 200]"
  }
  if {$hierarchy eq $scope} {
    dict incr toggles $signal $count
  } elseif {[string match "$scope.*" $hierarchy]} {
    dict incr toggles "[string range $hierarchy [string length $scope]+1 end]/$signal" $count
  }
  incr points
}
close $file
puts "power_estimate: $points toggle points, [dict size $toggles] signals under $scope, run of $::env(DURATION_NS) ns"
if {![dict size $toggles]} { error "power_estimate: no toggle counts under $scope" }

proc unescaped {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# The SRAM models are not counted, so an SRAM pin takes the count of another
# pin on its net, or of the port that drives it. In a simulation without
# delays every pin of a net toggles alike.
proc net_toggles {net} {
  global toggles
  foreach pin [get_pins -quiet -of_objects $net] {
    set key "[unescaped [get_cells -of_objects $pin]]/[get_property $pin lib_pin_name]"
    if {[dict exists $toggles $key]} { return [dict get $toggles $key] }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set name [unescaped $port]
    if {[dict exists $toggles $name]} { return [dict get $toggles $name] }
  }
  return ""
}

set from_pin 0
set from_net 0
set missed {}
set expected [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [unescaped $inst]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} continue
    set key "$name/[get_property $pin lib_pin_name]"
    if {[dict exists $toggles $key]} {
      set count [dict get $toggles $key]
      incr from_pin
    } else {
      set count [net_toggles [$pin net]]
      if {$count eq ""} {
        lappend missed $key
        continue
      }
      incr from_net
    }
    dict set expected $key [expr {$count / $duration}]
    sta::set_power_pin_activity $pin [expr {$count / $duration}] 0.5
  }
}

foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [unescaped $port]
  if {[dict exists $toggles $name]} {
    sta::set_power_input_port_activity $port [expr {[dict get $toggles $name] / $duration}] 0.5
  }
}

# ANNOTATION
# A pin counts as annotated when the power engine uses the simulation's
# rate for it. The engine keeps the SDC clock's rate on the ungated clock
# tree, which is the same rate. It also ignores the rate set on an SRAM's
# read data and on that net's loads, which the estimate then leaves out.
set core_rate [expr {2e12 / [get_property [get_clocks core_clk] period]}]
set annotated 0
set others [dict create]
set registers {}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [unescaped $inst]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} continue
    lassign [get_property $pin activity] density duty origin
    set key "$name/[get_property $pin lib_pin_name]"
    if {[dict exists $expected $key] && abs($density - [dict get $expected $key]) <= 1e-3 * [dict get $expected $key] + 1.0} {
      set origin simulation
      incr annotated
    } else {
      dict incr others $origin
    }
    if {[get_property $pin lib_pin_name] eq "CLK" && ![string match ICG* $cell]} {
      lappend registers [list $name $cell $origin [expr {$density / $core_rate}]]
    }
  }
}
close $table

set pins [expr {$annotated + [tcl::mathop::+ 0 {*}[dict values $others]]}]
puts [format "annotated: %d of %d signal pins at the simulation's rate (%.2f%%), %d of them through their net, the rest %s" \
  $annotated $pins [expr {100.0 * $annotated / $pins}] $from_net $others]
if {[llength $missed]} {
  puts "WARNING: [llength $missed] pins without a toggle count, first [lrange $missed 0 2]"
}
if {$annotated < 0.99 * $pins} {
  error "power_estimate: only $annotated of $pins signal pins are at the simulation's rate"
}

# REGISTER CLOCKS
# Rates are clock edges per core_clk cycle. A register behind a clock gate
# must see its gate's rate, not core_clk's.
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tclock_origin\tedges_per_core_cycle"
set missing 0
foreach register $registers {
  puts $table [join $register \t]
  if {[lindex $register 2] ne "simulation"} { incr missing }
}
close $table
puts "registers: [llength $registers] clock pins, $missing not at the simulation's rate"
if {$missing} {
  error "power_estimate: $missing register clock pins are not at the simulation's rate, see $out/registers.tsv"
}

# Each gate's registers are found through the buffers of its leaf tree.
proc gated_registers {gate} {
  set found {}
  set front [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
        if {[get_property $pin direction] ne "input"} continue
        set load [get_cells -of_objects $pin]
        set cell [get_property $load ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          lappend next {*}[get_pins -of_objects $load -filter "direction == output"]
        } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend found $pin
        }
      }
    }
    set front $next
  }
  return $found
}

foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set gate_rate [expr {[lindex [get_property $output activity] 0] / $core_rate}]
  set rates [lmap pin [gated_registers $gate] { expr {[lindex [get_property $pin activity] 0] / $core_rate} }]
  if {[llength $rates]} {
    set low [tcl::mathfunc::min {*}$rates]
    set high [tcl::mathfunc::max {*}$rates]
  } else {
    set low 0
    set high 0
  }
  puts [format "clock gate %s: %.3f edges per core_clk cycle, %d registers at %.3f to %.3f" \
    [string map {\\ {}} [get_full_name $gate]] $gate_rate [llength $rates] $low $high]
  if {[llength $rates] && ($high > $gate_rate * 1.001 + 0.001 || $low < $gate_rate * 0.999 - 0.001)} {
    puts "WARNING: registers behind [get_full_name $gate] do not see its rate"
  }
}

# Two references: lane 0's mixer registers sit behind its gate and the
# candidate port registers behind none.
foreach {label pattern} {"u_front_end.lane[0].u_mixer" {u_front_end.lane\[0\].u_mixer.*} "cand_data" {cand_data\[*\]_reg}} {
  set rates {}
  foreach register $registers {
    if {[string match $pattern [lindex $register 0]]} { lappend rates [lindex $register 3] }
  }
  if {![llength $rates]} {
    puts "WARNING: no registers match $label"
    continue
  }
  puts [format "registers %s: %d, %.3f to %.3f edges per core_clk cycle" $label [llength $rates] \
    [tcl::mathfunc::min {*}$rates] [tcl::mathfunc::max {*}$rates]]
}

# TOTALS
# design_power gives internal, switching, leakage and total for the whole
# design, then the sequential, combinational, clock, macro and pad groups.
report_power
set values [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
  set power($group) [lmap value [lrange $values [expr {4 * $index}] [expr {4 * $index + 3}]] { expr {$value * 1e3} }]
}
set cells [lmap total $power(total) macro $power(macro) { expr {$total - $macro} }]
puts "power_estimate: mW                 internal  switching  leakage    total"
foreach {label values} [list total $power(total) macros $power(macro) "standard cells" $cells \
    "  clock network" $power(clock) "  registers" $power(sequential) "  combinational" $power(combinational)] {
  puts [format "power_estimate: %-16s %9.3f %9.3f %9.3f %9.3f" $label {*}$values]
}
puts "power_estimate: done"
