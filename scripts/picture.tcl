read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The whole outline with the cells, the SRAMs and the M8 and M9 grid.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 4]

save_image -width 3000 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(PICTURE_FILE)

# The core alone, cells and SRAMs without the grid
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -width 2400 -area [list 0 0 \
  [ord::dbu_to_microns [expr {[$core xMax] + $margin}]] [ord::dbu_to_microns [$die yMax]]] \
  [file rootname $::env(PICTURE_FILE)]_core.png
