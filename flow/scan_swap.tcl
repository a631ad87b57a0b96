# Each plain flop becomes its scan twin in place, under its own name, so that
# registers still pair with the RTL's. Synchronizer stages and the reset
# synchronizers' flops stay plain and off the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $scan_flop [$master getName]]} continue
  set name [$inst getName]
  if {[lsearch -glob -inline $scan_keep_out $name] ne "" ||
      [llength [lmap pattern $scan_keep_out { if {[string match $pattern $name]} { set pattern } else continue }]]} {
    incr kept
    continue
  }
  set vt [lindex [split [$master getName] _] end]
  set twin [[ord::get_db] findMaster $scan_twin$vt]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, kept $kept plain"
