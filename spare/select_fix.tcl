source flow/settings.tcl

# A metal-only fix: the cells that it needs, each on the nearest free spare
# of a fitting kind, written out as an edit for spare/metal_fix.tcl.
#
# The fix file has a line a cell:
#   need NAME KIND PIN=NET ...   a new cell of KIND (AO31, BUF, SDFH and so
#                                on), named NAME if it is a register
#   move CELL                    CELL's function, pins and name on a spare
#   retire CELL                  CELL is left unused
# A moved or retired cell keeps its place, its output is cut and its inputs
# are tied, apart from a flop's clock, which stays on its leaf so that the
# flop is never unclocked.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc family {master} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> name]} { return $master }
  return $name
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_tie_net $net]} { return 0 }
  }
  return 1
}

# FREE SPARES AND TIES
set free {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_*_tie_* $name]} {
    lappend ties $inst
  } elseif {[is_free $inst]} {
    lappend free $inst
  }
}
puts "select: [llength $free] free spares, [llength $ties] ties"

proc nearest_tie {point} {
  global ties
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach tie $ties {
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return [[$best findITerm L] getNet]
}

# FIX
set needs {}
set retired {}
set handle [open $::env(FIX)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    need {
      set pins {}
      foreach pair [lrange $words 3 end] { lappend pins {*}[split $pair =] }
      lappend needs [list [lindex $words 1] [lindex $words 2] $pins ""]
    }
    move {
      set cell [$block findInst [lindex $words 1]]
      if {$cell eq "NULL"} { error "select: no cell [lindex $words 1]" }
      set pins {}
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
      lappend needs [list [$cell getName] [family [[$cell getMaster] getName]] $pins $cell]
      lappend retired $cell
    }
    retire {
      set cell [$block findInst [lindex $words 1]]
      if {$cell eq "NULL"} { error "select: no cell [lindex $words 1]" }
      lappend retired $cell
    }
    default { error "select: cannot read '$line'" }
  }
}
close $handle

# CHOICE
# The nearest free spare of the moved cell's own master, else of its kind,
# from the moved cell's place or from the mean of the cells on the new
# cell's nets (clock aside)
proc target {pins} {
  global block retired
  set sx 0.0
  set sy 0.0
  set count 0
  foreach {pin name} $pins {
    if {$pin eq "CLK"} continue
    foreach iterm [[$block findNet $name] getITerms] {
      if {[lsearch -exact $retired [$iterm getInst]] >= 0} continue
      lassign [centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set edit [open $::env(EDIT) w]
puts $edit "# Metal-only edit written by spare/select_fix.tcl from $::env(FIX)"
set used {}
foreach need $needs {
  lassign $need name kind pins old
  set point [expr {$old ne "" ? [centre $old] : [target $pins]}]
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach exact {1 0} {
    foreach inst $free {
      set master [[$inst getMaster] getName]
      if {[family $master] ne $kind || [lsearch -exact $used $inst] >= 0} continue
      if {$exact && ($old eq "" || $master ne [[$old getMaster] getName])} continue
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "select: no free spare of kind $kind for $name" }
  lappend used $best
  set spare [$best getName]
  set master [[$best getMaster] getName]
  set message [format "%s (%s) on %s (%s), %.1f um away" $name $kind $spare $master [expr {$best_distance / $units}]]
  puts "select: $message"
  puts $edit "\n# $message"
  if {$old ne ""} {
    puts $edit "retire [list [$old getName]]"
  }
  puts $edit "take_spare $spare"
  foreach {pin net} $pins { puts $edit "rewire $spare $pin [list $net]" }
  if {[string match SDFH* $master] || $old ne "" && [string match SDFH* [[$old getMaster] getName]]} {
    puts $edit "rename_register $spare [list $name]"
  }
}

# Cells that the fix leaves unused: output cut, inputs on the nearest tie
puts $edit "\n# Cells left unused"
foreach cell $retired {
  set tie [nearest_tie [centre $cell]]
  puts $edit "tie_off [list [$cell getName]] [$tie getName]"
}
close $edit
puts "select: edit written to $::env(EDIT)"
