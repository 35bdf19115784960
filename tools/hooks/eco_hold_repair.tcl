# Hold repair of the ECO stage, sourced by flow/common/eco.tcl
# laypnr's repair_timing -hold pads every endpoint below a few ps beyond the
# margin, not only those that miss it. A level that sets
# eco_hold_misses_only repairs the endpoints below the margin alone
# (-hold_missed_only), which OpenROAD's repair_timing does not offer.
set hold_options {}
if {[info exists ::eco_hold_misses_only] && $::eco_hold_misses_only} {
  lappend hold_options -hold_missed_only
}
repair_timing -hold -hold_margin $::eco_hold_margin {*}$hold_options
