# Changes after routing are made on the routed database, with the tile views
# of the routed tile: hold is repaired at FF on the control bus and the scan
# paths between the tiles and the east edge, and only the changed nets are
# routed again.
error "the top has no routed database yet, so there is no ECO to apply"
