# Hold endpoints below a margin at FF, by path class: scan shift into SI,
# scan enable into SE, SRAM pins, ports, and register to register within one
# leaf net or across leaves. Written to a file and the log.
proc clock_net_of {inst} {
  foreach name {CLK clk} {
    set pin [sta::find_pin "[get_full_name $inst]/$name"]
    if {$pin ne "NULL" && $pin ne ""} { return [get_full_name [$pin net]] }
  }
  return ""
}

proc report_hold_classes {margin file} {
  set classes {}
  set worst_paths {}
  foreach name {"scan shift" "scan enable" "SRAM" "port" "functional, one leaf" "functional, across leaves"} {
    dict set classes $name [list 0 1e9 0.0]
  }
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $ends {
    # The path runs from the clock port through the launching register; its
    # data start is an input port or a register's or SRAM's output.
    set pins [lreverse [[$path_end path] pins]]
    set end [lindex $pins end]
    set start ""
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        if {[get_full_name $pin] ni {core_clk ring_clk}} { set start $pin; break }
        continue
      }
      set tail [lindex [split [get_full_name $pin] /] end]
      if {$tail in {Q QN} || [string match rd_out* $tail]} { set start $pin; break }
    }
    if {$start eq ""} { error "hold classes: no start on the path to [get_full_name $end]" }
    set end_pin [lindex [split [get_full_name $end] /] end]
    set end_port [$end is_top_level_port]
    set start_port [$start is_top_level_port]
    set end_sram [expr {!$end_port && [string match fakeram* [[[$end instance] cell] name]]}]
    set start_sram [expr {!$start_port && [string match fakeram* [[[$start instance] cell] name]]}]
    if {$end_pin eq "SI"} {
      set class "scan shift"
    } elseif {$end_pin eq "SE"} {
      set class "scan enable"
    } elseif {$end_sram || $start_sram} {
      set class "SRAM"
    } elseif {$end_port || $start_port} {
      set class "port"
    } elseif {[clock_net_of [$start instance]] eq [clock_net_of [$end instance]]} {
      set class "functional, one leaf"
    } else {
      set class "functional, across leaves"
    }
    lassign [dict get $classes $class] count worst skew
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $worst} {
      dict set worst_paths $class [format "%.1f ps, skew %.1f ps, from %s to %s" \
        $slack [expr {[$path_end clk_skew] * 1e12}] [get_full_name $start] [get_full_name $end]]
    }
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}] \
      [expr {$skew + [$path_end clk_skew] * 1e12}]]
  }
  set report [open $file w]
  set total 0
  foreach channel [list stdout $report] {
    puts $channel [format "%-28s %9s %12s %14s" "hold endpoints below ${margin} ps" count "worst (ps)" "mean skew (ps)"]
  }
  dict for {class figures} $classes {
    lassign $figures count worst skew
    incr total $count
    set line [expr {$count ? [format "%-28s %9d %12.1f %14.1f" $class $count $worst [expr {$skew / $count}]] \
                           : [format "%-28s %9d %12s %14s" $class 0 - -]}]
    puts $report $line
    puts $line
  }
  puts $report [format "%-28s %9d" total $total]
  puts [format "%-28s %9d" total $total]
  dict for {class text} $worst_paths {
    puts $report "worst $class: $text"
    puts "worst $class: $text"
  }
  close $report
}
