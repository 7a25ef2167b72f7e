# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, an average over the lower
# layers. Clock nets route on M5 and above, which has 19.
set_wire_rc -clock -layer M5
