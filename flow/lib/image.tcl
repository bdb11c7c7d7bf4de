# Layout picture

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Show cells, macros and pins without the supply straps
save_image -resolution 0.12 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
