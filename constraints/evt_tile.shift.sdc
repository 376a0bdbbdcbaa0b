set mode shift
set clk_period 10000

# TEST PINS
# Scan test holds scan_mode high, which opens every clock gate and runs cfg_clk from clk. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds rst_n high through scan test, shift and capture cycles alike. scan_mode takes the resets around
# their synchronizers, so they stay inactive and known although the synchronizers are on no chain.
set_case_analysis 1 [get_ports rst_n]

source constraints/evt_tile.common.sdc
