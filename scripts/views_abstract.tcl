set work $::env(VIEWS_WORK)
set corners {slow SS}
source flow/setup.tcl
set_thread_count $::env(VIEWS_THREADS)
read_db $run_dir/6_final.odb

# ABSTRACT
# Each layer in use is blocked over the whole outline. The M8 straps are no
# block pins in the database, so their shapes are listed for the supply pins.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

set block [ord::get_db_block]
set straps [open $work/straps.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [$bterm getNet]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      puts $straps [list [$bterm getName] M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $straps
puts "supply strap pieces on M8 listed in $work/straps.txt"
