# Nets of the base whose wires the ECO stage takes off before detailed
# routing, so that the router routes them again with the changed nets.
# Every detailed routing of the revision on this base (runs 011 and 012)
# stopped with DRT-1231 on a pin of these nets, which the change does not
# touch, and passed once their wires were off. The stage still takes off
# the wires of any further net that the router names so, in a new pass.
net4122
