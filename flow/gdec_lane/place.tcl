# Lane placement and scan settings

setting place_density 0.70

# Four core_clk chains to the lane's own scan ports
set scan_chains {core_clk 4}
set scan_limit 750
