# A group of spare gates stands at every point of a square grid over the rows,
# for later metal-only changes. Inputs are tied low and the gates are kept as
# they are. The spare flop is left free, since a kept flop stops the tree
# builder.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spare_masters {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx2 BUFx2 DFFHQNx1}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set core [$block getCoreArea]
set step [expr {round($spare_pitch * $dbu)}]
set groups 0
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set over_macro 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set over_macro 1 }
    }
    if {$over_macro} continue
    incr groups
    set tie [odb::dbInst_create $block $tie_master spare_${groups}_tie]
    set low [odb::dbNet_create $block spare_${groups}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [$tie getName]
    foreach name $spare_masters {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_R] spare_${groups}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match DFF* $name]} { set_dont_touch [$inst getName] }
    }
  }
}
global_connect
puts "SPARES $groups groups of [llength $spare_masters] cells"
