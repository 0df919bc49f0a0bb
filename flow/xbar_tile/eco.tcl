# Changes after routing are made on the routed database: signoff's parasitics
# are read for each corner, hold is repaired at FF with the scan shift paths
# included, and only the changed nets are routed again.
error "the tile has no routed database yet, so there is no ECO to apply"
