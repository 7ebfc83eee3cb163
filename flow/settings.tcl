# OUTLINE
set die_size {1015.20 4060.80}                          ;# 1:4, core about 4.08 mm2 for 51%
set core_inset {4.80 3.78}                              ;# ten sites, one row

# MACROS
set macro_halo {10.0 6.0}                               ;# sides, pin and back edges
set pair_band 140.0                                     ;# pin band between the two macros of a pair
set pair_gap 10.0                                       ;# between the backs of two pairs

# ROUTING
set signal_layers {Metal1 Metal5}
set clock_layers {Metal2 Metal5}
set supply_top_layer TopMetal1
set layer_adjustments {Metal1 0.80 Metal2 0.50 Metal3 0.30 Metal4 0.10 Metal5 0.0}
set gcell_size 7.2                                      ;# global route tile, 15 Metal2 pitches
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
set placement_density 0.70

# CLOCK TREE
set cts_cluster_size 8                                  ;# IHP's fanout limit
set cts_cluster_diameter 60
set cts_buffer_distance 300
set macro_clock_advance 1.0                             ;# SRAM clock pins ahead of the registers, slow corner

# TIMING REPAIR
set setup_margin 0.10
set hold_margin 0.08
