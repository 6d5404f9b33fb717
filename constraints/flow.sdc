# Limonite constraints for the flow: the functional mode with scan_enable free
#
# Sign-off times two modes, each with scan_enable held: func at 0 and shift at 1.
# The flow repairs one set of constraints, so it reads func with scan_enable free.
# Both the functional input and the chain input of every scan flop are then
# timed at the core clock, and hold repair covers the chain hops that shift mode
# checks at sign-off.

set ::limonite_scan_enable_free 1
source constraints/func.sdc

# No sign-off mode has a setup check from scan_enable at the core period: func
# holds it at 0, and shift times it against a 50 ns clock with the same 10 ns
# budget. At 12.195 ns the clock gates' test enables would miss by 1.6 ns against
# their early clock pins, and the repair would chase a check that no mode makes.
# Hold from scan_enable stays timed.
set_false_path -setup -from [get_ports scan_enable]
