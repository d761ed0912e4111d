read_db $::env(PICTURE_DB)

# PICTURE
# The finish stage's view at a width that the README shows whole.
save_image -width 960 \
  -display_option {Layers/* false} \
  -display_option {Layers/met1 true} \
  -display_option {Layers/met2 true} \
  -display_option {Layers/met3 true} \
  -display_option {Layers/met4 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  $::env(PICTURE_PNG)
