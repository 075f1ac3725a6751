# ------------------------------------------------------------------
# route_again.tcl  Global route of a whole routed layout, in session
# ------------------------------------------------------------------

# Sourced after flow/config.tcl and read_db. The signal wires are taken
# off in this session only, so that every net is routed anew with the
# base's layer adjustments, as at the base's route stage. Returns the
# count of nets whose wires were taken off.
proc route_again {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    return $count
}
