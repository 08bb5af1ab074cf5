# ==============================================================================
# flat_parasitics.tcl
# Estimated parasitics of one level for flat timing
# ==============================================================================
# Run by the layout tool with DESIGN, BUILD_DIR, VIEWS_DIR and FLOW_HOME as for
# a flow stage, FLAT_STAGE naming the database and FLAT_OUT the folder. Writes
# DESIGN_slow.spef and DESIGN_fast.spef from the placement.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(DESIGN) setup.tcl]
set_thread_count 2

set stage $::env(FLAT_STAGE)
if {![file exists [stage_path $stage]]} {
    puts "FAIL missing [stage_path $stage]"
    exit 1
}
load_stage $stage
file mkdir $::env(FLAT_OUT)
estimate_parasitics -placement -spef_file [file join $::env(FLAT_OUT) $design.spef]
foreach corner $corner_names {
    if {![file exists [file join $::env(FLAT_OUT) ${design}_$corner.spef]]} {
        puts "FAIL no parasitics written for $corner"
        exit 1
    }
}
