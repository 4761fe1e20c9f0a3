# Top placement and scan settings

setting place_density 0.50

# The top's own chains take the last scan ports: four on core_clk, then one on
# ring_clk. The lanes' chains come before them and pass straight through.
set scan_chains {core_clk 4 ring_clk 1}
setting scan_limit 750
