# ----------------------------------------------------------------------
# setup.tcl    Kit, level settings and checkpoints for every stage
# ----------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# Slow alone, or slow and fast together so that hold is repaired at the
# fast corner. A timing view's session loads its one corner.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
set corner_liberty {slow LIBERTY_SS typical LIBERTY_TT fast LIBERTY_FF}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env([dict get $corner_liberty $corner]) {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library $::env([dict get $corner_liberty $corners]) {
        read_liberty $library
    }
}

# Options that name a corner, empty where only one is loaded
proc corner_option {corner} {
    expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}
}

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# The kit prices clock wires at 51 ohm/um, a mix of layers, where the
# tree's own layer has 19.
proc set_kit_parasitics {} {
    source $::env(PLATFORM)/setRC.tcl
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

# A database behind the clock tree says so, and clock_tree_built is then
# set ahead of the SDC, whose port budgets count from the mean arrival at
# the registers.
proc open_stage {stage sdc} {
    read_db $::build_dir/$stage.odb
    set built [odb::dbIntProperty_find [block] clock_tree_built]
    set ::clock_tree_built [expr {$built ne "NULL" && [$built getValue]}]
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_kit_parasitics
    set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
}

# The DEF serves the open tools and sign-off, the netlist simulation and
# equivalence checks, and the database the next stage.
proc save_stage {stage} {
    write_db      $::build_dir/$stage.odb.new
    write_def     $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    file rename -force $::build_dir/$stage.odb.new $::build_dir/$stage.odb
}

# Whether the signal nets have detailed wires, or global routing guides
proc routed {} {
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc globally_routed {} {
    foreach net [[block] getNets] {
        if {[llength [$net getGuides]]} {
            return 1
        }
    }
    return 0
}

# Scripts of the layout tool's own at named points, if there are any.
proc run_hook {point} {
    set hook $::env(LAYOUT_HOOKS)/$point.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

proc block {} {
    ord::get_db_block
}

proc to_dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

proc to_microns {dbu} {
    expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc find_site {name} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

# Instance name as written, without the escapes of the database.
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}
