# Routing repair options of laypnr

# Confine setup repair after global routing to failing paths
# laypnr otherwise resizes and buffers the whole design once one endpoint is
# inside its margin. At the top that added 4,379 buffers, 1.6% of its area.
lappend setup_repair_options -few_cells

# Leave out the finish of setup repair
# Its closing pass sized and buffered the whole top in one run, although the
# few-cell steps had left the worst path at +7.4 ps: 7,803 cells resized and
# 7,336 buffers added, 2% of the area and 1.45 mW at TT.
lappend setup_repair_options -skip_last_gasp
