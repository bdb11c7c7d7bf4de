# Layout picture

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.12}]

# Show cells, macros and pins without the supply straps, of the whole
# block or of IMAGE_AREA (x0 y0 x1 y1 in um) with the straps
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $resolution $::env(IMAGE)
} else {
    save_image -resolution $resolution \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        $::env(IMAGE)
}
puts "Wrote $::env(IMAGE)"
