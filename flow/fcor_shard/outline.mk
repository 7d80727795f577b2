# The outline fixed at RTL freeze (commit 5a1642f): written by flow/scripts/outline.py from
# that RTL's synthesized areas, and no longer derived from later synthesis runs.
# Written by flow/scripts/outline.py from the synthesized areas
# shard cells 12411 um2, macros 5770 um2, core 28858 um2 at 63%
# top cells 7339 um2, center region 63.1 x 184.7 um
# strip 1037.3 x 211.4 um
export DIE_AREA = 0 0 158.868 187.380
export CORE_AREA = 1.296 1.350 157.572 186.030
export FCOR_CENTER_WIDTH = 63.126
