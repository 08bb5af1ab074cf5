# ==============================================================================
# flow.sdc
# Top constraints for placement and repair
# ==============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] sgr_top.sdc]
