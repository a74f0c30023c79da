# Layout with laypnr as the OpenROAD binary of the stock flow, from the gatesyn netlist

FLOW_OPENROAD = /usr/local/bin/laypnr
FLOW_NETLIST ?= build/synth/psoct_engine.v

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
CTS_TOOL_ARGS ?= -max_skew 0.15
FLOW_ARGS += CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

include flow/flow.mk
