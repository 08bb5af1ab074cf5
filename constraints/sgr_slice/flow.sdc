# ==============================================================================
# flow.sdc
# Slice constraints for placement and repair
# ==============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] sgr_slice.sdc]
