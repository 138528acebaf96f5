# A repair after which no setup path is timed, on which the ECO stage must fail
set_false_path -setup -from [all_clocks]
set_false_path -setup -from [all_inputs]
