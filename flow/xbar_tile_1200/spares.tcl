source flow/xbar_tile/spares.tcl

# In run tile-1200-7 one spare group still had a violation after the fourth
# round of sites.
set spare_rounds 8
