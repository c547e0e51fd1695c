# Supplies of the cells that placement repair added
# The stock flow joins them only in its final report; we join them here so that the placed
# database, which CI checks, has no open supply pin.
global_connect
