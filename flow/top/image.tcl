# ==========================================================================
# image.tcl
# Placement picture of a top database
# ==========================================================================

read_db $::env(DATABASE)
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
