# ------------------------------------------------------------------
# neuro_tile_compact.tcl  Outline, macro grid, pins and density of the compact tile
# ------------------------------------------------------------------

# flow/config.tcl sources this file when PNR_LAYOUT is
# neuro_tile_compact. The compact derivative lays out the base's
# netlist on an outline set for a starting utilization of 55%
# (Specification, section "Compact derivative").

# ==================================================================
# Outline
# ==================================================================

# 5,712 sites by 690 rows, 1.4 times as wide as tall, with the base's
# margins of 24 sites (11.04 um) and 4 rows (10.88 um)
set die_area  {0 0 2627.52 1876.80}
set core_area {11.04 10.88 2616.48 1865.92}

# Cells, taps and macros after the scan swap over the core
set target_utilization 0.55

# ==================================================================
# Macro grid
# ==================================================================

# Three columns of 683.10 um and three rows. The west column is the
# base's. The four banks form a two-by-two block in the centre and
# east columns, each pair facing across one read channel, which runs
# across both columns. The state SRAMs form the south row, with port 1
# (dout1) on the north face towards the update channel under the bank
# block; the write faces of banks 1 and 3 face the same channel, so it
# gets no write-channel cap. The 1 kbyte state SRAMs stand at the outer
# edges of their columns, which leaves 203 um beside each of them to
# the update pipelines under the bank block.
#
# The west column is the base's, with its spare height moved into the
# two synapse channels, whose mouths onto the lane channel were the
# tightest areas of global routing with the base's shares.
set macro_columns {
    west {
        align  east
        macros {axon_map_ram MX synapse_ram0 MX synapse_ram1 R0}
        weight {0 2 2 1}
    }
    centre {
        align  west
        macros {accum_ram0 MX accum_ram1 R0 state_ram0 R0}
        weight {1 2 2 1}
    }
    east {
        align  east
        macros {accum_ram2 MX accum_ram3 R0 state_ram1 R0}
        weight {1 2 2 1}
    }
}

# Share of the spare width for each vertical channel, west to east:
# ingress and lookup, lanes and scatter queues, the channel inside the
# bank block, egress. Of the arrangements compared at global route
# (flow/layouts/compared, Record 17), a wide lane channel of 268 um left
# the bank block's channel at 100 um, which overflowed; these shares
# give 184 um and 198 um.
set channel_weight {5 40 45 10}

# The read channel and the update channel of the bank block cross the
# channel between its two columns. Their mouths there get a density
# cap, so that the placer does not fill the crossing.
set cross_columns {centre east}
set cross_density 10

# ==================================================================
# Pins
# ==================================================================

# Edges, layers and orders of the base, west and east groups centred
# on the compact's edges (scripts/compact_pins.py)
set pin_order_file flow/pin_order_compact.txt

# ==================================================================
# Placement
# ==================================================================

# About a fifth of the row area holds cells, twice the base's share
set place_density 0.30
