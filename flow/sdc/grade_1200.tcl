# Sardoal-DPD 1.2 GHz grade (ps)

# Periods
set root_period 833.333
set obs_period 1666.667
set scan_period 10000

# Setup uncertainty, 3% of each period
set root_setup_uncertainty 25
set div2_setup_uncertainty 50
set div4_setup_uncertainty 100
set obs_setup_uncertainty 50
set scan_setup_uncertainty 300
set hold_uncertainty 8

# Port budgets
# Each keeps its share of the 1.0625 GHz grade's period, rounded up to 0.01 ps: tx_in 42.5%,
# pt_in and pt_out 53.13%, dac_out 49.94% of clk_root, obs_in 39.85% of clk_obs, AXI4-Lite and irq
# 45.16% of axi_aclk.
set tx_in_budget 354.17
set pt_in_budget 442.75
set dac_out_budget 416.17
set pt_out_budget 442.75
set obs_in_budget 664.17
set axi_budget 752.67
set scan_port_share 0.4

# Asynchronous resets and the observation FIFO crossings
set crossing_bound 833
