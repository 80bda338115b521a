# ---------------------------------------------------------------
# hru_eco_clock.sdc    Clock path transition limit from release 1.1
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

# Release 1.0 set no bound on clock path transitions, and the long feeds
# of its SRAM clock gates reached 123 ps at SS. Every pin of the clock
# network is held to the limit of the specification, section 6.5, at
# every corner. This file is read after the mode's own constraints.
set_max_transition 100 -clock_path [all_clocks]
