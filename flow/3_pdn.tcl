source flow/settings.tcl
set out $::env(BUILD)

read_db $out/2_floorplan.odb
source flow/libraries.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  if {[$supply getBTerms] eq ""} {
    set port [odb::dbBTerm_create $supply $net]
    $port setIoType INOUT
    $port setSigType [$supply getSigType]
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the block pins. M7 has only the narrow straps under the M9
# straps that join M6 to M8, and the cut pitches keep V6 and V8 legal.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $followpin_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -pitch 0.54 -offset 0 -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $offset

# The rows in the channel between the bank columns end 4.8 um east of its
# only M5 pair, where the SRAM clock buffers stand beside the east column's
# clock pins. One more pair runs just inside those row ends, on the M5
# tracks (0.048 um) of the others.
set block [ord::get_db_block]
set east_column [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  ord::dbu_to_microns [[$inst getBBox] xMin]
}]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centre [expr {$east_column - $halo - $channel_strap_margin - 0.072 - 1.5 * $width - $core_x}]
set channel_offset [expr {$offset + 0.048 * floor(($centre - $offset) / 0.048)}]
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $channel_offset \
  -number_of_straps 1

lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $pitch -offset $offset
lassign $m7_strap width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing 0.4 -pitch $pitch -offset $offset
lassign $m8_strap width pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing 0.4 -pitch $pitch -offset $offset -extend_to_boundary
lassign $m9_strap width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing 0.4 -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
lassign $m5_strap width pitch offset
# The SRAM rails are M4. Over the capture banks M6 stays free of straps,
# since the stream and the read data cross the bank columns on M6, so M5
# meets M8 there through stacked vias.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo [list $halo $halo $halo $halo] \
  -voltage_domains CORE -obstructions M6
add_pdn_stripe -grid banks -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {M4 M5}
# Seven rows of cuts keep the M6 landing under the 0.64 um limit on its
# height, with every V7 cut enclosed at the ends of the stack.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
define_pdn_grid -name buffers -macro -cells fakeram7_128x64 -halo [list $halo $halo $halo $halo] \
  -voltage_domains CORE
add_pdn_stripe -grid buffers -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
# Each of these SRAMs draws its 2.5 mW through the M6 straps over it, so
# M7 straps at the M6 pitch take the current up to M8 within 2.7 um.
lassign $buffer_m7_strap width pitch offset
add_pdn_stripe -grid buffers -layer M7 -width $width -spacing 0.4 -pitch $pitch -offset $offset
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}

pdngen

source flow/sram_straps.tcl

write_db $out/3_pdn.odb
