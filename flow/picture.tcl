source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(FLOW_DEF)

# Units in colours of their own, supply and signal wires hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
set group 0
foreach unit {u_window u_filter.u_coeff_select u_filter.g_classify u_filter.g_lane u_output u_apb_regs u_param} {
  select -type Inst -name $unit* -highlight $group
  incr group
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 600 $::env(FLOW_PICTURE)
