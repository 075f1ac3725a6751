# ------------------------------------------------------------------
# extraction.tcl  Sign-off extraction of a routed database
# ------------------------------------------------------------------

# The fix stage's rules, which are sign-off's: max RC at the slow
# corner, min at the fast one, and sign-off's cut resistances in ohms.
# The database keeps its own resistances, so they are put back after.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cut_resistances  {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc extract_signoff {name folder} {
    set tech  [ord::get_db_tech]
    set saved {}
    foreach {layer ohms} $::cut_resistances {
        lappend saved $layer [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach {corner model} {slow max fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::extraction_rules.$model.calibre
        write_spef $folder/${name}_$corner.spef
    }
    foreach {layer ohms} $saved {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/${name}_$corner.spef
    }
}
