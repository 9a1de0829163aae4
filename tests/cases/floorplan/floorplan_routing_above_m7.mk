# expect: routing layers
# Signals allowed onto M8, which carries only power
export MAX_ROUTING_LAYER = M8
