# expect constraints
# The input delays of cmd_valid given to a port of another name
s/get_ports {cmd_valid}/get_ports {cmd_valid_in}/
