source $::env(AFU_ROW_SCRIPTS)/arrangement.tcl

# The strip script has joined every cell to the supplies.
set_voltage_domain -name CORE -power VDD -ground VSS

set plan [row_arrangement]
lassign [dict get $plan core] core_x core_y
set strap_width 2.2
set top_width $::env(AFU_ROW_TOP_WIDTH)

# STRIPS
# Rails in every row, TopMetal1 straps north to south, and TopMetal2 straps east to west over the
# whole row, which are the row's supply pins. Over the macros only the TopMetal2 straps remain. The
# first TopMetal1 pair is centred in the west end strip, and the arrangement's pitch puts another
# pair in the middle of the east one. The first TopMetal2 pair is centred on the south strip. An offset
# places the centre line of a pair's first strap, which pdngen gives to VSS.
set west_middle [expr {$core_x + [dict get $plan end_w] / 2.0}]
set strap_offset [expr {$west_middle - $strap_width - $core_x}]
set top_offset [expr {[dict get $plan strip_h] / 2.0 - $top_width}]

define_pdn_grid -name strips -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid strips -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid strips -layer TopMetal1 -width $strap_width -spacing $strap_width \
  -pitch [dict get $plan strap_pitch] -offset [format %.2f $strap_offset]
add_pdn_stripe -grid strips -layer TopMetal2 -width $top_width -spacing $top_width \
  -pitch $::env(AFU_ROW_TOP_PITCH) -offset [format %.2f $top_offset]
add_pdn_connect -grid strips -layers {Metal1 TopMetal1}
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

# MACROS
# The macros' supply pins are TopMetal1 straps north to south, so every TopMetal2 strap that crosses
# one joins it.
define_pdn_grid -name macros -macro -cells $::env(AFU_ROW_MACRO) -voltage_domains CORE
add_pdn_connect -grid macros -layers {TopMetal1 TopMetal2}
