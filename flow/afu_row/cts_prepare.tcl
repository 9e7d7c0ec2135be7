set_propagated_clock [all_clocks]
