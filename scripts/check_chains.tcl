# SCAN CHAINS
# Each chain is walked from scan_in to scan_out through SI and QN, across
# any buffers that repair put on the way.
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
}

proc next_in_chain {net} {
  set found {}
  set port ""
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return [list $found $port]
}

set clock_of [dict create]
set scan_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_count
  dict set clock_of $inst [lindex [net_source [[$inst findITerm CLK] getNet]] 1]
}

proc first_stage {inst} {
  global clock_of async_ports
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} { return [expr {$source in $async_ports}] }
  if {$kind eq "inst" && [dict exists $clock_of $source]} {
    return [expr {[dict get $clock_of $source] ne [dict get $clock_of $inst]}]
  }
  return 0
}

set visited [dict create]
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set problems {}
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  set last ""
  set port ""
  while {$net ne "NULL" && $net ne ""} {
    lassign [next_in_chain $net] flops port
    if {[llength $flops] > 1} { lappend problems "[llength $flops] SI loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]" }
    if {![llength $flops]} break
    set last [lindex $flops 0]
    if {[dict exists $visited $last]} {
      lappend problems "[$last getName] seen twice"
      break
    }
    dict set visited $last $chain
    lappend clocks [dict get $clock_of $last]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$port ne "scan_out\[$chain\]"} { lappend problems "does not reach scan_out\[$chain\]" }
  set clocks [lsort -unique $clocks]
  set planned [expr {$chain == 0 ? "ring_clk" : "core_clk"}]
  if {$clocks ne $planned} { lappend problems "clocks $clocks, $planned planned" }
  if {$last ne "" && [first_stage $last]} { lappend problems "ends on the synchronizer stage [$last getName]" }
  if {$chain > 0} { lappend core_lengths $length }
  verdict "scan chain $chain" [expr {$length > 0 && ![llength $problems]}] "$length flops on $clocks [join $problems {, }]"
}
set balanced [expr {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
verdict "scan balance" $balanced "core chains of $core_lengths flops"

# Scan flops that OFF_CHAIN lists (spares, and flops that a fix retired) stay
# off the chains. Every other scan flop is on one.
set off_chain [dict create]
set listed_problems {}
if {[info exists ::env(OFF_CHAIN)]} {
  set handle [open $::env(OFF_CHAIN)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend listed_problems "$name is no scan flop"
    } elseif {[dict exists $visited $inst]} {
      lappend listed_problems "$name is on chain [dict get $visited $inst]"
    } else {
      dict set off_chain $inst 1
    }
  }
  close $handle
}
set loose {}
foreach inst [dict keys $clock_of] {
  if {![dict exists $visited $inst] && ![dict exists $off_chain $inst]} { lappend loose [$inst getName] }
}
verdict "scan coverage" [expr {![llength $loose] && ![llength $listed_problems]}] \
  "[dict size $visited] of $scan_count scan flops on a chain, [dict size $off_chain] listed off the chains[expr {[llength $loose] ? ", [llength $loose] others off, first [lindex $loose 0]" : ""}][expr {[llength $listed_problems] ? ", [join $listed_problems {, }]" : ""}]"
set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} { lappend loose [$inst getName] }
}
verdict "clock gate test" [expr {$gates > 0 && ![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] of $gates gates, first [lindex $loose 0], not on scan_en" : "SE of all $gates clock gates on scan_en"}]
