# repair settings, read by every stage that repairs timing. Area counts for little at this
# outline (53% utilization, the core half empty), so the repairs may spend up to 10% of cell
# area for each 1% of the period: on the placed design that took core_clk from -50 to +24 ps
# for 0.4% less cell area than the default price (runs/closure.rst, run r7).
set_opt_config -area_per_period 10
