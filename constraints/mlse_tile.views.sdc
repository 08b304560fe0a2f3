# ----------------------------------------------------------------------------
# mlse_tile.views.sdc  Decoder tile, timing views for the top
# ----------------------------------------------------------------------------

set clock_period 952

# No input drivers and no derates here. A driver on the clock port would be
# counted into every arc of the view, and the top applies its own derates to
# the view's arcs.

source constraints/mlse_tile.sdc
