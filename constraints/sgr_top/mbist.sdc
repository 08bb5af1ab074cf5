# ==============================================================================
# mbist.sdc
# Memory test mode of the top
# ==============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] sgr_top.sdc]
