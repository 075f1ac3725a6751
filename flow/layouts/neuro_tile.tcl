# ------------------------------------------------------------------
# neuro_tile.tcl  Outline, macro grid, pins and density of the base
# ------------------------------------------------------------------

# flow/config.tcl sources this file when PNR_LAYOUT is neuro_tile or
# unset. The base, the 79 MHz revision, the 95 MHz grade and the
# low-power derivative share it.

# ==================================================================
# Outline
# ==================================================================

# Fixed outline in um from the die origin, so that a change of cells
# does not move it. The margins are 24 sites (11.04 um) west and east
# and 4 rows (10.88 um) south and north.
set die_area  {0 0 2910.88 2078.08}
set core_area {11.04 10.88 2899.84 2067.20}

# Cells, taps and macros after the scan swap over the core
set target_utilization 0.45

# ==================================================================
# Macro grid
# ==================================================================

# Macro columns from west to east. Macros are listed from north to
# south with their orientation. MX turns port 1 (dout1) to the south
# face, R0 keeps it on the north face, so the pairs below face each
# other across the shared read channels. The channel between
# accum_ram1 and accum_ram2 holds the write ports of both banks and
# gets half the spare height of the centre column. The read channels
# share the other half, since their horizontal tracks overflowed at
# the 60 um minimum.
set macro_columns {
    west {
        align  east
        macros {axon_map_ram MX synapse_ram0 MX synapse_ram1 R0}
        weight {0 1 1 2}
    }
    centre {
        align  centre
        macros {accum_ram0 MX accum_ram1 R0 accum_ram2 MX accum_ram3 R0}
        weight {0 1 2 1 0}
    }
    east {
        align  west
        macros {state_ram0 MX state_ram1 R0}
        weight {1 2 1}
    }
}

# Share of the spare width for each vertical channel, west to east:
# ingress and lookup, lanes and scatter, update pipelines and
# profile table, egress
set channel_weight {17 40 29 14}

# ==================================================================
# Pins
# ==================================================================

# Edge, layer and position of every signal pin. The floorplan, its
# stage stamp and the hand-off views all take the file named here.
set pin_order_file flow/pin_order.txt

# ==================================================================
# Placement
# ==================================================================

# The rows hold about a tenth of their area in cells, so a low target
# density costs little wire. At 0.55 the placer packed the mouth of
# the write channel between accum_ram1 and accum_ram2 and global
# routing overflowed there. A density of 0.30 and soft blockages 30 um
# deep at the mouths of the channels between stacked macros cut the
# overflow by three quarters. At 0.30 the accumulate loops of banks 0
# and 1 still packed the west end of their read channel, whose edges
# then overflowed by a track, and 0.25 spreads them (Record 8).
set place_density  0.25
