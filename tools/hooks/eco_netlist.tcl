# laypnr, netlist ECO: open an edit session on the routed design, then let
# the database take on the patched netlist. Cells under dont_touch stay, and
# the new cells get a rough place near what they connect to.
puts "ECO session: [follow_edits]"
puts "ECO netlist: [update_netlist $eco_netlist] nets with other pins"
