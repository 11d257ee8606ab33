# Layout picture from a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(IMAGE)
