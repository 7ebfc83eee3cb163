# OUTLINE
set die_size {1015.20 4060.80}                          ;# 1:4, core about 4.08 mm2 for 51%
set core_inset {4.80 3.78}                              ;# ten sites, one row

# MACROS
set macro_halo {10.0 6.0}                               ;# sides, pin and back edges
set pair_band 100.0                                     ;# pin band between the two macros of a pair
set pair_gap 10.0                                       ;# between the backs of two pairs

# ROUTING
set signal_layers {Metal1 Metal5}
set clock_layers {Metal2 Metal5}
set supply_top_layer TopMetal1

# PLACEMENT
set placement_density 0.70
