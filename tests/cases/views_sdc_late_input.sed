# feq_valid arrives 0.5 ns later in setup
/ -max .*\[get_ports {feq_valid}\]$/s/^set_input_delay \([-0-9.]*\) /set_input_delay [expr {\1 + 0.5}] /
