# ----------------------------------------------------------------------------
# late_patch.sdc  Synthesis constraints of the ECO's patch logic
# ----------------------------------------------------------------------------
# Times in ps, as in the layout's constraints

# Register outputs of the layout arrive early. The late bits come at the end
# of the expiry stage's deepest path and leave little for the FIFO inputs,
# and the due bits leave through the waiting lists' input multiplexers.
set register_inputs [get_ports {now_n[*] valid_n[*] fill*_n[*] head_*_n* flight*_n* phase_n}]

create_clock -name clk -period 1250 [get_ports {clk_queue[*]}]
set_input_delay  150 -clock clk $register_inputs
set_input_delay  700 -clock clk [get_ports {late_in[*]}]
set_input_delay  450 -clock clk [get_ports {due_in[*]}]
set_output_delay 200 -clock clk [get_ports {late_out[*]}]
set_output_delay 400 -clock clk [get_ports {due_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {now_n[*] valid_n[*] fill*_n[*] head_*_n* flight*_n* phase_n late_in[*] due_in[*]}]
set_load 4 [all_outputs]
