# Layout picture

read_db $::env(PICTURE_DB)

# Show cells and macros without the supply straps
set commands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append commands "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
gui::show $commands false
puts "layout_picture: wrote $::env(PICTURE_PNG)"
exit
