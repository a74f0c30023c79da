# Hand-off views written by laypnr, which also reads the flow's final database

# laypnr's abstract keeps the real shapes within 2 um of the edge, so the top reaches every pin,
# and closes the rest of each layer in use.
VIEWS_ABSTRACT_ARGS = -edge_detail 2

include flow/views.mk
