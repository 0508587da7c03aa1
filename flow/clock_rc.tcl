# Clock wire parasitics for the placement estimate
#
# The platform estimates clock wires at 2.49 ohm/um, about Metal2. The router
# takes our long clock nets up to Metal3 to Metal5, where sign-off's slow
# extraction of the routed clk_h trunk of r12 reads 0.77 ohm/um and
# 0.18 fF/um. With the platform's value the tree step saw r12's clk_f trees
# 0.2 to 0.33 ns later than routed. Units are kohm/um and pF/um.
set_wire_rc -clock -resistance 0.75e-3 -capacitance 1.75e-4

# Clock wires once the tree is built
# The tree builder routes the root nets of its trees on a non-default rule,
# and r19 extracted those at about 0.13 fF/um. Every other clock net is on
# the default rule, mostly Metal2 and Metal3 with a via at each pin, and
# there the value above made clk_h 0.08 ns early and the non-default-rule
# roots made clk_f 0.06 ns late. The two classes are estimated apart, with
# values fitted to r19's routed insertion delay (slow corner, sign-off
# Liberty). The default-rule values stay set for nets that balancing adds.
proc ::estimate_clock_parasitics {} {
  set default_rule {-resistance 1.8e-3 -capacitance 1.60e-4}
  set_wire_rc -clock {*}$default_rule
  estimate_parasitics -placement
  set_wire_rc -clock -resistance 0.65e-3 -capacitance 1.20e-4
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        est::estimate_parasitic_net [get_nets -of_objects \
          [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  set_wire_rc -clock {*}$default_rule
}
