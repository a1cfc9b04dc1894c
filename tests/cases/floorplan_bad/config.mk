# Settings that route signals on the chip's own layers
export MAX_ROUTING_LAYER = M9
export MIN_ROUTING_LAYER = M2
