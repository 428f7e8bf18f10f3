# Don't-use cells in the placement repair session

# Bar the don't-use cells before timing repair
# The flow's post-placement repair session reads no don't-use list, and puts
# HB4xp67 hold buffers in without it.
set_dont_use $::env(DONT_USE_CELLS)
