# the partition's constraints with an exception between ports that no path joins
source constraints/tfb_channel.sdc
# scan_in reaches only the chain head, never a kick
set_max_delay 5.0 -from [get_ports scan_in] -to [get_ports {kick_data[0]}]
