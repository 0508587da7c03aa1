# Clock wire parasitics for the placement estimate
#
# The platform estimates clock wires at 2.49 ohm/um, about Metal2. The router
# takes our long clock nets up to Metal3 to Metal5, where sign-off's slow
# extraction of the routed clk_h trunk of r12 reads 0.77 ohm/um and
# 0.18 fF/um. With the platform's value the tree step saw r12's clk_f trees
# 0.2 to 0.33 ns later than routed. Units are kohm/um and pF/um.
set_wire_rc -clock -resistance 0.75e-3 -capacitance 1.75e-4
