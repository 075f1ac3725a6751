# ------------------------------------------------------------------
# congestion_causes.tcl  One ECO change alone on the base, routed again
# ------------------------------------------------------------------

# Runs from the repository root in the router. It reads the base's
# routed database, applies the changes of one instance from an ECO's
# change lists (resize and move; an added or removed cell stops it),
# routes every net globally again with the base's layer adjustments as
# congestion_edges.tcl does (route_again.tcl), and prints the capacity
# and demand of the given gcell edges. The database is not written.

source flow/config.tcl

proc fail {message} {
    puts stderr "congestion_causes: $message"
    exit 1
}

foreach {variable name} {
    database_file CAUSES_DB
    change_files  CAUSES_CHANGES
    instance      CAUSES_INSTANCE
    edges         CAUSES_EDGES
} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    set $variable $::env($name)
}
if {[llength $edges] % 3 != 0} {
    fail "CAUSES_EDGES is '$edges', not triples of layer, x and y in um"
}

read_db $database_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set applied 0
foreach change_file $change_files {
    set channel [open $change_file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "round\t*" $line]} {
            continue
        }
        lassign [split $line "\t"] round name action old_master new_master old_location new_location
        if {$name ne $instance} {
            continue
        }
        set inst [$block findInst $name]
        switch -- $action {
            resized {
                set master [[ord::get_db] findMaster $new_master]
                if {$inst eq "NULL" || $master eq "NULL"} {
                    fail "$name or $new_master is not in the base"
                }
                $inst swapMaster $master
            }
            moved {
                lassign [split $new_location ,] x y
                $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            }
            default {
                fail "$name is $action, which this script does not apply"
            }
        }
        incr applied
    }
    close $channel
}
if {$applied == 0} {
    fail "no change of $instance in $change_files"
}

source scripts/route_again.tcl
route_again

set grid [$block getGCellGrid]
foreach {layer_name x y} $edges {
    set layer  [$tech findLayer $layer_name]
    set column [$grid getXIdx [expr {round($x * $units)}]]
    set row    [$grid getYIdx [expr {round($y * $units)}]]
    puts [format "cause: %s %d changes, %s gcell at (%.3f, %.3f) um: demand %g of %g" $instance $applied \
        $layer_name $x $y [$grid getUsage $layer $column $row] [$grid getCapacity $layer $column $row]]
}
