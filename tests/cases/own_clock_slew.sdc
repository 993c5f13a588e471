set_max_transition 20 -clock_path [all_clocks]
