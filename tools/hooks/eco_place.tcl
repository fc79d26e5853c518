# laypnr, netlist ECO: legal places for the new cells (fill gives way,
# fixed cells do not) and incremental global route of the changed nets.
puts "ECO placed and globally routed: [follow_edits]"
