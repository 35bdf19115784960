source $::env(FLOW_DIR)/common/platform.tcl

read_physical
read_def $::env(FLOW_DEF)

save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
