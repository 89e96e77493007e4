# PIN SIDES
# Luma on the west edge, planes, results and events on the east edge above the macro row, clock,
# reset and scan within 10 um of the middle of the north edge (the specification's pin table), the
# clock pin at the middle itself, so that the tree's root is as far from each corner of the core.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# East pins above the macro row
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set macro_top [expr {max($macro_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set east_bottom [expr {$macro_top + 2.0}]

set_io_pin_constraint -pin_names [port_names {s_left_*}] -region left:$middle-$die_height
set_io_pin_constraint -pin_names [port_names {s_right_*}] -region left:0-$middle
set_io_pin_constraint -pin_names [port_names {s_plane_* m_disp_* evt_*}] -region right:$east_bottom-$middle
# The westmost left-row macro reaches just past the middle. It blocks M1 to M4 only, so the pins
# above its corner leave southward on M5.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in*}] -region top:[expr {$centre - 10.0}]-[expr {$centre - 1.5}]
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region top:[expr {$centre + 1.5}]-[expr {$centre + 10.0}]
