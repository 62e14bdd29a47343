# Design repair options

# Buffer the nets of ports under case analysis too. laypnr's repair_design
# leaves them alone by default, and scan_en, which reaches every flop, is
# such a net.
set repair_design_options {-case_ports}
