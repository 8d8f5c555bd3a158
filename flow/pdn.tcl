# ============================================================================
# pdn.tcl
# Power grid of frg_slice from the rails to M9
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Tile rows and columns, from the placed macros
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set tiles_lx $core_ux
set south_uy $core_ly
set north_ly $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set tiles_lx [expr {min($tiles_lx, double([$box xMin]) / $dbu)}]
  if {[$box yMin] == [$core yMin]} {
    set south_uy [expr {max($south_uy, double([$box yMax]) / $dbu)}]
  } else {
    set north_ly [expr {min($north_ly, double([$box yMin]) / $dbu)}]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M7 run north-south, M6 and M8 east-west. M7 joins M6 to the top
# mesh, and is kept narrow so that most M7 tracks stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 10.8 -offset 1.0

# The SRAMs put about 2.3 W/mm2 on the tile rows, so the mesh on M8 and M9 is
# wider over the tiles. Each band gets its own straps at a common pitch of
# 10.8 um, under which every 16 um bump pad covers a strap of its own net.
# At 1.6 um on that pitch, VSS dropped 3.5% at the south row, whose nearest
# VSS pads lie 27 um north of the macros' centres, so the tile bands take
# straps at half the pitch. Straps of 1 um or wider need 1 um of spacing
# along their length, which at 5.4 um per pair leaves 1.7 um straps.
set mesh_pitch 10.8
proc add_band_straps {layer width low high origin pitch} {
  set offset [expr {$low - $origin + $pitch / 4}]
  set count  [expr {max(1, int(($high - $low) / $pitch + 0.5))}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset -number_of_straps $count
}

add_band_straps M8 1.7 $core_ly  $south_uy $core_ly [expr {$mesh_pitch / 2}]
add_band_straps M8 1.0 $south_uy $north_ly $core_ly $mesh_pitch
add_band_straps M8 1.7 $north_ly $core_uy  $core_ly [expr {$mesh_pitch / 2}]
add_band_straps M9 1.0 $core_lx  $tiles_lx $core_lx $mesh_pitch
add_band_straps M9 1.7 $tiles_lx $core_ux  $core_lx [expr {$mesh_pitch / 2}]

# Vias above M6 take the cut pitches of the kit's spacing rules for V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The core's M5 straps cross each macro's M4 supply stripes and are joined
# to them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
