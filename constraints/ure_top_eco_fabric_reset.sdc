# Fabric reset ECO, functional mode

# Asynchronous fabric reset at the AHB-Lite ready output
# The pin clears the slave's reset synchronizer, and the synchronized reset
# gates ahb_hreadyout, so that the bus takes no transfer from the moment the
# pin falls. That assertion path runs from the reset pin through the
# synchronizer's clear to the port and has no clock: the 943 ps bound on the
# reset pins less the port's 1000 ps output delay leaves it no budget. The
# master and the bus are in reset while it acts. The release is timed from
# the synchronizer's clock like any other path to the port.
set_false_path -from [get_ports fabric_rst_n] -to [get_ports ahb_hreadyout]
