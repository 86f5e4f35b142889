# The router's hold repair also pads ends that already meet the hold margin, unless told not to;
# a level that sets hold_missed_only gets these options on every hold repair.
set hold_missed_only_options {-hold_missed_only}
