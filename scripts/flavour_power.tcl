# Usage: make flavour_power [RUN=build/signoff/NAME]
set run [file normalize $::env(RUN)]
read_db $run/layout/final.odb
set L $::env(LIB_DIR)
foreach v {LVT SLVT RVT} {
  foreach f [list AO_${v}_TT_nldm_211120.lib.gz INVBUF_${v}_TT_nldm_220122.lib.gz OA_${v}_TT_nldm_211120.lib.gz SIMPLE_${v}_TT_nldm_211120.lib.gz SEQ_${v}_TT_nldm_220123.lib] {
    read_liberty $L/asap7sc7p5t_$f
  }
}
read_liberty $run/power/macro0.lib
read_liberty $run/power/macro1.lib
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
proc total {} {
  set p [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $p 3] * 1e3}]
}
set db [ord::get_db]
set base [total]
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN)x\d_ASAP7_75t_R$} $m]} {
    regsub {_R$} $m _L l
    $inst swapMaster [$db findMaster $l]
    incr flops
  }
}
set lvt_flops [total]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] && [regexp {_ASAP7_75t_L$} $m]} {
    regsub {_L$} $m _SL s
    $inst swapMaster [$db findMaster $s]
    incr buffers
  }
}
set slvt_tree [total]
puts [format "FLAVOUR signed-off %.3f mW; %d flops back to LVT %.3f mW (+%.3f); %d tree buffers back to SLVT %.3f mW (+%.3f)" \
  $base $flops $lvt_flops [expr {$lvt_flops - $base}] $buffers $slvt_tree [expr {$slvt_tree - $lvt_flops}]]
