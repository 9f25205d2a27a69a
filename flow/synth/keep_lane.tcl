# Lane black box at the top

# The hierarchy's size estimate stops at a black box with no cost, so mark the
# lane as kept, which the estimate passes over.
setattr -mod -set keep_hierarchy 1 =hcu_lane
