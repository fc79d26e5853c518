# [frozen] table of the release 1.4 ECO: every base layer, the pins, the
# outline, the ports and the clock tree of 1.3 stay, and so do M5 to M7 and
# the vias V4 to V6, so that the change costs the masks of M1 to M4 and V1 to
# V3 only.

[frozen]
start = "build/final/bts.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
