# Scan order test chains, shift mode
create_clock -name clk -period 40.0 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
