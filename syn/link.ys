# PARTS
read_rtlil build/flow/top_mapped.il
delete =update_lane =seeding_top =smoother =host_top
read_json build/flow/part_update_lane.json
read_json build/flow/part_seeding_top.json
read_json build/flow/part_smoother.json
read_json build/flow/part_host_top.json
hierarchy -check -top archerfish_top

# REPORTS
tee -q -o build/flow/synth_stat.txt stat -top archerfish_top
write_json build/flow/archerfish.json
