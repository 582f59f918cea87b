# ============================================================================
# picture.tcl : small layout picture of a database for the records
# ============================================================================

read_db $::env(PICTURE_DB)

# save_image needs the GUI's renderer, which runs without a display under
# QT_QPA_PLATFORM=offscreen.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
