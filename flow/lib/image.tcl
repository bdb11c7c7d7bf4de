# Placement picture

read_db $::env(RESULTS_DIR)/3_place.odb

# Show cells, macros and pins without the supply straps
save_image -resolution 0.12 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
