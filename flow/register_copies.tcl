# Every register whose value reaches more than the sink limit, counted through
# buffers and inverters, is copied, and its sinks are shared out among the
# copies by place. The buffers and inverters behind such a register are taken
# out first, and the sinks that need the inverted value get one new inverter
# for each group. The scan chain takes one more sink of each register, and
# timing repair may copy a few gates behind it, so the groups hold the limit
# less one and less a margin. Copies raise the load of the register
# before them, so the search runs until nothing is over. Where the register
# already stands in a scan chain, its copies are spliced into the chain just
# ahead of it, and the next flop of the chain stays on the register itself.
# Synchronizer stages and the first two levels of the reset trees are never
# copied, since each stage of a synchronizer must feed exactly one flop.
source flow/fanout.tcl
set block [ord::get_db_block]
if {![info exists keep_repeaters]} { set keep_repeaters 0 }
set group_limit [expr {$max_sinks - 1 - ($keep_repeaters ? 0 : $copy_margin)}]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {items} {
  set count [llength $items]
  list [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count))}] \
       [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double($count))}]
}

# Cuts a list of {weight x y pin} into groups of at most the limit in weight,
# halving along the wider side at the median.
proc split_by_place {items limit} {
  set total [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 0 }]]
  if {$total <= $limit || [llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# Takes out the buffers and inverters behind a net, and returns its sinks as
# {pin inverted}.
proc strip_repeaters {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      lappend sinks [list $iterm $inverted]
      continue
    }
    set flip [sta::find_liberty_cell [[$inst getMaster] getName]]
    set flip [expr {$inverted ^ [$flip is_inverter]}]
    set output [[lindex [signal_pins $inst output] 0] getNet]
    if {$output ne "NULL"} {
      if {[llength [$output getBTerms]]} {
        lappend sinks [list $iterm $inverted]
        continue
      }
      lappend sinks {*}[strip_repeaters $output $flip]
      foreach load [$output getITerms] { $load disconnect }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }
  return $sinks
}

# A name for a new cell and its output net that neither has yet, since the
# script runs again after timing repair.
proc fresh_name {base counter} {
  global block
  upvar $counter count
  while {[$block findInst $base[incr count]] ne "NULL" || [$block findNet $base${count}_out] ne "NULL"} {}
  return $base$count
}

proc drive_group {net group} {
  foreach item $group {
    set load [lindex $item 3]
    $load disconnect
    $load connect $net
  }
}

set copies 0
set inverters 0
for {set round 1} {$round <= 8} {incr round} {
  set over {}
  foreach output [register_outputs] {
    set sinks [lmap sink [net_sinks [$output getNet]] { expr {[[$sink getMTerm] getName] eq "SI" ? [continue] : $sink} }]
    set name [[$output getInst] getName]
    if {[llength [lmap pattern $copy_keep_out { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    if {[llength $sinks] > $group_limit} { lappend over $output }
  }
  puts "COPIES round $round: [llength $over] registers over $group_limit sinks"
  if {![llength $over]} break

  foreach output $over {
    set net [$output getNet]
    set register [$output getInst]
    set name [$register getName]

    # Sinks that need the inverted value get an inverter for each group.
    # After timing repair the buffers and inverters stay, and each load of
    # the register counts with the sinks behind it.
    set items {}
    set inverted {}
    set chain_next {}
    # A buffer or inverter that alone serves more than a group is taken out
    # as before timing repair.
    set keep $keep_repeaters
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [llength [pin_sinks $pin]] > $group_limit} { set keep 0 }
    }
    if {$keep} {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set sinks [pin_sinks $pin]
        if {[lsearch -exact [lmap sink $sinks { [$sink getMTerm] getName }] SI] >= 0} {
          lappend chain_next $pin
        }
        lappend items [list [llength $sinks] {*}[pin_point $pin] $pin]
      }
    } else {
      foreach sink [strip_repeaters $net] {
        lassign $sink pin flip
        if {[[$pin getMTerm] getName] eq "SI"} {
          lappend chain_next $pin
          lappend items [list 1 {*}[pin_point $pin] $pin]
        } elseif {$flip} {
          lappend inverted [list 1 {*}[pin_point $pin] $pin]
        } else {
          lappend items [list 1 {*}[pin_point $pin] $pin]
        }
      }
    }
    foreach group [split_by_place $inverted $group_limit] {
      if {![llength $group]} continue
      set gate_name [fresh_name ${name}_invert inverters]
      set gate [odb::dbInst_create $block $inverter $gate_name]
      set gate_net [odb::dbNet_create $block ${gate_name}_out]
      [$gate findITerm A] connect $net
      [$gate findITerm Y] connect $gate_net
      drive_group $gate_net $group
      $gate setLocation {*}[centre $group]
      $gate setPlacementStatus PLACED
      lappend items [list [llength $group] {*}[centre $group] [$gate findITerm A]]
    }

    # The group that holds the next flop of the scan chain, else the one
    # nearest the register, stays on it. Each other group gets a copy at its
    # centre, with the register's own inputs.
    set groups [split_by_place $items $group_limit]
    lassign [pin_point $output] home_x home_y
    set distances [lmap group $groups {
      lassign [centre $group] x y
      expr {abs($x - $home_x) + abs($y - $home_y)}
    }]
    set home [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set index 0
    foreach group $groups {
      foreach item $group { if {[lindex $item 3] in $chain_next} { set home $index } }
      incr index
    }
    drive_group $net [lindex $groups $home]
    set chain [$register findITerm SI]
    set chain_net [expr {$chain eq "NULL" ? "NULL" : [$chain getNet]}]
    set index 0
    foreach group $groups {
      if {$index == $home} { incr index; continue }
      incr index
      # A copy of a copy takes its name from the synthesized register, so
      # that every copy names its source.
      set copy_name [fresh_name [regsub {(_copy[0-9]+)+$} $name ""]_copy copies]
      set copy [odb::dbInst_create $block [$register getMaster] $copy_name]
      foreach term [signal_pins $register input] {
        set pin [[$term getMTerm] getName]
        if {[$term getNet] ne "NULL" && $pin ne "SI"} { [$copy findITerm $pin] connect [$term getNet] }
      }
      set copy_net [odb::dbNet_create $block ${copy_name}_out]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      drive_group $copy_net $group
      if {$chain_net ne "NULL"} {
        [$copy findITerm SI] connect $chain_net
        set chain_net $copy_net
      }
      $copy setLocation {*}[centre $group]
      $copy setPlacementStatus PLACED
    }
    if {$chain_net ne "NULL" && $chain_net ne [$chain getNet]} {
      $chain disconnect
      $chain connect $chain_net
    }
  }
}
global_connect
puts "COPIES $copies registers and $inverters inverters added"
