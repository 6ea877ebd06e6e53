# Deliberately wrong for make place-checks-bad: a port name that matches nothing
set_false_path -hold -from [get_ports core_reset_n]
