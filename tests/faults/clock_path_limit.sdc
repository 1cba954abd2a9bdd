set_max_transition -clock_path 0.05 [all_clocks]
