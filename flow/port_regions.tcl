# PORT REGISTERS
# The stream ports' register slices stay in a strip along their pins, so that
# each pin reaches its register with a short wire. The strips are inclusive:
# other cells may share them.
proc port_region {name patterns x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "port region $name: no instance matches $patterns" }
  puts [format "PORT REGION %s: %d instances in %.2f %.2f %.2f %.2f" $name $count $x0 $y0 $x1 $y1]
}

port_region west_slices {u_cdef_slice.* u_bnd_slice.*} $core_x0 $band_y0 [expr {$core_x0 + $port_strip}] $band_y1
port_region east_slice {u_output.u_slice.* u_output.credit_return* u_output.sb_done*} \
  [expr {$core_x1 - $port_strip}] $band_y0 $core_x1 $band_y1
port_region north_param {u_param.prm_ready* u_param.input_* u_param.u_input_gate* u_param.fill*} \
  [expr {$block_x1 + 2}] [expr {$core_y1 - $port_strip}] $core_x1 $core_y1
