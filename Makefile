# mdp_parser

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk

.PHONY: flow
flow: place flow_reports
