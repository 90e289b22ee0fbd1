set design $::env(DESIGN)
set out_dir build/flow/fill
file mkdir $out_dir
read_db build/flow/swap/$design.odb

# Fill
# Every empty site gets a filler or decap cell, since the DRC deck wants full rows.
# A gap takes a filler of its neighbours' threshold implant, so the list holds
# the fillers of every flavour on the rows: LVT logic, RVT taps and SLVT repair.
filler_placement [concat $::env(ROUTE_FILL_CELLS) $::env(FILL_OTHER_VT_CELLS)]
global_connect
check_placement -verbose

write_db $out_dir/$design.odb
