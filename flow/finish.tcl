set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/5_eco.odb
set reports $::env(FLOW_DIR)/reports

# Every cell, fill included, joins the supply nets before anything is written.
global_connect

# OUTPUTS
# Written before any extraction, which drops the router's patches. The DEF
# keeps the met4 band obstructions, and the GDS stream leaves them out.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

# PICTURE
save_image -width 2400 \
  -display_option {Layers/* false} \
  -display_option {Layers/met1 true} \
  -display_option {Layers/met2 true} \
  -display_option {Layers/met3 true} \
  -display_option {Layers/met4 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  $reports/6_final.png
