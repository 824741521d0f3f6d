# A slew limit of 20 ps on every pin, which the partition's nets cannot meet, so the flat run's
# limit check must fail.
$a\
set_max_transition 20 [current_design]
