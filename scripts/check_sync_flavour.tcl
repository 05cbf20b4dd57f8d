read_db $::env(DATABASE)
set block [ord::get_db_block]

# Every stage of each two-flop synchronizer must be LVT. The first stages
# carry their RTL name, and the second is the flop whose D the first reaches
# through inverters and buffers.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set stages {}
foreach inst [$block getInsts] {
  if {![string match *first_stage_reg [$inst getName]] || ![is_register $inst]} continue
  set seconds {}
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend seconds $load
      } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  if {[llength $seconds] != 1} {
    puts "check_sync_flavour: FAIL [$inst getName] reaches [llength $seconds] second stages"
    exit 1
  }
  lappend stages $inst [lindex $seconds 0]
}

set failed 0
foreach inst $stages {
  set master [[$inst getMaster] getName]
  set keep [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]
  if {![string match *_ASAP7_75t_L $master] || $keep ne "dont_touch"} {
    puts "not LVT or not dont_touch: [$inst getName] $master $keep"
    incr failed
  }
}
if {[llength $stages] != 16 || $failed} {
  puts "check_sync_flavour: FAIL $failed of [llength $stages] synchronizer flops off LVT or free, 16 expected"
  exit 1
}
puts "check_sync_flavour: PASS 16 synchronizer flops LVT and dont_touch"
