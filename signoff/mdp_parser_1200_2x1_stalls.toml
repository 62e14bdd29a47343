# Power of the 2:1 derivative on the stalls run
# Run with --only power; the goals stay those of the workload.
include = "signoff/mdp_parser_1200_2x1.toml"
name = "mdp_parser_1200_2x1-stalls"

[power]
workload = "test=stalls"
