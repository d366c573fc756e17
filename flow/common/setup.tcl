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

foreach library $::env(LIBERTY_SS) {
    read_liberty $library
}

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc set_kit_parasitics {} {
    source $::env(PLATFORM)/setRC.tcl
}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

proc open_stage {stage sdc} {
    read_db $::build_dir/$stage.odb
    read_sdc $sdc
    set_kit_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
}

# The DEF serves the open tools and sign-off, the netlist simulation and
# equivalence checks, and the database the next stage.
proc save_stage {stage} {
    write_db      $::build_dir/$stage.odb.new
    write_def     $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    file rename -force $::build_dir/$stage.odb.new $::build_dir/$stage.odb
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
