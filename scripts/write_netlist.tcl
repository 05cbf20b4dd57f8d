# INPUTS
set database $::env(DATABASE)
set chain_file $::env(CHAINS)
set out $::env(SCAN_DIR)
read_db $database
set block [ord::get_db_block]

# NETLIST
# Tap, fill and decap cells have no signal pins and no simulation model, so
# they are left out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { dict set physical [$master getName] 1 }
}

# Verilog keeps nets and instances in one name space, so a net named like
# an instance is renamed in this session. The database is not written back.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]]} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} { incr suffix }
  $net rename "${name}_net$suffix"
  incr renamed
}
if {$renamed} { puts "netlist: $renamed nets renamed apart from instances" }

write_verilog -remove_cells [dict keys $physical] $out/peel_cfo.v
puts "netlist: $out/peel_cfo.v, [llength [$block getInsts]] instances, left out [lsort [dict keys $physical]]"

# CHAIN FILE
set file [open $chain_file]
set clocks {}
set counts {}
set members {}
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\d+) flops} $line -> index clock count]} {
    if {$index != [llength $clocks]} { error "$chain_file: chain $index out of order" }
    lappend clocks $clock
    lappend counts $count
    lappend members {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $members]} {
    lset members end [concat [lindex $members end] [list $name]]
  } else {
    error "$chain_file: unparsed line '$line'"
  }
}
close $file

# INVERSIONS AND ORDER
# SDFH shifts SI into its only output QN, so every flop inverts. Each SI and
# scan_out is traced back through buffers and inverters to its source, which
# gives the inverters between and must be the flop before it in the file, or
# the scan_in port for a chain's first flop.
proc trace_back {net} {
  set count 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list $count [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list $count [$inst getName]] }
    if {[string match INV* $master]} { incr count }
    set net [[$inst findITerm A] getNet]
  }
  return [list $count ""]
}

set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {[llength $clocks] != $scan_ports} {
  error "$chain_file: [llength $clocks] chains for $scan_ports scan_in ports"
}

set lengths {}
set inverted {}
set ring {}
foreach clock $clocks count $counts flops $members {
  set index [llength $lengths]
  if {$count == 0} { error "$chain_file: chain $index is empty" }
  if {[llength $flops] != $count} {
    error "$chain_file: chain $index lists [llength $flops] flops under a count of $count"
  }
  if {$clock ni {core_clk ring_clk}} { error "$chain_file: chain $index on unknown clock $clock" }
  set inverters 0
  set previous "scan_in\[$index\]"
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$chain_file: chain $index flop $name is not in $database" }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "$chain_file: chain $index flop $name is a [[$inst getMaster] getName]"
    }
    lassign [trace_back [[$inst findITerm SI] getNet]] count source
    if {$source ne $previous} {
      error "$chain_file: chain $index flop $name shifts from '$source' in $database, not from $previous"
    }
    incr inverters $count
    set previous $name
  }
  set port_net [$block findNet "scan_out\[$index\]"]
  if {$port_net eq "NULL"} { error "$database has no scan_out\[$index\]" }
  lassign [trace_back $port_net] count source
  if {$source ne $previous} {
    error "$chain_file: scan_out\[$index\] shifts from '$source' in $database, not from $previous"
  }
  incr inverters $count
  set parity [expr {([llength $flops] + $inverters) % 2}]
  lappend lengths [llength $flops]
  lappend inverted $parity
  lappend ring [expr {$clock eq "ring_clk"}]
  puts "chain $index: $clock, [llength $flops] flops, inverters $inverters, scan_out [expr {$parity ? "inverted" : "true"}]"
}

# TESTBENCH PARAMETERS
# Packed vectors, since Icarus takes no unpacked array parameter. Chain 0 is
# the least significant entry.
set chain_count [llength $lengths]
set header [open $out/scan_chains.svh w]
puts $header "// Chains of $database from $chain_file, written by scripts/write_netlist.tcl"
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam bit \[32*CHAINS-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $header "localparam bit \[CHAINS-1:0\] INVERTED = $chain_count'b[join [lreverse $inverted] {}];"
puts $header "localparam bit \[CHAINS-1:0\] ON_RING_CLOCK = $chain_count'b[join [lreverse $ring] {}];"
close $header
puts "write_netlist: done"
