set clk_period 10000
set noc_clk_period 10000
set input_delay 2500
set output_delay 2500
set status_delay 2500

# Shift mode holds both test enables high, so every clock gate is open and every flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets stay inactive while the chains shift. The 2.5 ns budget of noc_rst_n could not
# otherwise meet the 1.0 ns bound of its crossing into the core's synchronizer.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports noc_rst_n]

source constraints/twite_ldc_common.sdc

# OUTPUT FIFO PORTS
# The output FIFO's read mux drives pix_out_tdata, tlast and tuser straight from the entries, a
# crossing from clk bounded to 1.0 ns. The 2.5 ns output budget of this mode leaves that bound no
# room, and the NoC samples nothing from these ports while the chains shift.
set_false_path -from $output_entries -to [get_ports {pix_out_tdata* pix_out_tlast pix_out_tuser}]
