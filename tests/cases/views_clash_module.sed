# the netlist's module takes the RTL's top name again
s/^module nse2k (/module nse (/
