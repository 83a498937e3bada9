# Bad input of scripts/check_period.py for the 1.2 GHz grade: the clocks as the 1.0625 GHz grade's
# flow writes them (clk_root at 941.176 ps), which the grade's stage check must refuse.
create_clock -name clk_root -period 941.1760 [get_ports {clk_root}]
create_clock -name clk_obs -period 1882.3530 [get_ports {clk_obs}]
