# Setup endpoints below a margin at SS, by cause: the synchronized reset's
# fan-out, clock-gate enables, ready inputs, other ports, SRAM pins, and the
# datapath by unit. Written to a file and the log.
proc setup_start_of {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] ni {core_clk ring_clk}} { return $pin }
      continue
    }
    set tail [lindex [split [get_full_name $pin] /] end]
    if {$tail in {Q QN} || [string match rd_out* $tail]} { return $pin }
  }
  error "setup classes: no start on the path to [get_full_name [$path_end pin]]"
}

proc setup_unit_of {name} {
  foreach {pattern unit} {
    u_front_end.lane*           "datapath, mixer lanes"
    u_back_end.u_fine_bin*      "datapath, fine-bin rotator"
    u_back_end.u_vector*        "datapath, vectoring CORDIC"
    u_back_end.u_peak*          "datapath, peak and linear CORDIC"
    u_back_end.u_snap*          "datapath, raster snap"
    u_back_end.u_regression*    "datapath, regression"
    u_back_end*                 "datapath, back end other"
    u_front_end*                "datapath, front end other"
    u_sequencer*                "datapath, sequencer"
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return "datapath, top and ring"
}

proc report_setup_classes {margin file} {
  set order {"reset to ports" "reset to clock-gate enables" "reset to registers" \
    "clock-gate enables" "ready inputs" "other ports" "SRAM" \
    "datapath, mixer lanes" "datapath, fine-bin rotator" "datapath, vectoring CORDIC" \
    "datapath, peak and linear CORDIC" "datapath, raster snap" "datapath, regression" \
    "datapath, back end other" "datapath, front end other" "datapath, sequencer" "datapath, top and ring"}
  set classes {}
  foreach name $order { dict set classes $name [list 0 1e9] }
  set worst_paths {}
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $ends {
    set end [$path_end pin]
    set start [setup_start_of $path_end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_pin [lindex [split $end_name /] end]
    set end_port [$end is_top_level_port]
    set start_port [$start is_top_level_port]
    set end_gate [expr {!$end_port && $end_pin eq "ENA"}]
    set end_sram [expr {!$end_port && [string match fakeram* [[[$end instance] cell] name]]}]
    set start_sram [expr {!$start_port && [string match fakeram* [[[$start instance] cell] name]]}]
    if {[string match *reset_n_reg* $start_name] || [string match *reset_sync* $start_name]} {
      set class [expr {$end_port ? "reset to ports" : ($end_gate ? "reset to clock-gate enables" : "reset to registers")}]
    } elseif {$end_gate} {
      set class "clock-gate enables"
    } elseif {$start_port && [string match *ready $start_name]} {
      set class "ready inputs"
    } elseif {$start_port || $end_port} {
      set class "other ports"
    } elseif {$start_sram || $end_sram} {
      set class "SRAM"
    } else {
      set class [setup_unit_of $end_name]
    }
    lassign [dict get $classes $class] count worst
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $worst} {
      dict set worst_paths $class [format "%.1f ps from %s to %s" $slack $start_name $end_name]
    }
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
  }
  set report [open $file w]
  set total 0
  set line [format "%-34s %9s %12s" "setup endpoints below ${margin} ps" count "worst (ps)"]
  puts $report $line
  puts $line
  foreach class $order {
    lassign [dict get $classes $class] count worst
    incr total $count
    set line [expr {$count ? [format "%-34s %9d %12.1f" $class $count $worst] : [format "%-34s %9d %12s" $class 0 -]}]
    puts $report $line
    puts $line
  }
  set line [format "%-34s %9d" total $total]
  puts $report $line
  puts $line
  foreach class $order {
    if {[dict exists $worst_paths $class]} {
      puts $report "worst $class: [dict get $worst_paths $class]"
      puts "worst $class: [dict get $worst_paths $class]"
    }
  }
  close $report
}
