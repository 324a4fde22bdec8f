# ARM COPIES
# Each arm's copy of the window and geometry buses is an array word, so the
# frontend writes the copies as small memories. Once mapped to flops, all
# three words of a memory have the same inputs and would be merged into one
# set, so the flops are kept.
memory_collect ddbp/m:arm_*
memory_map ddbp/t:\$mem_v2 ddbp/r:MEMID=*arm_* %i
setattr -set keep 1 ddbp/t:\$dff ddbp/c:*arm_* %i
