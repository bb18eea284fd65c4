# ELABORATION
# The hierarchy is kept so that every instance marked keep_hierarchy, such as each copy of a
# triplicated register, survives flattening as its own cell. The units mapped on their own are
# read as black boxes.
read_slang -f build/flow/sources.f --top archerfish_top --keep-hierarchy --blackboxed-module update_lane --blackboxed-module seeding_top --blackboxed-module smoother --blackboxed-module host_top
hierarchy -check -top archerfish_top

# read_slang gives a black-box instance the local parameters and genvars of the module body as
# parameters, which the module does not declare, and synthesis then stops. They are removed here,
# and a new one stops synthesis with "is used with parameters but is not parametric".
setparam -unset RAMS t:seeding_top
setparam -unset WIDE t:smoother
setparam -unset i t:host_top

# MAPPING
scratchpad -set abc9.verify 0
synth_ecp5 -top archerfish_top
write_rtlil build/flow/top_mapped.il
