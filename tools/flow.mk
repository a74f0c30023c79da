# Layout with laypnr as the OpenROAD binary of the stock flow, from the gatesyn netlist

FLOW_OPENROAD = /usr/local/bin/laypnr
FLOW_NETLIST ?= build/synth/psoct_engine.v

include flow/flow.mk
