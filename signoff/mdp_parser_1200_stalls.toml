# Power on the stalls run, which builds a backlog in every bank
# Run with --only power. It shows that the SRAM clocks follow the banks'
# accesses; the goals stay those of the workload in mdp_parser_1200.toml.
include = "signoff/mdp_parser_1200.toml"
name = "mdp_parser_1200-stalls"

[power]
workload = "test=stalls"
