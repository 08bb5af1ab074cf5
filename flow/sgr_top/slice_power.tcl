# ==============================================================================
# slice_power.tcl
# Virus power of one placed slice, for the top's IR run
# ==============================================================================
# SLICE_BUILD_DIR names the slice's build folder and POWER_STAGE its stage;
# the figures go to POWER_OUT.

source [file join [file dirname [file dirname [file normalize [info script]]]] sgr_slice setup.tcl]
source $flow_dir/sgr_top/virus.tcl
set build_dir $::env(SLICE_BUILD_DIR)

set corner_names {typical}
set corner_tags  {typical TT}
set macro_libs   [list $views_dir/fakeregfile_128x64.lib]
load_stage $::env(POWER_STAGE)
estimate_parasitics -placement
virus_activity

# ------------------------------------------------------------------------------
# Logic and memories
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set logic {}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    } elseif {![[$inst getMaster] isFiller]} {
        lappend logic [$inst getName]
    }
}
set logic_w  [instance_power $logic]
set memory_w [instance_power $memories]

# The memories are taken from the Liberty view at the virus's enable duty, as
# sign-off takes them. With two lanes the virus reads and writes every macro in
# every cycle, so each draws the specification's 2 mW and nothing is added.
set memory_mw [expr {$memory_w * 1e3}]

set figures [list stage $::env(POWER_STAGE) corner typical activity $virus_activity_rate \
    logic_mw [format %.3f [expr {$logic_w * 1e3}]] memories [llength $memories] \
    memory_mw [format %.3f $memory_mw] total_mw [format %.3f [expr {$logic_w * 1e3 + $memory_mw}]]]
write_text $::env(POWER_OUT) [json_object $figures]
puts "slice virus power: $figures"
