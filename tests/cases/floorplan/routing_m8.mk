# Flow settings with signals routed one layer too high
export MAX_ROUTING_LAYER = M8
