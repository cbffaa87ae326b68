# Kept clock roots are released for the tree builder
# The builder buffers the clk_core net ahead of the core root buffer and
# stops with ODB-0370 on a dont_touch input. flow/common/cts_post.tcl keeps
# the roots again once the tree is built.
source [file join [file dirname [info script]] keep.tcl]
keep_instances 0
