# Centres of the placed standard cells and of the spares, for check_spares.py
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(POINTS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    puts $handle [format "cell %s %s %.3f %.3f" $name [$master getName] $x $y]
    continue
  }
  # A spare is free while its output is open and every input is on a spare tie
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_*_low_* [$net getName]]} { set free 0 }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { set free 0 }
    }
  }
  puts $handle [format "spare %s %s %.3f %.3f %d" $name [$master getName] $x $y $free]
}
close $handle
