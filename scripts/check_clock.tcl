# Usage: CORNER=SS|TT|FF DATABASE=... SPEF=... openroad -no_init -exit scripts/check_clock.tcl
# An empty SPEF estimates the parasitics from placement instead.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/7_finish.odb"}]

# EXTRACTION
# With EXTRACT set, the session only extracts the database as the finish
# stage does, into that file, for check_clock.sh to compare with the SPEF.
if {[info exists ::env(EXTRACT)]} {
  if {![info exists ::env(PLATFORM_DIR)]} { error "check_clock: PLATFORM_DIR is not set; run through make" }
  if {![file readable $database]} { error "check_clock: $database not found" }
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT)
  puts "check_clock: $database extracted into $::env(EXTRACT)"
  exit
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} { error "check_clock: CORNER must be SS, TT or FF, not '$corner'" }
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/7_finish.spef"}]
foreach name [list LIBS_$corner MACRO_LIBS SDC_FUNC PLATFORM_DIR] {
  if {![info exists ::env($name)]} { error "check_clock: $name is not set; run through make" }
}
foreach file [concat $database $spef $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(SDC_FUNC)] {
  if {![file readable $file]} { error "check_clock: $file not found" }
}

# Limits of the specification (Peel-CFO specification, Clocking)
set insertion_limit 350.0   ;# ps, at every corner
set skew_limit 80.0         ;# ps, at every corner

# DESIGN AND CONSTRAINTS
suppress_message STA 1212
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $database
read_sdc $::env(SDC_FUNC)

# The SDC's 5% OCV derates are removed and the source latency is held at 0,
# so that insertion is the nominal propagated latency from the pin. OpenSTA
# names the command unset_timing_derate.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# PARASITICS
# The estimate skips the nets of an ideal clock, so the clocks are
# propagated before it.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The path iterators below read arrivals without updating them.
sta::find_timing

# Drivers whose nets lack parasitics in part or whole, from OpenSTA's report.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set drivers [string map {\\ {}} $name] 1 }
  }
  return $drivers
}

set unannotated [unannotated_drivers]
puts "check_clock $corner: $database, $parasitics, [dict size $unannotated] nets without full parasitics"

# SINKS
# Every leaf pin that the clock reaches through buffers, inverters and clock
# gates, and the drivers of the tree's nets. A pin passes the clock on when
# it has a combinational arc to a pin of the clock network, so a clock
# gate's CLK input is no sink.
proc clock_tree {clock} {
  set sinks {}
  set drivers {}
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue [lindex [$source vertices] 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    lappend drivers [get_full_name [$vertex pin]]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to_pin]
      set outputs [clock_outputs $load]
      if {[llength $outputs]} {
        lappend queue {*}$outputs
      } else {
        lappend sinks $load
      }
    }
    $edges finish
  }
  return [list $sinks $drivers]
}

proc clock_outputs {pin} {
  set outputs {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      lappend outputs [lindex [[$edge to_pin] vertices] 0]
    }
  }
  $edges finish
  return [lsort -unique $outputs]
}

# ARRIVALS
# The late rise arrival of the clock's rising edge at each sink, in ps. It
# loads the pins with their nominal Liberty capacitance, the top of each
# range, while the early arrival takes the bottom and is a few percent
# lower. report_clock_latency pairs the earliest early arrival with the
# latest late one, so its skew is larger than this one. The driving cell
# that the SDC sets on the clock port adds about 4 ps at the port, which is
# kept.
proc rise_arrival {pin clock} {
  set edge_time [[sta::find_clock $clock] time rise]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc measure {clock} {
  lassign [clock_tree $clock] sinks drivers
  set arrivals {}
  set missing {}
  foreach pin $sinks {
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend arrivals [list $time [get_full_name $pin]]
    }
  }
  return [list [lsort -real -index 0 $arrivals] $missing $drivers]
}

proc summary {arrivals} {
  set times [lmap entry $arrivals { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  return [list $latest [expr {$latest - $earliest}] $mean $earliest_pin $latest_pin]
}

set failures {}

# CORE CLOCK
# Skew is the global skew, the latest sink minus the earliest over the whole
# tree, which is stricter than the skew of any launch and capture pair.
lassign [measure core_clk] arrivals missing drivers
foreach pin $drivers {
  if {[dict exists $unannotated $pin]} { lappend failures "net of $pin lacks parasitics" }
}
set sink_names [lmap entry $arrivals { lindex $entry 1 }]
foreach pin $missing { lappend failures "no rising core_clk arrival at $pin" }
if {![llength $arrivals]} { lappend failures "no core_clk sink with an arrival" }

# The sink list must match OpenSTA's own register clock pins, and every SRAM
# must be on the tree.
set on_tree [dict create]
foreach pin [concat $sink_names $missing] { dict set on_tree $pin 1 }
set registers [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] { dict set registers [get_full_name $pin] 1 }
foreach pin [dict keys $registers] {
  if {![dict exists $on_tree $pin]} { lappend failures "register clock pin $pin is off the core_clk tree" }
}
foreach pin [dict keys $on_tree] {
  if {![dict exists $registers $pin]} { lappend failures "core_clk reaches $pin, which is no register clock pin" }
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set sram_count 0
foreach master [lsort -unique $macro_masters] {
  foreach inst [get_cells -filter "ref_name==$master"] {
    set pin "[get_full_name $inst]/clk"
    if {[dict exists $on_tree $pin]} {
      incr sram_count
    } else {
      lappend failures "SRAM clock pin $pin is not a core_clk sink"
    }
  }
}
if {!$sram_count} { lappend failures "no SRAM clock pin found" }

set lead [format "core_clk at %s: %d sinks with %d SRAM" $corner [dict size $on_tree] $sram_count]
if {[llength $arrivals]} {
  lassign [summary $arrivals] insertion skew mean earliest_pin latest_pin
  append lead [format ", insertion %.1f ps against %.0f" $insertion $insertion_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
  }
  append lead [format ", skew %.1f ps against %.0f, mean %.1f ps" $skew $skew_limit $mean]
  if {$skew > $skew_limit} { lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit] }
}

# REPORT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$lead, $parasitics: $verdict"
if {[llength $arrivals]} {
  puts [format "core_clk at %s: latest %.1f ps at %s" $corner $insertion $latest_pin]
  puts [format "core_clk at %s: earliest %.1f ps at %s" $corner [expr {$insertion - $skew}] $earliest_pin]
}
foreach failure [lrange $failures 0 19] { puts "core_clk at $corner: $failure" }
if {[llength $failures] > 20} { puts "core_clk at $corner: [expr {[llength $failures] - 20}] more failures" }

# RING CLOCK
# Reported for information and held to no limit.
lassign [measure ring_clk] ring_arrivals ring_missing ring_drivers
set ring_bare 0
foreach pin $ring_drivers {
  if {[dict exists $unannotated $pin]} { incr ring_bare }
}
if {[llength $ring_arrivals]} {
  lassign [summary $ring_arrivals] ring_insertion ring_skew ring_mean
  puts [format "ring_clk at %s: %d sinks, insertion %.1f ps, skew %.1f ps, mean %.1f ps, %d without an arrival, %d nets without parasitics (no limit)" \
    $corner [llength $ring_arrivals] $ring_insertion $ring_skew $ring_mean [llength $ring_missing] $ring_bare]
} else {
  puts "ring_clk at $corner: no sinks with an arrival (no limit)"
}

puts "check_clock $corner: $verdict"
if {$verdict ne "PASS"} { exit 1 }
