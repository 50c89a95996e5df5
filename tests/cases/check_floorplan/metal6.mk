export DESIGN_NAME = ldpc_core
export PLATFORM = ihp-sg13g2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
