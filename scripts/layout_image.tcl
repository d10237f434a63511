read_db $::env(IMAGE_DB)

# Only cells and macro outlines are drawn, so that the SRAM columns and the logic bands between
# them stand out. The viewer runs offscreen, since the machine has no display.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_FILE)
