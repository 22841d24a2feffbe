# KEEP LANES
# Each lane is a module of its own after elaboration (lane$sst_lookup.gen_lane[N].u_lane).
setattr -mod -set keep_hierarchy 1 lane$*
select -assert-min 2 A:keep_hierarchy
