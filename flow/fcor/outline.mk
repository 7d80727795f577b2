# The outline fixed at RTL freeze (commit 5a1642f): written by flow/scripts/outline.py from
# that RTL's synthesized areas, and no longer derived from later synthesis runs.
# Written by flow/scripts/outline.py from the synthesized areas
export DIE_AREA = 0 0 1037.334 211.380
export CORE_AREA = 1.296 1.350 1036.038 210.030
export FCOR_SHARD_WIDTH = 158.868
export FCOR_SHARD_HEIGHT = 187.380
export FCOR_CENTER_WIDTH = 63.126
export FCOR_CHANNEL = 12.000
export FCOR_GAP = 3.000
