# ============================================================================
# spare_image.tcl : picture of a level with its spare clusters
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
set lefs $cell_lefs
if {[info exists block_lefs]} {
  set lefs [concat $lefs $block_lefs]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Spares in the highlight colour over the placed cells, wires left out so
# that the clusters stand out
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set spares [select -type Inst -name spare_* -highlight 0]
  puts "spare image: $spares spares highlighted"
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
gui::show save_picture false
