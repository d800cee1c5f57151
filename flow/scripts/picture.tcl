# Layout picture
read_db $::env(FLOW_DIR)/place.odb

# Draw without the supply meshes, which would hide the cells
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/reports/place.png
