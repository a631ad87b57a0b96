source flow/setup.tcl
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design reedmace_lr
read_sdc constraints/func.sdc
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE
# The core holds the cells and SRAMs at the starting utilization, with every
# scan flop already at the size of its scan twin:
#   core area = (cell area + flop count * scan growth + SRAM area) / utilization
#   core width = sqrt(aspect ratio * core area), core height = area / width
# Heights step by 2.16 um (8 rows, 45 M4 tracks) and widths by 0.108 um
# (2 sites, 3 M3 tracks), so rows, tracks and SRAM pins stay in step.
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match $scan_flop [$master getName]]} { incr flop_count }
  }
}
set twin [[ord::get_db] findMaster ${scan_twin}R]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {([$twin getWidth] - [$plain getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
set placed_area [expr {$cell_area + $flop_count * $scan_growth + $sram_area}]
set core_area [expr {$placed_area / $utilization_target}]
set core_width [expr {round(sqrt($aspect_ratio * $core_area) / 0.108) * 0.108}]
set core_height [expr {round($core_area / $core_width / 2.16) * 2.16}]
puts [format "FLOORPLAN cells %.1f um2, %d flops (+%.3f um2 each), SRAMs %.1f um2" \
  $cell_area $flop_count $scan_growth $sram_area]
puts [format "FLOORPLAN core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * $placed_area / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM COLUMNS
# Columns pair face to face: the west one of a pair is mirrored (MY) so that
# both pin edges face the channel between them, and pairs stand back to back.
# Back-to-back SRAMs 0.02 um apart broke the M4 spacing between their
# obstructions, so pairs stand a gap apart.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set column 0
set placed {}
foreach {group pattern columns} $sram_groups {
  set members [lsort -dictionary [lsearch -all -inline -glob $srams $pattern]]
  set members [lmap name $members { if {$name in $placed} continue; set name }]
  if {[llength $members] != 2 * $columns} {
    error "SRAM group $group: [llength $members] instances for $columns columns"
  }
  foreach {north south} $members {
    set pair_x [expr {$core_x0 + ($column / 2) * ceil((2 * $sram_width + $channel_width + $pair_gap) / 0.108) * 0.108}]
    if {$column % 2 == 0} {
      set x $pair_x
      set orient MY
    } else {
      set x [expr {$pair_x + round(($sram_width + $channel_width) / 0.108) * 0.108}]
      set orient R0
    }
    place_macro -macro_name $north -location [list $x [expr {$core_y1 - $sram_height}]] -orientation $orient
    place_macro -macro_name $south -location [list $x $core_y0] -orientation $orient
    lappend placed $north $south
    incr column
  }
}
if {[llength $placed] != [llength $srams]} { error "SRAMs outside every group" }

# Edges of the SRAM block and of the band between its two rows
set block_x1 $core_x0
set band_y0 $core_y0
set band_y1 $core_y1
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set block_x1 [expr {max($block_x1, [$box xMax] / double($dbu))}]
  if {[$box yMin] / double($dbu) < $core_y0 + 1} {
    set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
  }
}
puts [format "FLOORPLAN SRAM block to x %.3f, band y %.3f to %.3f" $block_x1 $band_y0 $band_y1]
if {$band_y1 - $band_y0 < 10} { error "the band between the SRAM rows is under 10 um" }

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the last few um of each pin
# channel at the band, where its wires turn out of the channel.
for {set pair 0} {$pair < $column / 2} {incr pair} {
  set west [[$block findInst [lindex $placed [expr {4 * $pair}]]] getBBox]
  set east [[$block findInst [lindex $placed [expr {4 * $pair + 2}]]] getBBox]
  set x0 [expr {[$west xMax] / double($dbu)}]
  set x1 [expr {[$east xMin] / double($dbu)}]
  create_blockage -soft -region [list $x0 [expr {$band_y0 - $mouth_depth}] $x1 $band_y0]
  create_blockage -soft -region [list $x0 $band_y1 $x1 [expr {$band_y1 + $mouth_depth}]]
}

# TAPS
# Rows are cut a halo away from the SRAMs, and each row piece starts and ends
# with a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each interface sits on its edge beside the logic that serves it: the west
# inputs in the band, the north and south ports east of the SRAM block.
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns { lappend names {*}[lsearch -all -inline -glob $ports $pattern] }
  switch $side {
    left    { set region left:[format %.3f-%.3f $band_y0 $band_y1] }
    right   { set region right:[format %.3f-%.3f $band_y0 $band_y1] }
    default { set region $side:[format %.3f-%.3f [expr {$block_x1 + 2}] [expr {$core_x1 - 2}]] }
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5

# POWER GRID
# M1 and M2 rails along the rows and M9 straps over the whole core, joined by
# via stacks. Each SRAM gets M8 straps of its own, with via stacks down to its
# M4 supply pins and up to the M9 straps. M8 stays off the rows, where straps
# parallel to the rails would only take tracks. The M9 pitch is under the SRAM
# width less two straps, so that a strap of each net crosses every SRAM.
# Stacks are held to a few cuts across, so that they take few M3 to M7
# tracks, and cut pitches of 0.114 um keep them within the cut spacing rules
# of V6 and V8.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns 2
define_pdn_grid -name sram -macro -cells $sram_master
# The SRAM's M4 supply pins repeat every 0.384 um, 0.096 um wide. Strap
# edges fall midway between them (centres at 0.272 um plus a multiple of
# 0.384 um), so that no strap ends on a pin.
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch -offset 3.344
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch -max_columns 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch
pdngen -failed_via_report $run_dir/failed_vias.rpt

# SCAN FLOPS
source flow/scan_swap.tcl
source flow/port_regions.tcl

report_design_area
write_stage 2_floorplan
