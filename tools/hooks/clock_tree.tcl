# Clock tree command of laypnr, sourced by flow/common/cts.tcl
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and its default bound is a tenth of the shortest period (80 ps), above the
# core clock's 50 ps. OpenROAD's clock_tree_synthesis has no such option.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
