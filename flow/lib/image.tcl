# Picture of a stage's database

source [file join [file dirname [info script]] openroad.tcl]

set stage $::env(STAGE)
read_db [file join $flow::out $stage.odb]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible false
save_image -resolution 0.05 [file join $flow::out $stage.png]
