# port budgets against the mean clock arrival of the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set geometry_in [get_ports {geo_valid geo_data[*] geo_par[*] geo_kind[*] geo_kpar}]
set geometry_out [get_ports geo_ready]
set_input_delay {*}$outside -max 360 $geometry_in
set_input_delay {*}$outside -min 0 $geometry_in
set_output_delay {*}$outside -max 360 $geometry_out
set_output_delay {*}$outside -min 0 $geometry_out

# spine column stage, scan chains and the die strap
set spine_in [get_ports {rst_n die_id[*] grant[*] bist_run scan_en test_mode scan_in[*]}]
set spine_out [get_ports {enq[*] flit_valid flit[*] flit_par[*] flit_owner[*] flit_opar bist_done bist_fail err scan_out[*]}]
set_input_delay {*}$outside -max 250 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 250 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
