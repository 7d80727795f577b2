# Settings of the hand-cut top cases, in place of the outline that the flow writes
export MAX_ROUTING_LAYER = M7
export FCOR_SHARD_WIDTH = 17.500
export FCOR_SHARD_HEIGHT = 2.160
export FCOR_CENTER_WIDTH = 5.400
