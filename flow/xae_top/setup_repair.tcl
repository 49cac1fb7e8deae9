# ----------------------------------------------------------------------------
# setup_repair.tcl  Setup-only timing repair ahead of the tree
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/padding.tcl

# Before the tree the partitions' pins carry the slow corner's insertion as
# a latency at every corner, so hold repair at the fast corner would answer
# about 145 ps of false misses on each path out of a partition (7,344
# buffers in one run). Hold is repaired after the tree, with the trunk.
if {[info commands xae_repair_timing] == ""} {
  rename repair_timing xae_repair_timing
  proc repair_timing {args} {
    xae_repair_timing -setup {*}$args
  }
}
