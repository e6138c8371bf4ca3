# ----------------------------------------------------------------------------
# save_image.tcl  Layout picture of a database
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_DB)

# The M1 and M2 rails would cover the cells, so they are left out.
save_image -width 800 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE_FILE)
