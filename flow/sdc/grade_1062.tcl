# Sardoal-DPD 1.0625 GHz grade (ps)

# Periods
set root_period 941.176
set obs_period 1882.353
set scan_period 10000

# Setup uncertainty, 3% of each period
set root_setup_uncertainty 28.24
set div2_setup_uncertainty 56.47
set div4_setup_uncertainty 112.94
set obs_setup_uncertainty 56.47
set scan_setup_uncertainty 300
set hold_uncertainty 8

# Port budgets
set tx_in_budget 400
set pt_in_budget 500
set dac_out_budget 470
set pt_out_budget 500
set obs_in_budget 750
set axi_budget 850
set scan_port_share 0.4

# Asynchronous resets and the observation FIFO crossings
set crossing_bound 941
