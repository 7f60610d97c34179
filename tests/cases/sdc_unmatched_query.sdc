# A load on a misspelt port pattern that matches nothing: the constraints gate has to fail on it.
set_load 5 [get_ports texture_out*]
