export DESIGN_NAME = seashore_ldpc
export PLATFORM = ihp-sg13g2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
