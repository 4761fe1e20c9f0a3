# Lane placement and scan settings

# The strips are about 84% full of cells once the flops are scan flops, so
# the target stands a little above that. The placer raises one that is too low.
setting place_density 0.86

# Eight core_clk chains to the lane's own scan ports
set scan_chains {core_clk 8}
setting scan_limit 750
