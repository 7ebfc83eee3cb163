# OUTLINE
set die_size {1034.40 4137.60}                          ;# 1:4, derived at RTL freeze for 51%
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
set cts_buffer_distance 200                              ;# the kit's fanout limit binds the root too (50 to 200 um)
set macro_clock_advance 1.0                             ;# SRAM clock pins ahead of the registers, slow corner
set leaf_tolerance 0.10                                 ;# leaf later than the mean by more moves up the tree

# TIMING REPAIR
# Setup margins fall stage by stage: the tree adds about 0.5 ns of skew to the ideal clocks and global
# routes read about 0.6 ns worse than placement estimates.
set place_setup_margin 0.8
set cts_setup_margin 0.4
set global_route_setup_margin 0.2
set setup_margin 0.10
set hold_margin 0.15                                    ;# 0.08 left -0.091 ns at fast after routing


# ELECTRICAL REPAIR
# Edges are held well inside Liberty's 2.5 ns at slow: a 1.2 ns edge into an a22oi cost 1.8 ns on
# the worst path, and timing repair does not go back for such a driver.
set slew_margin 60
set cap_margin 20
