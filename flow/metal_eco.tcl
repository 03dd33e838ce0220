# Metal ECO on the hold pass's database

set build $::env(FLOW_BUILD)
read_db $build/eco_hold.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Narrow the trunk rule's M7 to its minimum width
# The trunk rule drew M7 at twice the minimum, 64 nm. The kit's M7.W.3 forbids
# an even multiple on a piece shorter than 641 nm, and the spine's jogs
# between M6 tracks are such pieces (four markers in run 20's DRC sample).
# Widening them to 96 nm broke three M7 spacings (run 20), so they go down to
# 32 nm, which keeps every space that the router left.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "metal_eco: the database has no clock_trunk rule"
}
set m7 [$tech findLayer M7]
set layer_rule [$rule getLayerRule $m7]
puts "metal_eco: clock_trunk M7 width [$layer_rule getWidth] before"
$layer_rule setWidth 32
puts "metal_eco: clock_trunk M7 width [$layer_rule getWidth] after"

write_db $build/final_metal.odb
write_def $build/final_metal.def
puts "metal_eco: final_metal.odb written"
