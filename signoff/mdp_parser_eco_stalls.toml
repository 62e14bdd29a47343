# Power of the ECO layout on the stalls run, which builds a backlog in every bank
# Run with --only power. The goals stay those of the workload.
include = "signoff/mdp_parser_eco_common.toml"
name = "mdp_parser-eco-stalls"

[power]
workload = "test=stalls"
