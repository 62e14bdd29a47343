# Release 1.2: the end-of-session packet as a functional ECO on the routed
# release 1.1 layout
include = "signoff/mdp_parser_eco_common.toml"
name = "mdp_parser-eco"
