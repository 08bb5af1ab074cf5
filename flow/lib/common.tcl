# ==============================================================================
# common.tcl
# Kit files, stage loading and saving
# ==============================================================================

set_thread_count 8

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
set flow_lib_dir [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $flow_lib_dir]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $platform_dir/lib/NLDM
set kit_lef_dir  $platform_dir/lef
set build_dir    $::env(BUILD_DIR)
set views_dir    $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Power plan
# ------------------------------------------------------------------------------
# 1.1 adds half-pitch straps over the slice's lane band and strap pairs over
# the core_clk tree's cells before global routing. 1.0 is release 1.0's grid
# with its IR stage on the routed database.
set power_plan   [expr {[info exists ::env(POWER_PLAN)] ? $::env(POWER_PLAN) : "1.1"}]
if {$power_plan ni {1.0 1.1}} { error "common: power plan $power_plan is neither 1.0 nor 1.1" }

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_R
set rc_rules     $platform_dir/rcx_patterns.rules
set vt_tags      {R L SL}
set fill_cells   [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]
set lib_vts      {RVT LVT SLVT}
set tech_lef     $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [lmap tag $vt_tags { set _ $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

# Timing corners, each timed for setup and hold
set corner_names {slow fast}
set corner_tags  {slow SS typical TT fast FF}

# Clock buffers stay RVT, as the flops do.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Barred from repair: the kit's smallest drives and the flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc corner_libs {corner} {
    global kit_lib_dir lib_vts corner_tags
    set tag [dict get $corner_tags $corner]
    set libs {}
    foreach vt $lib_vts {
        foreach group {INVBUF_ AO_ OA_ SIMPLE_} date {220122 211120 211120 211120} {
            lappend libs $kit_lib_dir/asap7sc7p5t_${group}${vt}_${tag}_nldm_${date}.lib.gz
        }
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $libs
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# Tool-specific settings live beside the tool wrappers, outside the flow.
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { return }
    set script [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

# ------------------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------------------
proc read_libraries {{read_lefs 1}} {
    global tech_lef cell_lefs corner_names macro_lefs macro_libs
    define_corners {*}$corner_names
    if {$read_lefs} {
        read_lef $tech_lef
        foreach lef $cell_lefs { read_lef $lef }
        foreach lef $macro_lefs { read_lef $lef }
    }
    foreach corner $corner_names {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        # A hardened level has one view a corner, named by CORNER in its path.
        foreach lib $macro_libs { read_liberty -corner $corner [string map [list CORNER $corner] $lib] }
    }
}

proc read_constraints {} {
    global sdc_file platform_dir dont_use_cells
    source_constraints $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    hook constraints
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
proc repair_hold {margin} {
    set ::hold_repair_options {}
    hook hold_repair
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

# ------------------------------------------------------------------------------
# Port budgets on the stage's parasitics
# ------------------------------------------------------------------------------
# The port budgets count from the register whose clock arrives nearest the
# mean, and the constraints pick it when they are read: on loading a stage,
# that is before any parasitics, on bare wires. On the routed top the
# register so picked lay 10 ps off the one that sign-off picks on its
# extraction. A stage that repairs therefore annotates its parasitics, reads
# the constraints again and annotates once more, since a load that the
# constraints set after the parasitics is timed wrongly until they are read
# again.
proc annotate_with_budgets {script} {
    uplevel 1 $script
    read_constraints
    uplevel 1 $script
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
proc stage_path {name {suffix odb}} {
    return [file join $::build_dir $name.$suffix]
}

proc load_stage {name} {
    read_libraries 0
    read_db [stage_path $name]
    read_constraints
}

proc save_stage {name} {
    write_db      [stage_path $name odb]
    write_def     [stage_path $name def]
    write_verilog [stage_path $name v]
}

proc port_net_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}
