# Supply pins of the cells that placement added
# Timing-driven placement and repair insert buffers after the grid step's
# global_connect, and those cells would keep floating supply pins.
global_connect
