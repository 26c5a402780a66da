# keep Metal2 for pin access, since crowding it slows detailed routing
# Metal3 keeps 0.4 rather than 0.5: with the memory test's selections in front of the azimuth-sum macros, the
# horizontal tracks under the Metal5 straps there ran out by one to three after the repair buffers of global
# routing (run8a, GRT-0116), and 0.4 cleared it on the same tree database (trial t20).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets may climb to TopMetal1, the one vertical layer over the macros, so that a clock wire between the
# registers on either side of a macro column crosses it straight, as the tree's placement estimate assumes,
# rather than round the column's end (run6: leaf nets of the feedback multiplier estimated at 0.055 pF and
# extracted at 0.23 pF, that subtree 0.2 ns late; trial t17a: skew 0.484 -> 0.363 ns slow). The router does
# not hold signal nets to their range once the clock range is wider, so some signal nets reach TopMetal1 too
# (175 of the 202 nets that a fresh global route of t17a's tree gave TopMetal1 guides).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(DCE_CLOCK_TOP_LAYER)

# No signal routing on Metal4 over the macros. The SRAMs run their supply pins upright on Metal4 with a macro
# grid of Metal5 straps above, and leave gaps between them. In run8b the nets that cross the west macro column
# went through those gaps and stopped the detailed router at about 1,900 violations (shorts and spacing
# against VDD and VSS on Metal4, Via4 and Metal5 at x 320 to 420 um); TopMetal1 is the layer for crossing.
# The pins are on Metal2 at the macros' edges, which the obstruction leaves free.
set block [ord::get_db_block]
set metal4 [[$block getTech] findLayer Metal4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

