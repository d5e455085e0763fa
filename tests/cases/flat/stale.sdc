source [file join [file dirname [info script]] mini.sdc]

# a port that the design no longer has
set_false_path -from [get_ports old_din]
