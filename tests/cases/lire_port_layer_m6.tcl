# The partition's settings with signal routing allowed up to M6, one layer
# above the partition's limit, which the floorplan check must refuse.
source flow/lire_port/settings.tcl
set max_routing_layer M6
