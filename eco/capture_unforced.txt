# The two test-mode inputs of revision B's change on spare cluster {K}, tied low so that LOG_FREEZE
# reaches the read-back and the hold term in test mode. The capture check must fail on this netlist.
spare_{K}_mux_1 S spare_{K}_low
spare_{K}_nor_0 B spare_{K}_low
