# ==============================================================================
# func.sdc
# Functional mode of the top
# ==============================================================================

set sdc_mode func
source [file join [file dirname [info script]] sgr_top.sdc]
